`timescale 1ns/1ps

// Sorting network of one run, against a reference sort
module cdict_sorter_tb;

  import cdict_pkg::*;

  localparam int SIZE = 4;
  localparam int LOG_SIZE = $clog2(SIZE);
  localparam int STAGES = LOG_SIZE * (LOG_SIZE + 1) / 2;
  localparam int SETS = 3000;
  localparam int RESET_CYCLES = 4;
  localparam int WATCHDOG_CYCLES = 20 * SETS;
  localparam real DRIVE_DELAY = 0.2;

  // kinds of set, and of pair at an exchange
  localparam int LOW_HALF = 0;
  localparam int TOP_BIT = 1;
  localparam int EQUAL = 2;
  localparam int PAD = 3;
  localparam int RANDOM = 4;
  localparam int KINDS = 5;

  typedef element_t [SIZE-1:0] set_t;
  typedef logic [VALUE_BITS:0] compare_key_t;

  // clock
  real  period_ns;
  int   clk_high_ps;
  int   clk_low_ps;
  logic clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.833;
    end
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    clk = 1'b0;
    #(1.0);
    forever begin
      clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 1'b0;
      #(real'(clk_low_ps) / 1000.0);
    end
  end

  // sorter
  logic reset_logic;
  logic in_valid;
  logic in_last;
  set_t in_elements;
  logic out_valid;
  logic out_last;
  set_t out_elements;
  logic busy;

  cdict_bitonic_sorter #(
    .SIZE (SIZE)
  ) dut (
    .clk          (clk),
    .reset_logic  (reset_logic),
    .in_valid     (in_valid),
    .in_last      (in_last),
    .in_elements  (in_elements),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_elements (out_elements),
    .busy         (busy)
  );

  // watchdog and verdict
  longint cycle = 0;
  bit     failed = 1'b0;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog at cycle %0d", cycle));
    end
  end

  // reference
  function automatic compare_key_t compare_key(input element_t element);
    return {element.pad, element.key};
  endfunction

  // Sorts by the whole element, pos included, so that two sets holding the
  // same elements come out identical whatever order equal keys took.
  function automatic set_t canonical(input set_t elements);
    element_t moved;

    for (int i = 1; i < SIZE; i++) begin
      for (int j = i; j > 0 && elements[j] < elements[j-1]; j--) begin
        moved = elements[j];
        elements[j] = elements[j-1];
        elements[j-1] = moved;
      end
    end
    return elements;
  endfunction

  function automatic string describe(input set_t elements);
    string text;
    text = "";
    for (int i = 0; i < SIZE; i++) begin
      text = {text, $sformatf(" %b:%h:%0d", elements[i].pad, elements[i].key, elements[i].pos)};
    end
    return text;
  endfunction

  // drawn sets
  function automatic set_t draw_set(input int kind);
    set_t         elements;
    compare_key_t base;
    logic         pad;

    base = {1'($urandom_range(0, 3) == 0), $urandom(), $urandom()};
    for (int i = 0; i < SIZE; i++) begin
      elements[i].pos = POS_BITS'($urandom());
      case (kind)
        LOW_HALF: begin
          {elements[i].pad, elements[i].key} = {base[VALUE_BITS:32], 32'($urandom())};
          // half of these sets differ below bit 16 only
          if (base[0]) begin
            elements[i].key[31:16] = base[31:16];
          end
        end
        TOP_BIT: begin
          {elements[i].pad, elements[i].key} = base;
          elements[i].key[VALUE_BITS-1] = 1'($urandom());
        end
        EQUAL: begin
          {elements[i].pad, elements[i].key} = base;
        end
        PAD: begin
          pad = 1'($urandom());
          elements[i].pad = pad;
          elements[i].key = pad ? {$urandom(), $urandom()} : '1;
        end
        default: begin
          elements[i].pad = ($urandom_range(0, 7) == 0);
          elements[i].key = {$urandom(), $urandom()};
        end
      endcase
    end
    return elements;
  endfunction

  // Counts the pairs that meet at each exchange, by kind and by which of the
  // two is lower, read from the stage inputs while the stage holds a set.
  int met [STAGES][SIZE][KINDS][2];

  function automatic void count_pair(input int stage, input int lane, input element_t first, input element_t second);
    compare_key_t first_key;
    compare_key_t second_key;
    int           order;

    first_key = compare_key(first);
    second_key = compare_key(second);
    order = (first_key > second_key) ? 1 : 0;
    if (first_key != second_key && first_key[VALUE_BITS:32] == second_key[VALUE_BITS:32]) begin
      met[stage][lane][LOW_HALF][order]++;
    end
    if ((first_key ^ second_key) == compare_key_t'(1) << (VALUE_BITS - 1)) begin
      met[stage][lane][TOP_BIT][order]++;
    end
    if (first_key == second_key) begin
      met[stage][lane][EQUAL][order]++;
    end
    if (first.pad != second.pad && (first.pad ? second.key : first.key) == '1) begin
      met[stage][lane][PAD][order]++;
    end
    if (first_key[VALUE_BITS:32] != second_key[VALUE_BITS:32]) begin
      met[stage][lane][RANDOM][order]++;
    end
  endfunction

  function automatic void count_stages();
    int   stage;
    bit   valid;
    set_t elements;

    stage = 0;
    for (int block = 2; block <= SIZE; block = block * 2) begin
      for (int span = block / 2; span >= 1; span = span / 2) begin
        valid = (stage == 0) ? in_valid : dut.valid_q[stage-1];
        elements = dut.stage_in[stage];
        for (int lane = 0; lane < SIZE; lane++) begin
          if (valid && (lane & span) == 0) begin
            count_pair(stage, lane, elements[lane], elements[lane+span]);
          end
        end
        stage++;
      end
    end
  endfunction

  function automatic void check_coverage();
    string names [KINDS] = '{"keys equal above bit 32", "keys apart in bit 63 only", "equal keys",
                             "a pad against an all-ones key", "keys apart above bit 32"};
    string lower [2] = '{"first", "second"};
    int    stage;

    stage = 0;
    for (int block = 2; block <= SIZE; block = block * 2) begin
      for (int span = block / 2; span >= 1; span = span / 2) begin
        for (int lane = 0; lane < SIZE; lane++) begin
          for (int kind = 0; kind < KINDS; kind++) begin
            for (int order = 0; order < 2; order++) begin
              if ((lane & span) == 0 && !(kind == EQUAL && order == 1) && met[stage][lane][kind][order] == 0) begin
                fail($sformatf("stage %0d lanes %0d and %0d never met %s with the %s one lower", stage, lane,
                               lane + span, names[kind], lower[order]));
              end
            end
          end
        end
        stage++;
      end
    end
  endfunction

  // expected sets, in order
  set_t   expect_sets [$];
  logic   expect_last [$];
  longint expect_cycle [$];
  int     expect_number [$];
  int     sets_checked = 0;
  set_t   held_set;
  bit     held_valid = 1'b0;

  function automatic void check_output();
    set_t sent;

    if (expect_sets.size() == 0) begin
      fail($sformatf("output set at cycle %0d with none sent", cycle));
      return;
    end
    sent = expect_sets.pop_front();
    if (expect_cycle[0] != cycle) begin
      fail($sformatf("set %0d out at cycle %0d, expected at %0d", expect_number[0], cycle, expect_cycle[0]));
    end
    if (out_last !== expect_last[0]) begin
      fail($sformatf("set %0d out_last %b, expected %b", expect_number[0], out_last, expect_last[0]));
    end
    for (int i = 0; i + 1 < SIZE; i++) begin
      if (compare_key(out_elements[i]) > compare_key(out_elements[i+1])) begin
        fail($sformatf("set %0d out of order:%s, from%s", expect_number[0], describe(out_elements), describe(sent)));
      end
    end
    if (canonical(out_elements) !== canonical(sent)) begin
      fail($sformatf("set %0d elements changed:%s, from%s", expect_number[0], describe(out_elements), describe(sent)));
    end
    void'(expect_last.pop_front());
    void'(expect_cycle.pop_front());
    void'(expect_number.pop_front());
    sets_checked++;
    held_set = out_elements;
    held_valid = 1'b1;
  endfunction

  // Outputs and stage inputs are read at the falling edge, inputs driven
  // a little after the rising edge.
  always @(negedge clk) begin
    if (reset_logic === 1'b0) begin
      if ($isunknown({out_valid, out_last, busy})) begin
        fail($sformatf("unknown control output at cycle %0d", cycle));
      end
      if (out_valid) begin
        check_output();
      end else begin
        if (held_valid && out_elements !== held_set) begin
          fail($sformatf("held set changed at cycle %0d without out_valid", cycle));
        end
        if (expect_cycle.size() != 0 && expect_cycle[0] <= cycle) begin
          fail($sformatf("set %0d not out at cycle %0d", expect_number[0], cycle));
        end
      end
      count_stages();
    end
  end

  // run
  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY * period_ns);
  endtask

  task automatic drive_idle();
    next_cycle();
    in_valid = 1'b0;
    in_last = 1'($urandom());
    in_elements = draw_set(RANDOM);
  endtask

  initial begin
    int seed;
    int gap;
    int kind;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("bench: bitonic sorter of %0d, seed %0d, clk period %0.3f ns", SIZE, seed, period_ns);

    reset_logic = 1'b1;
    in_valid = 1'b0;
    in_last = 1'b0;
    in_elements = '0;
    repeat (RESET_CYCLES) begin
      next_cycle();
    end
    reset_logic = 1'b0;

    // sets back to back and with gaps
    for (int number = 0; number < SETS; number++) begin
      gap = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 4) : 0;
      repeat (gap) begin
        drive_idle();
      end
      kind = number % KINDS;
      next_cycle();
      in_valid = 1'b1;
      in_last = ($urandom_range(0, 3) == 0);
      in_elements = draw_set(kind);
      expect_sets.push_back(in_elements);
      expect_last.push_back(in_last);
      expect_cycle.push_back(cycle + STAGES);
      expect_number.push_back(number);
    end
    drive_idle();

    // drain
    while (expect_sets.size() != 0 || busy) begin
      drive_idle();
    end
    repeat (4) begin
      drive_idle();
    end

    check_coverage();
    if (sets_checked != SETS) begin
      fail($sformatf("%0d of %0d sets checked", sets_checked, SETS));
    end
    if (!failed) begin
      $display("bench: %0d sets sorted", sets_checked);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
