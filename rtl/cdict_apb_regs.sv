// APB register file, all in the pclk domain. An access is decoded in its
// setup cycle and answered from registers in the first access cycle, except a
// CTRL write that changes CTRL.SIGNED, which holds pready low until the value
// has come back from the clk domain. The status mirrors are captured from the
// clk domain's held register by a four-phase handshake.
module cdict_apb_regs (
  input  logic        pclk,
  input  logic        reset_pins,
  input  logic        reset_logic,

  // bus
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // configuration to clk and its echo from clk
  output logic        ctrl_signed,
  input  logic        cfg_order_signed,

  // status from clk, held while status_req is high
  input  logic        status_req,
  output logic        status_ack,
  input  logic        status_busy,
  input  logic [3:0]  status_events,
  input  logic [31:0] status_pages,
  input  logic [31:0] status_last_page,
  input  logic [31:0] status_entries
);

  localparam logic [31:0] VERSION = 32'h0001_0002;

  localparam logic [9:0] ADDR_VERSION = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_PAGES = 10'h003;
  localparam logic [9:0] ADDR_LAST_PAGE = 10'h004;
  localparam logic [9:0] ADDR_ENTRIES = 10'h005;

  logic        ctrl_echo;
  logic        req_sync;
  logic        ack_q;
  logic        capture;
  logic        busy_q;
  logic [31:0] pages_q;
  logic [31:0] last_page_q;
  logic [31:0] entries_q;
  logic [3:0]  sticky_q;
  logic [3:0]  sticky_clear;
  logic        ctrl_q;
  logic        ctrl_wait_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [9:0]  word;
  logic        start;
  logic        complete;
  logic        write_ctrl;
  logic        write_status;
  logic        ctrl_settled;
  logic        access_error;
  logic [31:0] read_data;
  logic        unused_bus_bits;

  // synchronizers
  cdict_sync #(
    .WIDTH (1)
  ) u_echo_sync (
    .clk (pclk),
    .d   (cfg_order_signed),
    .q   (ctrl_echo)
  );

  cdict_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (pclk),
    .d   (status_req),
    .q   (req_sync)
  );

  // status capture
  assign capture = req_sync & ~ack_q;

  always_ff @(posedge pclk) begin
    if (reset_logic) begin
      ack_q <= 1'b0;
    end else if (capture) begin
      ack_q <= 1'b1;
    end else if (!req_sync) begin
      ack_q <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (reset_logic) begin
      busy_q <= 1'b0;
      pages_q <= '0;
      last_page_q <= '0;
      entries_q <= '0;
    end else if (capture) begin
      busy_q <= status_busy;
      pages_q <= status_pages;
      last_page_q <= status_last_page;
      entries_q <= status_entries;
    end
  end

  assign status_ack = ack_q;

  // byte address bits and upper write data are ignored
  assign unused_bus_bits = ^{apb_paddr[1:0], apb_pwdata[31:4]};

  // access decode
  assign word = apb_paddr[11:2];
  assign start = apb_psel & ~pready_q & ~ctrl_wait_q;
  assign complete = apb_psel & apb_penable & pready_q;
  assign write_ctrl = start & apb_pwrite & (word == ADDR_CTRL);
  assign write_status = start & apb_pwrite & (word == ADDR_STATUS);
  assign ctrl_settled = (ctrl_echo == apb_pwdata[0]) & (ctrl_q == apb_pwdata[0]);

  always_comb begin
    read_data = '0;
    access_error = 1'b0;
    case (word)
      ADDR_VERSION: begin
        read_data = VERSION;
        access_error = apb_pwrite;
      end
      ADDR_CTRL: begin
        read_data = {31'b0, ctrl_q};
      end
      ADDR_STATUS: begin
        read_data = {15'b0, busy_q, 12'b0, sticky_q};
      end
      ADDR_PAGES: begin
        read_data = pages_q;
        access_error = apb_pwrite;
      end
      ADDR_LAST_PAGE: begin
        read_data = last_page_q;
        access_error = apb_pwrite;
      end
      ADDR_ENTRIES: begin
        read_data = entries_q;
        access_error = apb_pwrite;
      end
      default: begin
        access_error = 1'b1;
      end
    endcase
  end

  // CTRL
  always_ff @(posedge pclk) begin
    if (reset_pins) begin
      ctrl_q <= 1'b0;
    end else if (write_ctrl) begin
      ctrl_q <= apb_pwdata[0];
    end
  end

  assign ctrl_signed = ctrl_q;

  // sticky flags and DONE, a set in the same cycle wins over the clear
  assign sticky_clear = write_status ? apb_pwdata[3:0] : 4'b0;

  always_ff @(posedge pclk) begin
    if (reset_logic) begin
      sticky_q <= '0;
    end else if (capture) begin
      sticky_q <= (sticky_q & ~sticky_clear) | status_events;
    end else begin
      sticky_q <= sticky_q & ~sticky_clear;
    end
  end

  // response
  always_ff @(posedge pclk) begin
    if (reset_pins) begin
      pready_q <= 1'b0;
    end else if (start) begin
      pready_q <= ~write_ctrl | ctrl_settled;
    end else if (ctrl_wait_q) begin
      pready_q <= ctrl_echo == ctrl_q;
    end else if (complete) begin
      pready_q <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (reset_logic) begin
      ctrl_wait_q <= 1'b0;
    end else if (start) begin
      ctrl_wait_q <= write_ctrl & ~ctrl_settled;
    end else if (ctrl_echo == ctrl_q) begin
      ctrl_wait_q <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (reset_logic) begin
      prdata_q <= '0;
      pslverr_q <= 1'b0;
    end else if (start) begin
      prdata_q <= apb_pwrite ? 32'b0 : read_data;
      pslverr_q <= access_error;
    end
  end

  assign apb_pready = pready_q;
  assign apb_prdata = prdata_q;
  assign apb_pslverr = pslverr_q;

endmodule
