// Clock-domain side of the configuration and status crossings. CTRL.SIGNED
// is synchronized into clk and sent back for the echo. Completed pages update
// the PAGES counter, the ENTRIES sum, LAST_PAGE and the pending sticky events
// (the three page flags and DONE, which every completed page sets),
// and a copy of them is loaded into the held register and offered to pclk with
// a four-phase handshake, over and over.
module cdict_status_cdc
  import cdict_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_logic,
  input  logic                  scan_en,

  // configuration
  input  logic                  ctrl_signed,
  output logic                  cfg_order_signed,

  // page results
  input  logic                  page_complete,
  input  page_context_t         complete_ctx,
  input  logic [COUNT_BITS-1:0] complete_dict_count,
  input  logic                  page_busy,

  // status to pclk, held while status_req is high
  output logic                  status_req,
  input  logic                  status_ack,
  output logic                  status_busy,
  output logic [3:0]            status_events,
  output logic [31:0]           status_pages,
  output logic [31:0]           status_last_page,
  output logic [31:0]           status_entries
);

  // After reset, wait 64 cycles (about six pclk periods) before the first
  // load. A request cut short by the reset can still be captured up to three
  // pclk edges later, so the held data must not move before then.
  localparam int GUARD_BITS = 6;

  logic                  ack_sync;
  logic [GUARD_BITS:0]   guard_q;
  logic                  guard_done;
  logic                  req_q;
  logic                  load;
  logic [31:0]           pages_q;
  logic [31:0]           last_page_q;
  logic                  entries_clk;
  logic [31:0]           entries_q;
  logic [3:0]            pending_q;
  logic [3:0]            page_events;
  logic [COUNT_BITS-1:0] dict_minus_one;
  logic [3:0]            index_width;
  logic                  unused_ctx_bits;

  // synchronizers
  cdict_sync #(
    .WIDTH (1)
  ) u_ctrl_sync (
    .clk (clk),
    .d   (ctrl_signed),
    .q   (cfg_order_signed)
  );

  cdict_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (ack_sync)
  );

  // index bit width of the completed page
  assign dict_minus_one = complete_dict_count - COUNT_BITS'(1);

  always_comb begin
    index_width = '0;
    for (int bit_index = 0; bit_index < COUNT_BITS; bit_index++) begin
      if (dict_minus_one[bit_index]) begin
        index_width = 4'(bit_index + 1);
      end
    end
    if (complete_dict_count < COUNT_BITS'(2)) begin
      index_width = '0;
    end
  end

  // page results
  assign page_events = page_complete ? {1'b1, complete_ctx.empty, complete_ctx.overlong, complete_ctx.keep_error} : 4'b0;
  assign unused_ctx_bits = ^{complete_ctx.order_signed, complete_ctx.pass_count};

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      pages_q <= '0;
      last_page_q <= '0;
    end else if (page_complete) begin
      pages_q <= pages_q + 32'd1;
      last_page_q <= {index_width, 1'b0, complete_dict_count, 5'b0, complete_ctx.value_count};
    end
  end

  // Sum of D over the completed pages. The register holds between pages, so
  // it has a gate of its own, opened by the reset as well.
  cdict_clock_gate u_entries_gate (
    .clk_i         (clk),
    .enable_i      (page_complete | reset_logic),
    .test_enable_i (scan_en),
    .clk_o         (entries_clk)
  );

  always_ff @(posedge entries_clk) begin
    if (reset_logic) begin
      entries_q <= '0;
    end else begin
      entries_q <= entries_q + 32'(complete_dict_count);
    end
  end

  // events wait here until the next load
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      pending_q <= '0;
    end else if (load) begin
      pending_q <= page_events;
    end else begin
      pending_q <= pending_q | page_events;
    end
  end

  // handshake
  assign guard_done = guard_q[GUARD_BITS];
  assign load = guard_done & ~req_q & ~ack_sync;

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      guard_q <= '0;
    end else if (!guard_done) begin
      guard_q <= guard_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      req_q <= 1'b0;
    end else if (load) begin
      req_q <= 1'b1;
    end else if (ack_sync) begin
      req_q <= 1'b0;
    end
  end

  // Held data has no reset and loads only while the handshake is idle, so a
  // reset on either side never changes what pclk may be capturing.
  always_ff @(posedge clk) begin
    if (load) begin
      status_busy <= page_busy;
      status_events <= pending_q;
      status_pages <= pages_q;
      status_last_page <= last_page_q;
      status_entries <= entries_q;
    end
  end

  assign status_req = req_q;

endmodule
