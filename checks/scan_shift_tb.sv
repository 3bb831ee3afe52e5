// Scan shift through all sixteen chains of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int HEAD = 24;
  localparam int WALK = 32;
  localparam int TAIL = 40;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         prst_n = 1'b1;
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
  logic         m_axis_tready = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  calambac_dict dut (.*);

  // both clocks at 100 MHz, in phase, as the tester gives them
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  int length [CHAINS];
  bit inverted [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];

  // Bit that chain c takes in shift cycle t: 0011 repeated, then a walking
  // one, then 0011 again. The phase and the walking one's place differ by
  // chain, so two crossed chains do not pass.
  function automatic logic pattern(int chain, int cycle);
    if (cycle < HEAD || cycle >= HEAD + WALK) begin
      return logic'(((cycle + chain) >> 1) & 1);
    end
    return logic'(cycle == HEAD + 4 + chain);
  endfunction

  initial begin
    int cycles;
    int longest;
    int failed;
    logic expected;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inversions;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inversions_%0d=%%d", chain), inversions)) begin
        $error("SCAN FAIL: no length or inversion count for chain %0d", chain);
        $finish;
      end
      inverted[chain] = inversions[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + HEAD + WALK + TAIL;

    // Sample s(k) ahead of edge k, then drive the bit for edge k. The bit
    // driven for edge t reaches scan_out after edge t + length - 1, so
    // s(k) = pattern(k - length) from k = length on.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern(chain, cycle - length[chain]) ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("scan shift: chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %s, %0d bits checked, %0d wrong", chain, length[chain],
               inverted[chain] ? "inverting" : "non-inverting", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < HEAD + WALK) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains do not shift", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
