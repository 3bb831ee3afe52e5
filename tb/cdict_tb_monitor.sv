`timescale 1ns/1ps

// Protocol checks on the pins
module cdict_tb_monitor #(
  parameter int RESET_FIRST_EDGE = 4,
  parameter int RESET_LAST_RELEASE_EDGE = 3
) (
  input logic         clk,
  input logic         rst_n,
  input logic         pclk,
  input logic         prst_n,
  input logic [127:0] s_axis_tdata,
  input logic [15:0]  s_axis_tkeep,
  input logic         s_axis_tlast,
  input logic         s_axis_tvalid,
  input logic         s_axis_tready,
  input logic [127:0] m_axis_tdata,
  input logic [15:0]  m_axis_tkeep,
  input logic         m_axis_tuser,
  input logic         m_axis_tlast,
  input logic         m_axis_tvalid,
  input logic         m_axis_tready,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr
);

  // set by the bench for each domain once its first reset has been applied
  bit     clk_enabled = 1'b0;
  bit     pclk_enabled = 1'b0;
  int     errors;

  // edges seen with each reset low (E1 is the first), and after its release (R1 is the first)
  int     clk_reset_edges;
  int     pclk_reset_edges;
  int     clk_release_edges;
  int     pclk_release_edges;
  int     clk_last_reset_length;
  int     pclk_last_reset_length;
  bit     input_page_open;
  bit     clk_reset_seen;
  bit     pclk_reset_seen;

  // output stream state
  logic         previous_stalled;
  logic [127:0] previous_tdata;
  logic [15:0]  previous_tkeep;
  logic         previous_tuser;
  logic         previous_tlast;
  typedef enum int {BETWEEN_PAGES, IN_DICTIONARY, AFTER_DICTIONARY, IN_INDEX} page_phase_t;
  page_phase_t  phase;

  longint clk_cycle;
  longint pclk_cycle;

  initial begin
    errors = 0;
    clk_reset_edges = 0;
    pclk_reset_edges = 0;
    clk_release_edges = 100;
    pclk_release_edges = 100;
    clk_last_reset_length = 0;
    pclk_last_reset_length = 0;
    input_page_open = 1'b0;
    clk_reset_seen = 1'b0;
    pclk_reset_seen = 1'b0;
    previous_stalled = 1'b0;
    previous_tdata = '0;
    previous_tkeep = '0;
    previous_tuser = 1'b0;
    previous_tlast = 1'b0;
    phase = BETWEEN_PAGES;
    clk_cycle = 0;
    pclk_cycle = 0;
  end

  function automatic void report_error(input string message);
    errors++;
    $display("BENCH FAIL monitor at %0t: %s", $realtime, message);
    $error("protocol check");
  endfunction

  always @(negedge rst_n) clk_reset_seen = 1'b1;
  always @(negedge prst_n) pclk_reset_seen = 1'b1;

  // clk domain
  always @(posedge clk) begin
    bit    reset_near;
    bit    s_transfer;
    bit    m_transfer;
    bit    in_reset;
    string edge_name;

    clk_cycle++;
    reset_near = clk_reset_seen || rst_n !== 1'b1;
    clk_reset_seen = 1'b0;
    if (rst_n !== 1'b1) begin
      clk_reset_edges++;
      clk_release_edges = 0;
      clk_last_reset_length = clk_reset_edges;
      edge_name = $sformatf("E%0d", clk_reset_edges);
    end else begin
      clk_reset_edges = 0;
      clk_release_edges++;
      edge_name = $sformatf("R%0d", clk_release_edges);
    end
    in_reset = (rst_n !== 1'b1 && clk_reset_edges >= RESET_FIRST_EDGE)
               || (rst_n === 1'b1 && clk_release_edges <= RESET_LAST_RELEASE_EDGE
                   && clk_last_reset_length >= RESET_FIRST_EDGE);
    s_transfer = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    m_transfer = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;

    if (clk_enabled) begin
      // no transfer while the reset is in effect
      if (in_reset) begin
        if (s_transfer) begin
          report_error($sformatf("input beat accepted at %s of rst_n", edge_name));
        end
        if (m_transfer) begin
          report_error($sformatf("output beat transferred at %s of rst_n", edge_name));
        end
        if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
          report_error($sformatf("s_axis_tready %b, m_axis_tvalid %b at %s of rst_n",
                                 s_axis_tready, m_axis_tvalid, edge_name));
        end
      end

      // a page once started is taken without a pause
      if (input_page_open && !reset_near && s_axis_tready !== 1'b1) begin
        report_error("s_axis_tready low inside an input page");
      end

      // handshake pins known
      if (rst_n === 1'b1 && !reset_near) begin
        if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) begin
          report_error($sformatf("s_axis_tready %b or m_axis_tvalid %b unknown", s_axis_tready, m_axis_tvalid));
        end
        if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tkeep, m_axis_tuser, m_axis_tlast})) begin
          report_error($sformatf("output beat with unknown bits: tuser %b tlast %b tkeep %h tdata %h",
                                 m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata));
        end
      end

      // stable while valid and not ready
      if (previous_stalled && !reset_near) begin
        if (m_axis_tvalid !== 1'b1) begin
          report_error("m_axis_tvalid dropped before the beat was accepted");
        end else if (m_axis_tdata !== previous_tdata || m_axis_tkeep !== previous_tkeep
                     || m_axis_tuser !== previous_tuser || m_axis_tlast !== previous_tlast) begin
          report_error($sformatf("output beat changed while stalled: tuser %b->%b tlast %b->%b tkeep %h->%h tdata %h->%h",
                                 previous_tuser, m_axis_tuser, previous_tlast, m_axis_tlast,
                                 previous_tkeep, m_axis_tkeep, previous_tdata, m_axis_tdata));
        end
      end

      // page structure: a dictionary page, then its index page
      if (reset_near) begin
        phase = BETWEEN_PAGES;
      end
      if (m_transfer) begin
        if (m_axis_tuser === 1'b0) begin
          if (phase == IN_INDEX) begin
            report_error("dictionary beat (tuser 0) inside an index page");
          end else if (phase == AFTER_DICTIONARY) begin
            report_error("dictionary beat (tuser 0) where the index page must start");
          end
          phase = m_axis_tlast ? AFTER_DICTIONARY : IN_DICTIONARY;
        end else begin
          if (phase == IN_DICTIONARY) begin
            report_error("index beat (tuser 1) inside a dictionary page");
          end else if (phase == BETWEEN_PAGES) begin
            report_error("index beat (tuser 1) with no dictionary page before it");
          end
          phase = m_axis_tlast ? BETWEEN_PAGES : IN_INDEX;
        end
      end
    end

    if (reset_near) begin
      input_page_open = 1'b0;
    end else if (s_transfer) begin
      input_page_open = s_axis_tlast !== 1'b1;
    end

    previous_stalled = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    previous_tdata = m_axis_tdata;
    previous_tkeep = m_axis_tkeep;
    previous_tuser = m_axis_tuser;
    previous_tlast = m_axis_tlast;
  end

  // pclk domain
  always @(posedge pclk) begin
    bit    reset_near;
    bit    transfer;
    bit    in_reset;
    string edge_name;

    pclk_cycle++;
    reset_near = pclk_reset_seen || prst_n !== 1'b1;
    pclk_reset_seen = 1'b0;
    if (prst_n !== 1'b1) begin
      pclk_reset_edges++;
      pclk_release_edges = 0;
      pclk_last_reset_length = pclk_reset_edges;
      edge_name = $sformatf("E%0d", pclk_reset_edges);
    end else begin
      pclk_reset_edges = 0;
      pclk_release_edges++;
      edge_name = $sformatf("R%0d", pclk_release_edges);
    end
    in_reset = (prst_n !== 1'b1 && pclk_reset_edges >= RESET_FIRST_EDGE)
               || (prst_n === 1'b1 && pclk_release_edges <= RESET_LAST_RELEASE_EDGE
                   && pclk_last_reset_length >= RESET_FIRST_EDGE);
    transfer = apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1;

    if (pclk_enabled) begin
      if (in_reset && transfer) begin
        report_error($sformatf("APB transfer completed at %s of prst_n", edge_name));
      end
      if (in_reset && apb_pready !== 1'b0) begin
        report_error($sformatf("apb_pready %b at %s of prst_n", apb_pready, edge_name));
      end
      if (prst_n === 1'b1 && !reset_near && $isunknown(apb_pready)) begin
        report_error("apb_pready unknown");
      end
      if (transfer && $isunknown({apb_prdata, apb_pslverr})) begin
        report_error($sformatf("APB transfer with unknown prdata %h or pslverr %b", apb_prdata, apb_pslverr));
      end
    end
  end

endmodule
