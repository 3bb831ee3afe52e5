// Output slice: sends each page's dictionary beats up to dict_last, then its
// index beats up to index_last, then moves to the next page. The m_axis pins
// come straight from registers. A skid register behind them takes the beat
// that arrives while the pins stall, so the ready to dedup and the encoder is
// registered and the stream still runs at one beat a cycle.
module cdict_output_slice (
  input  logic         clk,
  input  logic         reset_pins,
  input  logic         reset_logic,
  input  logic         scan_en,

  // dictionary beats from dedup
  input  logic         dict_valid,
  output logic         dict_ready,
  input  logic [127:0] dict_data,
  input  logic [15:0]  dict_keep,
  input  logic         dict_last,

  // index beats from the encoder
  input  logic         index_valid,
  output logic         index_ready,
  input  logic [127:0] index_data,
  input  logic [15:0]  index_keep,
  input  logic         index_last,

  // stream pins
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic         index_page_sent
);

  localparam int BEAT_BITS = 128 + 16 + 1 + 1;

  logic                 index_phase_q;
  logic                 skid_valid_q;
  logic [BEAT_BITS-1:0] skid_beat_q;
  logic                 out_valid_q;
  logic [BEAT_BITS-1:0] out_beat_q;
  logic                 sent_q;
  logic                 in_valid;
  logic                 in_ready;
  logic                 in_last;
  logic                 in_fire;
  logic [BEAT_BITS-1:0] in_beat;
  logic                 out_open;
  logic                 out_fire;
  logic                 skid_clk;

  // page order
  assign in_ready = ~skid_valid_q;
  assign dict_ready = in_ready & ~index_phase_q;
  assign index_ready = in_ready & index_phase_q;
  assign in_valid = index_phase_q ? index_valid : dict_valid;
  assign in_last = index_phase_q ? index_last : dict_last;
  assign in_fire = in_valid & in_ready;

  always_comb begin
    if (index_phase_q) begin
      in_beat = {index_data, index_keep, 1'b1, index_last};
    end else begin
      in_beat = {dict_data, dict_keep, 1'b0, dict_last};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      index_phase_q <= 1'b0;
    end else if (in_fire && in_last) begin
      index_phase_q <= ~index_phase_q;
    end
  end

  // skid register
  assign out_open = ~out_valid_q | m_axis_tready;
  assign out_fire = out_valid_q & m_axis_tready;

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      skid_valid_q <= 1'b0;
    end else if (out_open) begin
      skid_valid_q <= 1'b0;
    end else if (in_fire) begin
      skid_valid_q <= 1'b1;
    end
  end

  // Load on every accepted beat, so m_axis_tready reaches only the pin
  // registers and the two valid flags. Nothing reads the copy unless
  // skid_valid_q is set.
  cdict_clock_gate u_skid_gate (
    .clk_i         (clk),
    .enable_i      (in_fire),
    .test_enable_i (scan_en),
    .clk_o         (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat_q <= in_beat;
  end

  // pin registers
  always_ff @(posedge clk) begin
    if (reset_pins) begin
      out_valid_q <= 1'b0;
    end else if (out_open) begin
      out_valid_q <= skid_valid_q | in_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_pins) begin
      out_beat_q <= '0;
    end else if (out_open && (skid_valid_q || in_fire)) begin
      out_beat_q <= skid_valid_q ? skid_beat_q : in_beat;
    end
  end

  assign m_axis_tdata = out_beat_q[BEAT_BITS-1 -: 128];
  assign m_axis_tkeep = out_beat_q[17:2];
  assign m_axis_tuser = out_beat_q[1];
  assign m_axis_tlast = out_beat_q[0];
  assign m_axis_tvalid = out_valid_q;

  // index page accepted up to its last beat
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      sent_q <= 1'b0;
    end else begin
      sent_q <= out_fire & m_axis_tuser & m_axis_tlast;
    end
  end

  assign index_page_sent = sent_q;

endmodule
