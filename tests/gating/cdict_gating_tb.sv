`timescale 1ns/1ps

// Testbench of the register clock gates of calambac_dict, for the RTL and the flat netlist

// Pulse and access records shared by the cell probes
package cdict_gating_pkg;

  localparam int MAX_GATES = 64;
  localparam int MAX_MACROS = 32;

  // Rising clk edges so far. The bench counts them at the rising edge and the
  // probes read the count at the falling edge, so the two never race.
  int clk_edges = 0;

  string gate_names [$];
  int    gate_edges [MAX_GATES][$];
  string macro_names [$];
  int    read_edges [MAX_MACROS][$];
  int    write_edges [MAX_MACROS][$];
  int    dropped_probes = 0;

  // The RTL path of a cell is dut.u_merger.u_stream_a.u_word_gate.u_cell and
  // the flat one dut.\u_merger.u_stream_a.u_word_gate.u_cell (one escaped
  // name), so we drop escapes and blanks and keep the text between dut and
  // the cell instance.
  function automatic string group_of(input string path);
    string clean;
    int    start;
    int    stop;
    int    dots;

    clean = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        clean = {clean, path.substr(i, i)};
      end
    end

    start = 0;
    for (int i = 0; i + 5 <= clean.len(); i++) begin
      if (clean.substr(i, i + 4) == ".dut.") begin
        start = i + 5;
        break;
      end
    end

    // cut the probe and the cell names
    stop = clean.len();
    dots = 0;
    for (int i = clean.len() - 1; i >= start; i--) begin
      if (clean[i] == ".") begin
        dots++;
        if (dots == 2) begin
          stop = i;
          break;
        end
      end
    end
    return clean.substr(start, stop - 1);
  endfunction

  function automatic int add_gate(input string path);
    if (gate_names.size() >= MAX_GATES) begin
      dropped_probes++;
      return -1;
    end
    gate_names.push_back(group_of(path));
    return gate_names.size() - 1;
  endfunction

  function automatic int add_macro(input string path);
    if (macro_names.size() >= MAX_MACROS) begin
      dropped_probes++;
      return -1;
    end
    macro_names.push_back(group_of(path));
    return macro_names.size() - 1;
  endfunction

  function automatic int find_gate(input string name);
    foreach (gate_names[i]) begin
      if (gate_names[i] == name) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int find_macro(input string name);
    foreach (macro_names[i]) begin
      if (macro_names[i] == name) begin
        return i;
      end
    end
    return -1;
  endfunction

endpackage


// Pulses of one gated clock, filed by clk edge
module cdict_gating_gate_probe (
  input logic clk,
  input logic gated_clk
);

  int slot = -1;

  initial begin
    slot = cdict_gating_pkg::add_gate($sformatf("%m"));
  end

  // The gated clock is sampled a little after each rising clk edge, when it
  // is high exactly if the gate passed that edge. Its own edges and the
  // falling clk edge are not used: on the flat netlist the simulator orders
  // processes on derived clocks and on the falling edge of a bound cell's
  // clock differently from the RTL, and records went missing.
  always @(posedge clk) begin
    #0.1;
    if (slot >= 0 && gated_clk === 1'b1) begin
      cdict_gating_pkg::gate_edges[slot].push_back(cdict_gating_pkg::clk_edges);
    end
  end

endmodule


// Reads and writes of one SRAM macro, filed by clk edge
module cdict_gating_macro_probe (
  input logic clk,
  input logic ce,
  input logic we
);

  int slot = -1;

  initial begin
    slot = cdict_gating_pkg::add_macro($sformatf("%m"));
  end

  // ce and we come from registers at the bank, so the value just after a
  // rising edge is the one that the macro takes at the next rising edge.
  always @(posedge clk) begin
    #0.1;
    if (slot >= 0 && ce === 1'b1) begin
      if (we === 1'b1) begin
        cdict_gating_pkg::write_edges[slot].push_back(cdict_gating_pkg::clk_edges + 1);
      end else begin
        cdict_gating_pkg::read_edges[slot].push_back(cdict_gating_pkg::clk_edges + 1);
      end
    end
  end

endmodule


bind ICGx1_ASAP7_75t_L cdict_gating_gate_probe u_gating_probe (
  .clk       (CLK),
  .gated_clk (GCLK)
);

bind fakeram_256x128 cdict_gating_macro_probe u_gating_probe (
  .clk (clk),
  .ce  (ce_in),
  .we  (we_in)
);

bind fakeram7_256x32 cdict_gating_macro_probe u_gating_probe (
  .clk (clk),
  .ce  (ce_in),
  .we  (we_in)
);


module cdict_gating_tb;

  import cdict_tb_pkg::*;

  localparam logic [11:0] VERSION_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0002;

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int  RESET_PCLK_CYCLES = 8;
  localparam int  SCAN_CYCLES = 16;
  localparam int  WATCHDOG_CYCLES = 120000;
  localparam int  REPORT_LIMIT = 4;

  // The reset chain has cleared every valid flop by edge 4, and the gates are
  // judged from here on, through the rest of the reset.
  localparam int FIRST_CHECKED_EDGE = 8;

  // After the first gate error the run goes on for a few cycles, so that the
  // other gates that fail in the same cycles are reported too.
  localparam int FAIL_GRACE_CYCLES = 8;

  localparam int QUEUE_DEPTH = 5;
  localparam int DEDUP_DEPTH = 12;

  // clocks
  real  period_ns;
  int   clk_high_ps;
  int   clk_low_ps;
  logic clk;
  logic pclk;
  logic rst_n;
  logic prst_n;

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

  initial begin
    pclk = 1'b0;
    #(3.217);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // pins
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  assign scan_mode = 1'b0;
  assign scan_in = '0;

  calambac_dict dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .prst_n        (prst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  cdict_tb_stream_source u_source (
    .clk    (clk),
    .tdata  (s_axis_tdata),
    .tkeep  (s_axis_tkeep),
    .tlast  (s_axis_tlast),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready)
  );

  cdict_tb_stream_sink u_sink (
    .clk    (clk),
    .tready (m_axis_tready)
  );

  cdict_tb_scoreboard u_scoreboard (
    .clk    (clk),
    .tdata  (m_axis_tdata),
    .tkeep  (m_axis_tkeep),
    .tuser  (m_axis_tuser),
    .tlast  (m_axis_tlast),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready)
  );

  cdict_tb_apb_master u_apb (
    .pclk    (pclk),
    .prst_n  (prst_n),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // ------------------------------------------------------------------
  // watchdog

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog at clk cycle %0d: %0d input beats and %0d output beats outstanding",
               cycle, u_source.pending_beats(), u_scoreboard.pending_beats());
      $fatal(1, "watchdog");
    end
  end

  // ------------------------------------------------------------------
  // gate checks

  // table of the register gates
  localparam int QUEUE_A_ENTRY = 0;
  localparam int QUEUE_A_CROSSING = QUEUE_A_ENTRY + QUEUE_DEPTH;
  localparam int QUEUE_B_ENTRY = QUEUE_A_CROSSING + 1;
  localparam int QUEUE_B_CROSSING = QUEUE_B_ENTRY + QUEUE_DEPTH;
  localparam int STREAM_A_WORD = QUEUE_B_CROSSING + 1;
  localparam int STREAM_B_WORD = STREAM_A_WORD + 1;
  localparam int BUFFER_WRITE = STREAM_B_WORD + 1;
  localparam int DEDUP_ENTRY = BUFFER_WRITE + 4;
  localparam int OUTPUT_SKID = DEDUP_ENTRY + DEDUP_DEPTH;
  localparam int PAGE_CONTEXT = OUTPUT_SKID + 1;
  localparam int ENTRIES_SUM = PAGE_CONTEXT + 2;
  localparam int TABLE_GATES = ENTRIES_SUM + 1;

  // The ENTRIES gate opens for page_complete, two edges after the index
  // page's last beat is accepted, and for the clk reset, which runs three
  // edges behind rst_n as sampled at the pin.
  localparam int COMPLETE_EDGES = 2;
  localparam int RESET_EDGES = 3;

  // work buffer macros, numbered buffer * 4 + bank * 2 + (0 data, 1 pos)
  localparam int BUFFER_MACROS = 8;

  // The pin register and the skid register hold a beat each, and the
  // dictionary FIFO holds DEDUP_DEPTH more ahead of them.
  localparam int SLICE_BEATS = 2;
  localparam int MAX_GATES = cdict_gating_pkg::MAX_GATES;

  string table_name [TABLE_GATES];
  int    table_slot [TABLE_GATES];
  string macro_name [BUFFER_MACROS];
  int    macro_slot [BUFFER_MACROS];
  bit    is_table_slot [MAX_GATES];

  int gate_now [MAX_GATES];
  int gate_previous [MAX_GATES];
  int gate_total [MAX_GATES];
  int read_previous [BUFFER_MACROS];
  int read_now [BUFFER_MACROS];
  int read_next [BUFFER_MACROS];
  int write_now [BUFFER_MACROS];
  int write_next [BUFFER_MACROS];

  int output_edges [$];
  int dictionary_edges [$];
  int beat_total = 0;
  int dictionary_total = 0;
  int skid_total = 0;
  int skid_previous_total = 0;
  int dedup_total = 0;
  int dedup_previous_total = 0;
  int context_writes = 0;
  int next_context = 0;
  int index_last_edges [$];
  bit reset_sampled [$];
  int entries_page_pulses = 0;
  int index_pages = 0;

  int gate_errors [string];
  int total_errors = 0;
  int fail_countdown = -1;
  int scan_first = 1 << 30;
  int scan_last = 1 << 30;
  bit probes_mapped = 1'b0;

  // tvalid comes from a register and tready is driven after the rising edge,
  // so the falling edge sees the handshake of the next rising edge.
  always @(negedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      output_edges.push_back(cdict_gating_pkg::clk_edges + 1);
      if (m_axis_tuser === 1'b0) begin
        dictionary_edges.push_back(cdict_gating_pkg::clk_edges + 1);
      end
      if (m_axis_tuser === 1'b1 && m_axis_tlast === 1'b1) begin
        index_last_edges.push_back(cdict_gating_pkg::clk_edges + 1);
      end
    end
  end

  function automatic void gate_error(input string name, input string message);
    if (!gate_errors.exists(name)) begin
      gate_errors[name] = 0;
    end
    gate_errors[name]++;
    total_errors++;
    if (gate_errors[name] <= REPORT_LIMIT) begin
      $display("BENCH FAIL gate %s %s", name, message);
    end
  endfunction

  function automatic string yes_no(input bit value);
    return value ? "yes" : "no";
  endfunction

  // pops the records up to an edge and counts those at it
  function automatic int take(ref int edges [$], input int edge_number);
    int found;
    found = 0;
    while (edges.size() > 0 && edges[0] <= edge_number) begin
      found += int'(edges[0] == edge_number);
      void'(edges.pop_front());
    end
    return found;
  endfunction

  function automatic int table_pulses(input int index, input bit previous);
    if (table_slot[index] < 0) begin
      return 0;
    end
    return previous ? gate_previous[table_slot[index]] : gate_now[table_slot[index]];
  endfunction

  function automatic void map_probes();
    string kinds [2] = '{"data", "pos"};
    string stream_names [2] = '{"a", "b"};
    int    seen [string];
    string name;

    for (int stream = 0; stream < 2; stream++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        table_name[(stream == 0 ? QUEUE_A_ENTRY : QUEUE_B_ENTRY) + i] =
          $sformatf("u_merger.u_queue_%s.g_entry[%0d].u_entry_gate", stream_names[stream], i);
      end
      table_name[stream == 0 ? QUEUE_A_CROSSING : QUEUE_B_CROSSING] =
        $sformatf("u_merger.u_queue_%s.u_crossing_gate", stream_names[stream]);
      table_name[STREAM_A_WORD + stream] = $sformatf("u_merger.u_stream_%s.u_word_gate", stream_names[stream]);
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int bank = 0; bank < 2; bank++) begin
        table_name[BUFFER_WRITE + buffer * 2 + bank] = $sformatf("u_work_buffer%0d.g_bank[%0d].u_write_gate", buffer, bank);
        for (int kind = 0; kind < 2; kind++) begin
          macro_name[buffer * 4 + bank * 2 + kind] = $sformatf("u_work_buffer%0d.u_bank%0d_%s", buffer, bank, kinds[kind]);
        end
      end
    end
    for (int i = 0; i < DEDUP_DEPTH; i++) begin
      table_name[DEDUP_ENTRY + i] = $sformatf("u_dedup.g_entry[%0d].u_entry_gate", i);
    end
    table_name[OUTPUT_SKID] = "u_output_slice.u_skid_gate";
    for (int slot = 0; slot < 2; slot++) begin
      table_name[PAGE_CONTEXT + slot] = $sformatf("u_sequencer.g_context[%0d].u_context_gate", slot);
    end
    table_name[ENTRIES_SUM] = "u_status_cdc.u_entries_gate";

    if (cdict_gating_pkg::dropped_probes != 0) begin
      gate_error("probes", $sformatf("%0d probes found no room in the record", cdict_gating_pkg::dropped_probes));
    end
    foreach (cdict_gating_pkg::gate_names[i]) begin
      name = cdict_gating_pkg::gate_names[i];
      if (seen.exists(name)) begin
        gate_error(name, "has two probes");
      end
      seen[name] = 1;
    end
    foreach (table_name[i]) begin
      table_slot[i] = cdict_gating_pkg::find_gate(table_name[i]);
      if (table_slot[i] < 0) begin
        gate_error(table_name[i], "has no bound probe: no ICGx1_ASAP7_75t_L cell of that name");
      end else begin
        is_table_slot[table_slot[i]] = 1'b1;
      end
    end
    foreach (macro_name[i]) begin
      macro_slot[i] = cdict_gating_pkg::find_macro(macro_name[i]);
      if (macro_slot[i] < 0) begin
        gate_error(macro_name[i], "has no bound probe: no SRAM macro of that name");
      end
    end
    $display("bench: %0d gate probes and %0d macro probes bound", cdict_gating_pkg::gate_names.size(),
             cdict_gating_pkg::macro_names.size());
    foreach (cdict_gating_pkg::gate_names[i]) begin
      if (!is_table_slot[i]) begin
        $display("bench: gate %s is a unit gate, checked in scan shift only", cdict_gating_pkg::gate_names[i]);
      end
    end
  endfunction

  // reads and writes of one edge, for the other checks to look back and ahead
  function automatic void collect(input int e);
    foreach (cdict_gating_pkg::gate_names[s]) begin
      gate_previous[s] = gate_now[s];
      gate_now[s] = take(cdict_gating_pkg::gate_edges[s], e);
    end
    for (int m = 0; m < BUFFER_MACROS; m++) begin
      read_previous[m] = read_now[m];
      read_now[m] = read_next[m];
      write_now[m] = write_next[m];
      read_next[m] = (macro_slot[m] < 0) ? 0 : take(cdict_gating_pkg::read_edges[macro_slot[m]], e + 1);
      write_next[m] = (macro_slot[m] < 0) ? 0 : take(cdict_gating_pkg::write_edges[macro_slot[m]], e + 1);
    end
  endfunction

  // every gate at most one rise a cycle, both macros of a bank alike
  function automatic void check_cells(input int e);
    foreach (cdict_gating_pkg::gate_names[s]) begin
      if (gate_now[s] > 1) begin
        gate_error(cdict_gating_pkg::gate_names[s], $sformatf("at clk edge %0d: %0d rises in one cycle", e, gate_now[s]));
      end
    end
    for (int m = 0; m < BUFFER_MACROS; m += 2) begin
      if (read_now[m] != read_now[m + 1] || write_now[m] != write_now[m + 1]) begin
        gate_error(macro_name[m + 1], $sformatf("at clk edge %0d: read %0d and write %0d, but %s read %0d and write %0d",
                                                e, read_now[m + 1], write_now[m + 1], macro_name[m], read_now[m], write_now[m]));
      end
    end
  endfunction

  // scan_en opens every gate, register or unit gate
  function automatic void check_scan_edge(input int e);
    foreach (cdict_gating_pkg::gate_names[s]) begin
      if (gate_now[s] == 0) begin
        gate_error(cdict_gating_pkg::gate_names[s], $sformatf("at clk edge %0d: no pulse with scan_en high", e));
      end
    end
  endfunction

  // Stream A reads bank 0 and stream B bank 1 of the source buffer. The bank
  // register makes the read at edge e - 1, and the read register takes the
  // macro output at edge e. The crossing register takes the read register's
  // word at edge e + 1, and one queue entry the crossing word at edge e + 2.
  function automatic void check_streams(input int e);
    string stream_names [2] = '{"a", "b"};
    bit    read;
    bit    word;
    bit    word_before;
    bit    crossing;
    bit    crossing_before;
    int    entries;
    int    entry_base;

    for (int stream = 0; stream < 2; stream++) begin
      read = read_previous[stream * 2] + read_previous[4 + stream * 2] != 0;
      word = table_pulses(STREAM_A_WORD + stream, 1'b0) != 0;
      word_before = table_pulses(STREAM_A_WORD + stream, 1'b1) != 0;
      crossing = table_pulses(stream == 0 ? QUEUE_A_CROSSING : QUEUE_B_CROSSING, 1'b0) != 0;
      crossing_before = table_pulses(stream == 0 ? QUEUE_A_CROSSING : QUEUE_B_CROSSING, 1'b1) != 0;
      entry_base = (stream == 0) ? QUEUE_A_ENTRY : QUEUE_B_ENTRY;
      entries = 0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        entries += int'(table_pulses(entry_base + i, 1'b0) != 0);
      end

      if (word != read) begin
        gate_error(table_name[STREAM_A_WORD + stream],
                   $sformatf("at clk edge %0d: pulsed %s, bank %0d read at edge %0d %s",
                             e, yes_no(word), stream, e - 1, yes_no(read)));
      end
      if (crossing != word_before) begin
        gate_error(table_name[stream == 0 ? QUEUE_A_CROSSING : QUEUE_B_CROSSING],
                   $sformatf("at clk edge %0d: pulsed %s, word gate pulsed at edge %0d %s",
                             e, yes_no(crossing), e - 1, yes_no(word_before)));
      end
      if (entries != int'(crossing_before)) begin
        gate_error($sformatf("u_merger.u_queue_%s.g_entry", stream_names[stream]),
                   $sformatf("at clk edge %0d: %0d entries pulsed, crossing gate pulsed at edge %0d %s",
                             e, entries, e - 1, yes_no(crossing_before)));
      end
    end
  endfunction

  // The write gate loads the bank's data and position registers at edge e,
  // and the bank register writes them into both macros at edge e + 1.
  function automatic void check_buffer_writes(input int e);
    bit pulsed;
    bit written;
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int bank = 0; bank < 2; bank++) begin
        pulsed = table_pulses(BUFFER_WRITE + buffer * 2 + bank, 1'b0) != 0;
        written = write_next[buffer * 4 + bank * 2] != 0 && write_next[buffer * 4 + bank * 2 + 1] != 0;
        if (pulsed != written) begin
          gate_error(table_name[BUFFER_WRITE + buffer * 2 + bank],
                     $sformatf("at clk edge %0d: pulsed %s, bank written at edge %0d %s",
                               e, yes_no(pulsed), e + 1, yes_no(written)));
        end
      end
    end
  endfunction

  // Every beat that enters the output slice is written into the skid
  // register, and every dictionary beat into one dedup entry. A beat leaves
  // the pins at least one edge after it was written.
  function automatic void check_counts(input int e, input int beats, input int dictionary_beats);
    int    entries;
    string pulsed_entries;

    beat_total += beats;
    dictionary_total += dictionary_beats;
    skid_previous_total = skid_total;
    skid_total += table_pulses(OUTPUT_SKID, 1'b0);
    if (beat_total > skid_previous_total || skid_total - beat_total > SLICE_BEATS) begin
      gate_error(table_name[OUTPUT_SKID], $sformatf("at clk edge %0d: %0d pulses so far for %0d beats accepted on m_axis",
                                                    e, skid_total, beat_total));
    end

    entries = 0;
    pulsed_entries = "";
    for (int i = 0; i < DEDUP_DEPTH; i++) begin
      if (table_pulses(DEDUP_ENTRY + i, 1'b0) != 0) begin
        entries += table_pulses(DEDUP_ENTRY + i, 1'b0);
        pulsed_entries = {pulsed_entries, $sformatf(" %0d", i)};
      end
    end
    if (entries > 1) begin
      gate_error("u_dedup.g_entry", $sformatf("at clk edge %0d: entries {%s } pulsed", e, pulsed_entries));
    end
    dedup_previous_total = dedup_total;
    dedup_total += entries;
    if (dictionary_total > dedup_previous_total || dedup_total - dictionary_total > DEDUP_DEPTH + SLICE_BEATS) begin
      gate_error("u_dedup.g_entry", $sformatf("at clk edge %0d: %0d pulses so far for %0d dictionary beats on m_axis, entries {%s } at this edge",
                                              e, dedup_total, dictionary_total, pulsed_entries));
    end
  endfunction

  // one context write a page, slots in turn from slot 0
  function automatic void check_contexts(input int e);
    bit first;
    bit second;
    first = table_pulses(PAGE_CONTEXT, 1'b0) != 0;
    second = table_pulses(PAGE_CONTEXT + 1, 1'b0) != 0;
    if (first && second) begin
      gate_error("u_sequencer.g_context", $sformatf("at clk edge %0d: both slots pulsed", e));
    end else if (first || second) begin
      if (int'(second) != next_context) begin
        gate_error(table_name[PAGE_CONTEXT + int'(second)],
                   $sformatf("at clk edge %0d: pulsed for page %0d, which takes slot %0d", e, context_writes, next_context));
      end
      next_context = 1 - int'(second);
      context_writes++;
    end
  endfunction

  // one pulse for each completed page, and one at every edge of the clk reset
  function automatic void check_entries(input int e, input int completed);
    bit in_reset;
    bit pulsed;
    in_reset = e > RESET_EDGES && reset_sampled[e - RESET_EDGES - 1];
    pulsed = table_pulses(ENTRIES_SUM, 1'b0) != 0;
    index_pages += completed;
    if (pulsed != (in_reset || completed != 0)) begin
      gate_error(table_name[ENTRIES_SUM],
                 $sformatf("at clk edge %0d: pulsed %s, index page ended at edge %0d %s, clk reset %s",
                           e, yes_no(pulsed), e - COMPLETE_EDGES, yes_no(completed != 0), yes_no(in_reset)));
    end else if (pulsed && !in_reset) begin
      entries_page_pulses++;
    end
  endfunction

  // The relations look one edge back or ahead, so the edges next to the scan
  // window are left out of them. The scan shift can leave a page completion
  // or a reset in the flops of a netlist, so the ENTRIES gate is judged again
  // only once they have been recomputed.
  function automatic void check_edge(input int e);
    int  beats;
    int  dictionary_beats;
    int  completed;
    bit  scan;
    bit  near_scan;

    collect(e);
    beats = take(output_edges, e);
    dictionary_beats = take(dictionary_edges, e);
    completed = take(index_last_edges, e - COMPLETE_EDGES);
    if (e < FIRST_CHECKED_EDGE) begin
      return;
    end
    scan = e >= scan_first && e <= scan_last;
    near_scan = e >= scan_first - 1 && e <= scan_last + 1;

    check_cells(e);
    if (scan) begin
      check_scan_edge(e);
      return;
    end
    foreach (cdict_gating_pkg::gate_names[s]) begin
      gate_total[s] += gate_now[s];
    end
    check_counts(e, beats, dictionary_beats);
    check_contexts(e);
    if (!near_scan) begin
      check_streams(e);
      check_buffer_writes(e);
    end
    if (e < scan_first - 1 || e > scan_last + RESET_EDGES + 1) begin
      check_entries(e, completed);
    end
  endfunction

  // Each rising edge judges edge e = clk_edges - 1. By then the probes have
  // filed the gate rises up to edge e and the macro accesses up to edge e + 1.
  always @(posedge clk) begin
    cdict_gating_pkg::clk_edges++;
    reset_sampled.push_back(rst_n !== 1'b1);
    if (!probes_mapped) begin
      map_probes();
      probes_mapped = 1'b1;
    end
    check_edge(cdict_gating_pkg::clk_edges - 1);
    if (fail_countdown < 0 && total_errors > 0) begin
      fail_countdown = FAIL_GRACE_CYCLES;
    end else if (fail_countdown > 0) begin
      fail_countdown--;
    end else if (fail_countdown == 0) begin
      $display("BENCH FAIL %0d gate errors by clk edge %0d", total_errors, cdict_gating_pkg::clk_edges);
      $fatal(1, "clock gate mismatch");
    end
  end

  // totals of the drained run
  function automatic void check_totals(input int pages);
    int pulses;
    if (skid_total != beat_total) begin
      gate_error(table_name[OUTPUT_SKID], $sformatf("pulsed %0d times for %0d beats accepted on m_axis", skid_total, beat_total));
    end
    if (dedup_total != dictionary_total) begin
      gate_error("u_dedup.g_entry", $sformatf("pulsed %0d times for %0d dictionary beats on m_axis", dedup_total, dictionary_total));
    end
    if (context_writes != pages) begin
      gate_error("u_sequencer.g_context", $sformatf("pulsed %0d times for %0d pages", context_writes, pages));
    end
    if (entries_page_pulses != pages || index_pages != pages) begin
      gate_error(table_name[ENTRIES_SUM], $sformatf("pulsed %0d times for %0d pages, %0d index pages ended",
                                                    entries_page_pulses, pages, index_pages));
    end
    if (scan_last - scan_first + 1 != SCAN_CYCLES) begin
      gate_error("scan", $sformatf("window runs from clk edge %0d to %0d", scan_first, scan_last));
    end
    foreach (table_name[i]) begin
      pulses = (table_slot[i] < 0) ? 0 : gate_total[table_slot[i]];
      $display("bench: gate %s: %0d pulses", table_name[i], pulses);
      if (pulses == 0) begin
        gate_error(table_name[i], "never pulsed outside scan shift, so its enable went unchecked");
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // stimulus

  int          seed;
  int unsigned random_state;
  int          pages_sent;

  function automatic logic [63:0] random_value();
    return {next_random(random_state), next_random(random_state)};
  endfunction

  // A page draws its values from a pool, so a pool smaller than the page
  // gives repeats. A quarter of the values are shifted down to spread their
  // magnitudes.
  function automatic void make_values(input int count, input int distinct, ref logic [63:0] values [$]);
    logic [63:0] pool [$];
    values.delete();
    for (int i = 0; i < distinct; i++) begin
      pool.push_back(random_value() >> ((random_below(random_state, 4) == 0) ? random_below(random_state, 64) : 0));
    end
    for (int i = 0; i < count; i++) begin
      values.push_back((distinct >= count) ? pool[i] : pool[random_below(random_state, distinct)]);
    end
  endfunction

  task automatic queue_page(input int count, input int distinct, input bit order_signed, input string label);
    logic [63:0]  values [$];
    output_beat_t beats [$];
    int           dict;
    int           width;
    int           id;

    make_values(count, (distinct < 1) ? 1 : distinct, values);
    model_page(values, order_signed, beats, dict, width);
    id = pages_sent;
    u_scoreboard.expect_page_info(id, count, dict, width, (count == 0) ? 4 : 0,
                                  $sformatf("%s page %0d (%0d values, %0d distinct)", label, id, count, dict));
    foreach (beats[i]) begin
      u_scoreboard.expect_output(beats[i].user, beats[i].last, beats[i].keep, beats[i].data, id, i);
    end

    if (count == 0) begin
      u_source.push_beat(128'h0, 16'h0000, 1'b1, id, 1'b1);
    end
    for (int i = 0; i < count; i += 2) begin
      if (i + 1 < count) begin
        u_source.push_beat({values[i + 1], values[i]}, 16'hffff, i + 2 >= count, id, i == 0);
      end else begin
        u_source.push_beat({random_value(), values[i]}, 16'h00ff, 1'b1, id, i == 0);
      end
    end
    $display("bench: queued %s page %0d, %0d values, %0d distinct", label, id, count, dict);
    pages_sent++;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    logic error;
    int   waits;
    bit   held;
    u_apb.access(write, address, data, read_data, error, waits, held);
    if (error !== 1'b0) begin
      $display("BENCH FAIL apb at clk cycle %0d: pslverr at address %h", cycle, address);
      $fatal(1, "apb error");
    end
  endtask

  task automatic wait_source_idle();
    while (!u_source.idle()) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_drained();
    while (!u_source.idle() || u_scoreboard.pending_beats() != 0) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
  endtask

  initial begin
    logic [31:0] read_data;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h3c00_0001 + seed * 32'h9e37_79b9;
    u_source.random_state = 32'h1000_0001 + seed * 32'h9e37_79b9;
    u_sink.random_state = 32'h2000_0003 + seed * 32'h85eb_ca6b;
    u_source.drive_delay = 0.2 * period_ns;
    u_sink.drive_delay = 0.2 * period_ns;
    u_apb.drive_delay = 0.2 * PCLK_PERIOD_NS;
    pages_sent = 0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    prst_n = 1'b0;
    $display("bench: gating, seed %0d, clk period %0.3f ns", seed, period_ns);

    // reset
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #(0.4 * PCLK_PERIOD_NS);
    prst_n = 1'b1;
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);

    u_source.gap_percent = 5 + random_below(random_state, 20);
    u_sink.ready_percent = 55 + random_below(random_state, 40);
    u_sink.force_low = 1'b0;
    $display("bench: source gaps %0d%%, sink ready %0d%%", u_source.gap_percent, u_sink.ready_percent);

    apb_access(1'b0, VERSION_ADDRESS, 32'h0, read_data);
    if (read_data !== VERSION_VALUE) begin
      $display("BENCH FAIL apb at clk cycle %0d: VERSION %h, expected %h", cycle, read_data, VERSION_VALUE);
      $fatal(1, "version");
    end

    // unsigned pages
    queue_page(1024, 1024, 1'b0, "unsigned");
    queue_page(1 + 2 * random_below(random_state, 4), 3, 1'b0, "unsigned short");
    queue_page(9 + random_below(random_state, 600), 2 + random_below(random_state, 60), 1'b0, "unsigned repeats");
    queue_page(0, 1, 1'b0, "unsigned empty");
    queue_page(1024, 1 + random_below(random_state, 64), 1'b0, "unsigned repeats");
    queue_page(2 + random_below(random_state, 8), 2 + random_below(random_state, 8), 1'b0, "unsigned short");

    // signed pages, after CTRL.SIGNED has crossed, under heavier back-pressure
    wait_source_idle();
    apb_access(1'b1, CTRL_ADDRESS, 32'h1, read_data);
    u_sink.ready_percent = 20 + random_below(random_state, 30);
    $display("bench: sink ready %0d%%", u_sink.ready_percent);
    queue_page(100 + random_below(random_state, 924), 600, 1'b1, "signed");
    queue_page(1024, 200 + random_below(random_state, 824), 1'b1, "signed");
    queue_page(3 + random_below(random_state, 30), 1 + random_below(random_state, 30), 1'b1, "signed short");
    wait_drained();

    // Scan shift opens every gate. The sink is held off first, because the
    // shift clocks the whole block and may leave a stray beat on the pins.
    u_sink.force_low = 1'b1;
    repeat (4) @(posedge clk);
    #(0.2 * period_ns);
    scan_en = 1'b1;
    scan_first = cdict_gating_pkg::clk_edges + 1;
    repeat (SCAN_CYCLES) @(posedge clk);
    #(0.2 * period_ns);
    scan_en = 1'b0;
    scan_last = cdict_gating_pkg::clk_edges;
    repeat (8) @(posedge clk);
    #(0.2 * period_ns);

    // verdict
    check_totals(pages_sent);
    $display("bench: %0d pages sent, %0d completed, %0d output beats checked, %0d clk edges",
             pages_sent, u_scoreboard.pages_total, u_scoreboard.beats_checked, cdict_gating_pkg::clk_edges);
    if (total_errors != 0 || u_scoreboard.errors != 0 || u_scoreboard.pages_total != pages_sent) begin
      $display("BENCH FAIL %0d gate errors, %0d output errors, %0d of %0d pages completed",
               total_errors, u_scoreboard.errors, u_scoreboard.pages_total, pages_sent);
      $fatal(1, "gating bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
