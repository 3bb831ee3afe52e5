// Reset from an unknown state: no control output may stay unknown
`timescale 1ns/100fs

module reset_xcheck_tb;

  localparam int CLK_RESET_CYCLES = 8;
  localparam int PCLK_RESET_CYCLES = 4;
  localparam int IDLE_PCLK_CYCLES = 40;
  localparam int AFTER_READ_PCLK_CYCLES = 8;
  localparam int PREADY_TIMEOUT = 20;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         prst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  calambac_dict dut (.*);

  // clk at 833 ps, pclk at 10 ns
  always #0.4165 clk = ~clk;
  always #5 pclk = ~pclk;

  // A netlist drives scan_out from the last flop of each chain, which may
  // hold data without a reset, so a netlist run leaves scan_out out.
  bit scan_out_free;
  bit clk_released;
  bit pclk_released;
  bit read_done;
  int unknown_control;
  int unknown_any;
  int unknown_by_name [string];

  task automatic report_control(string name, logic [127:0] value);
    if ($isunknown(value)) begin
      unknown_by_name[name]++;
      if (unknown_control < 4) begin
        $display("reset xcheck: %0.1f ns, %s = %0h after reset", $realtime, name, value);
      end
      unknown_control++;
    end
  endtask

  task automatic report_any(string name, logic [127:0] value);
    if ($isunknown(value)) begin
      unknown_by_name[name]++;
      if (unknown_any < 4) begin
        $display("reset xcheck: %0.1f ns, %s = %0h after the first read", $realtime, name, value);
      end
      unknown_any++;
    end
  endtask

  // clk domain controls, sampled between edges
  always @(negedge clk) begin
    if (clk_released) begin
      report_control("s_axis_tready", s_axis_tready);
      report_control("m_axis_tvalid", m_axis_tvalid);
      report_control("m_axis_tlast", m_axis_tlast);
      report_control("m_axis_tuser", m_axis_tuser);
      report_control("m_axis_tkeep", m_axis_tkeep);
      if (!scan_out_free) begin
        report_control("scan_out", scan_out);
      end
    end
    if (read_done) begin
      report_any("m_axis_tdata", m_axis_tdata);
      report_any("m_axis_tkeep", m_axis_tkeep);
      report_any("m_axis_tuser", m_axis_tuser);
      report_any("m_axis_tlast", m_axis_tlast);
      report_any("m_axis_tvalid", m_axis_tvalid);
      report_any("s_axis_tready", s_axis_tready);
      if (!scan_out_free) begin
        report_any("scan_out", scan_out);
      end
    end
  end

  // pclk domain controls
  always @(negedge pclk) begin
    if (pclk_released) begin
      report_control("apb_pready", apb_pready);
      report_control("apb_pslverr", apb_pslverr);
    end
    if (read_done) begin
      report_any("apb_prdata", apb_prdata);
      report_any("apb_pready", apb_pready);
      report_any("apb_pslverr", apb_pslverr);
    end
  end

  // Each reset is held for exactly its minimum length from time zero, and
  // released between edges of its own clock.
  initial begin
    repeat (CLK_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    clk_released = 1'b1;
  end

  initial begin
    int waited;

    scan_out_free = $test$plusargs("scan_out_free");
    repeat (PCLK_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    prst_n = 1'b1;
    pclk_released = 1'b1;

    // idle, then one read of VERSION
    repeat (IDLE_PCLK_CYCLES) @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = 12'h000;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < PREADY_TIMEOUT);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (waited >= PREADY_TIMEOUT) begin
      $error("XCHECK FAIL: the read of VERSION got no pready in %0d pclk cycles", PREADY_TIMEOUT);
    end
    read_done = 1'b1;
    repeat (AFTER_READ_PCLK_CYCLES) @(negedge pclk);

    foreach (unknown_by_name[name]) begin
      $display("reset xcheck: %s unknown in %0d samples", name, unknown_by_name[name]);
    end
    if (unknown_control != 0 || unknown_any != 0) begin
      $error("XCHECK FAIL: %0d unknown control samples after reset, %0d unknown output samples after the first read",
             unknown_control, unknown_any);
    end else begin
      $display("XCHECK PASS: controls known from the release of each reset, every output known after the first read (%0d ns)",
               int'($realtime));
    end
    $finish;
  end

endmodule
