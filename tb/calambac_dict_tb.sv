`timescale 1ns/1ps

// Self-checking top-level testbench of calambac_dict
module calambac_dict_tb;

  import cdict_tb_pkg::*;

  // register map
  localparam logic [11:0] VERSION_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] PAGES_ADDRESS = 12'h00c;
  localparam logic [11:0] LAST_PAGE_ADDRESS = 12'h010;
  localparam logic [11:0] ENTRIES_ADDRESS = 12'h014;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0002;

  // Reset lengths, and the window of each reset: no transfer from the fourth
  // edge with the reset low (E4) to the third edge after its release (R3).
  localparam int CLK_RESET_CYCLES = 8;
  localparam int PCLK_RESET_CYCLES = 4;
  localparam int RESET_FIRST_EDGE = 4;
  localparam int RESET_LAST_RELEASE_EDGE = 3;

  // first transfers after a reset, counted in edges from R1
  localparam int FIRST_BEAT_EDGES = 16;
  localparam int FIRST_ACCESS_EDGES = 6;

  // A page completion reaches the pclk registers within 20 pclk cycles, and
  // a read shows the value of its setup edge, one cycle before it completes.
  localparam real STATUS_MARGIN_NS = 210.0;
  localparam int SETTLE_PCLK_CYCLES = 40;
  localparam int CTRL_WRITE_MAX_WAITS = 6;

  // A write that changes SIGNED cannot complete before its echo has crossed
  // both ways, which takes at least two pclk cycles in the echo synchronizer.
  localparam int CTRL_CHANGE_MIN_WAITS = 2;
  localparam int CTRL_RESET_PCLK_CYCLES = 6;

  // After rst_n the clk side loads no status snapshot for 64 clk cycles, and
  // a snapshot takes three pclk edges to be captured and one more to be read,
  // so a read that completes sooner after the release still shows the values
  // from before the reset.
  localparam int STATUS_GUARD_CYCLES = 64;
  localparam int STATUS_CAPTURE_PCLK_CYCLES = 4;
  localparam int HANG_CYCLES = 40000;

  localparam real PCLK_PERIOD_NS = 10.0;

  // clocks and resets
  real  period_ns;
  int   clk_high_ps;
  int   clk_low_ps;
  logic clk;
  logic pclk;
  logic rst_n;
  logic prst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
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

  // pclk starts at an odd offset, and its phase against clk drifts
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

  assign scan_en = 1'b0;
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

  cdict_tb_monitor #(
    .RESET_FIRST_EDGE        (RESET_FIRST_EDGE),
    .RESET_LAST_RELEASE_EDGE (RESET_LAST_RELEASE_EDGE)
  ) u_monitor (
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
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  // ------------------------------------------------------------------
  // case library, read from tests/cases

  string        case_directory;

  int           page_order [$];
  int           page_count [$];
  int           page_flags [$];
  int           page_dict [$];
  int           page_width [$];
  int           page_input_first [$];
  int           page_input_beats [$];
  int           page_output_first [$];
  int           page_output_beats [$];
  string        page_label [$];

  logic [127:0] input_data [$];
  logic [15:0]  input_keep [$];
  logic         input_last [$];
  logic [127:0] output_data [$];
  logic [15:0]  output_keep [$];
  logic         output_user [$];
  logic         output_last [$];

  int           bench_errors;
  bit           verbose;

  function automatic void note(input string message);
    if (verbose) begin
      $display("bench: %0t %s", $realtime, message);
    end
  endfunction

  function automatic void fail(input string message);
    bench_errors++;
    $display("BENCH FAIL at %0t: %s", $realtime, message);
    $error("bench check");
  endfunction

  // Reads one vector file; first and count give the pages it added.
  task automatic load_cases(input string name, output int first, output int count);
    int    file;
    int    code;
    int    page;
    int    page_in_file;
    string record;
    string comment;
    string path;
    bit    open_page;

    path = {case_directory, "/", name};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      $finish;
    end
    first = page_order.size();
    count = 0;
    page = -1;
    page_in_file = 0;
    open_page = 1'b0;
    comment = "";

    while (!$feof(file)) begin
      code = $fscanf(file, "%s", record);
      if (code != 1) begin
        break;
      end
      if (record.substr(0, 0) == "#") begin
        code = $fgets(comment, file);
        comment = comment.substr(1, comment.len() - 2);
      end else if (record == "P") begin
        int order;
        int values;
        int flags;
        int dict;
        int width;
        code = $fscanf(file, "%d %d %h %d %d", order, values, flags, dict, width);
        if (code != 5 || open_page) begin
          fail($sformatf("%s: bad P record after page %0d", path, page_in_file));
          $finish;
        end
        page_order.push_back(order);
        page_count.push_back(values);
        page_flags.push_back(flags);
        page_dict.push_back(dict);
        page_width.push_back(width);
        page_input_first.push_back(input_data.size());
        page_input_beats.push_back(0);
        page_output_first.push_back(output_data.size());
        page_output_beats.push_back(0);
        page_label.push_back($sformatf("%s page %0d (%s)", name, page_in_file, comment));
        page = page_order.size() - 1;
        open_page = 1'b1;
      end else if (record == "I") begin
        logic         last;
        logic [15:0]  keep;
        logic [127:0] data;
        code = $fscanf(file, "%h %h %h", last, keep, data);
        if (code != 3 || !open_page) begin
          fail($sformatf("%s: bad I record in page %0d", path, page_in_file));
          $finish;
        end
        input_data.push_back(data);
        input_keep.push_back(keep);
        input_last.push_back(last);
        page_input_beats[page]++;
      end else if (record == "O") begin
        logic         user;
        logic         last;
        logic [15:0]  keep;
        logic [127:0] data;
        code = $fscanf(file, "%h %h %h %h", user, last, keep, data);
        if (code != 4 || !open_page) begin
          fail($sformatf("%s: bad O record in page %0d", path, page_in_file));
          $finish;
        end
        output_data.push_back(data);
        output_keep.push_back(keep);
        output_user.push_back(user);
        output_last.push_back(last);
        page_output_beats[page]++;
      end else if (record == "E") begin
        if (!open_page) begin
          fail($sformatf("%s: E record with no page", path));
          $finish;
        end
        check_case(page);
        note($sformatf("loaded %s: order %0d, n %0d, flags %0d, D %0d, W %0d, %0d input and %0d output beats",
                       page_label[page], page_order[page], page_count[page], page_flags[page], page_dict[page],
                       page_width[page], page_input_beats[page], page_output_beats[page]));
        open_page = 1'b0;
        page_in_file++;
        count++;
        comment = "";
      end else begin
        fail($sformatf("%s: unknown record '%s'", path, record));
        $finish;
      end
    end
    $fclose(file);
    if (open_page || count == 0) begin
      fail($sformatf("%s: no complete page, or a page without E", path));
      $finish;
    end
  endtask

  // Consistency of one page of the vectors, so that a bad file fails here.
  function automatic void check_case(input int page);
    int values;
    int index_bytes;
    bit in_index;
    bit ok;
    int beat;

    ok = 1'b1;
    values = 0;
    index_bytes = 0;
    in_index = 1'b0;

    for (int i = 0; i < page_input_beats[page]; i++) begin
      beat = page_input_first[page] + i;
      if (input_last[beat] !== (i == page_input_beats[page] - 1)) begin
        ok = 1'b0;
      end
    end
    for (int i = 0; i < page_output_beats[page]; i++) begin
      beat = page_output_first[page] + i;
      if (output_user[beat] === 1'b0) begin
        if (in_index) begin
          ok = 1'b0;
        end
        values += (output_keep[beat] == 16'hffff) ? 2 : (output_keep[beat] == 16'h00ff) ? 1 : 0;
      end else begin
        if (!in_index && index_bytes == 0 && int'(output_data[beat][7:0]) != page_width[page]) begin
          ok = 1'b0;
        end
        in_index = 1'b1;
        index_bytes += $countones(output_keep[beat]);
      end
    end
    beat = page_output_first[page] + page_output_beats[page] - 1;
    if (page_output_beats[page] < 2 || output_user[beat] !== 1'b1 || output_last[beat] !== 1'b1) begin
      ok = 1'b0;
    end
    if (values != page_dict[page] || page_count[page] > 1024 || page_width[page] > 10) begin
      ok = 1'b0;
    end
    if (!ok) begin
      fail($sformatf("vectors of %s are inconsistent", page_label[page]));
      $finish;
    end
    check_model(page);
  endfunction

  // The bench's own page model must give the output of the vector files.
  function automatic void check_model(input int page);
    logic [63:0]  values [$];
    output_beat_t beats [$];
    bit           keep_error;
    int           dict;
    int           width;
    int           flags;
    bit           ok;

    keep_error = 1'b0;
    for (int i = 0; i < page_input_beats[page]; i++) begin
      int beat;
      beat = page_input_first[page] + i;
      if (input_keep[beat] == 16'h0000) begin
        continue;
      end
      values.push_back(input_data[beat][63:0]);
      if (input_keep[beat] != 16'h00ff || !input_last[beat]) begin
        values.push_back(input_data[beat][127:64]);
      end
      keep_error |= input_keep[beat] != 16'hffff && input_keep[beat] != 16'h0000
                    && !(input_keep[beat] == 16'h00ff && input_last[beat]);
    end
    flags = (keep_error ? 1 : 0) | ((values.size() > 1024) ? 2 : 0) | ((values.size() == 0) ? 4 : 0);
    while (values.size() > 1024) begin
      void'(values.pop_back());
    end

    model_page(values, page_order[page][0], beats, dict, width);
    ok = dict == page_dict[page] && width == page_width[page] && flags == page_flags[page]
         && values.size() == page_count[page] && beats.size() == page_output_beats[page];
    for (int i = 0; i < beats.size() && ok; i++) begin
      int beat;
      beat = page_output_first[page] + i;
      ok = beats[i].user === output_user[beat] && beats[i].last === output_last[beat]
           && beats[i].keep === output_keep[beat] && beats[i].data === output_data[beat];
    end
    if (!ok) begin
      fail($sformatf("the bench's page model disagrees with the vectors of %s", page_label[page]));
      $finish;
    end
  endfunction

  // ------------------------------------------------------------------
  // bench state

  string   test_name;
  string   next_name;
  int      seed;
  real     drive_fraction;
  logic    ctrl_value;
  int      pages_sent;

  // history for the status expectations
  realtime clear_starts [$];
  realtime clear_ends [$];
  logic [3:0] clear_masks [$];
  realtime clk_reset_times [$];
  realtime clk_reset_window_times [$];
  realtime clk_reset_release_times [$];
  realtime pclk_reset_times [$];
  realtime pclk_reset_release_times [$];
  realtime last_pclk_reset_time;

  initial begin
    bench_errors = 0;
    ctrl_value = 1'b0;
    pages_sent = 0;
    last_pclk_reset_time = 0.0;
  end

  // Drive the pins from reset at time zero. A random start can leave one
  // domain out of reset, so that the other reset acts alone (+start=clk or
  // +start=pclk names the one applied first).
  initial begin
    string start;
    rst_n = 1'b0;
    prst_n = 1'b0;
    if ($test$plusargs("test=random_start") && $value$plusargs("start=%s", start)) begin
      rst_n = (start == "pclk");
      prst_n = (start == "clk");
    end
  end

  // ------------------------------------------------------------------
  // watchdogs

  longint clk_cycle;
  longint last_progress_cycle;
  longint last_source_beats;
  longint last_sink_beats;
  realtime run_limit_ns;
  realtime run_start_time;

  initial begin
    clk_cycle = 0;
    last_progress_cycle = 0;
    last_source_beats = 0;
    last_sink_beats = 0;
    run_start_time = 0.0;
  end

  always @(posedge clk) begin
    clk_cycle++;
    if (u_source.beats_accepted != last_source_beats || u_scoreboard.beats_checked != last_sink_beats
        || (u_source.pending_beats() == 0 && u_scoreboard.pending_beats() == 0) || rst_n !== 1'b1) begin
      last_progress_cycle = clk_cycle;
      last_source_beats = u_source.beats_accepted;
      last_sink_beats = u_scoreboard.beats_checked;
    end else if (clk_cycle - last_progress_cycle > longint'(HANG_CYCLES)) begin
      fail($sformatf("no beat in or out for %0d clk cycles, %0d input beats and %0d output beats outstanding",
                     HANG_CYCLES, u_source.pending_beats(), u_scoreboard.pending_beats()));
      $finish;
    end
  end

  // A second test in the run moves the start on and sets its own limit.
  initial begin
    #(1.0);
    wait (run_limit_ns > 0.0);
    while ($realtime < run_start_time + run_limit_ns) begin
      #(run_start_time + run_limit_ns - $realtime);
    end
    fail($sformatf("test %s still running after %0.0f ns", test_name, run_limit_ns));
    $finish;
  end

  // ------------------------------------------------------------------
  // stream tasks

  // Queue one page. A page in the other order needs a CTRL write, which
  // goes after the previous page's last beat and before this page's first.
  task automatic send_page(input int page);
    if (page_order[page] != int'(ctrl_value)) begin
      wait_source_idle();
      write_ctrl(page_order[page][0]);
    end
    queue_page(page);
  endtask

  task automatic queue_page(input int page);
    int    id;
    string label;
    id = pages_sent;
    label = $sformatf("%s, sent as page %0d", page_label[page], id);
    u_scoreboard.expect_page_info(id, page_count[page], page_dict[page], page_width[page],
                                  page_flags[page], label);
    for (int i = 0; i < page_output_beats[page]; i++) begin
      int beat;
      beat = page_output_first[page] + i;
      u_scoreboard.expect_output(output_user[beat], output_last[beat], output_keep[beat],
                                 output_data[beat], id, i);
    end
    for (int i = 0; i < page_input_beats[page]; i++) begin
      int beat;
      beat = page_input_first[page] + i;
      u_source.push_beat(input_data[beat], input_keep[beat], input_last[beat], id, i == 0);
    end
    pages_sent++;
  endtask

  // A page made up by the bench, with the expected output from its model.
  // With either_order the page may also take the other order, but only as a
  // whole.
  task automatic queue_values(input logic [63:0] values [$], input bit order_signed, input string label,
                              input bit either_order);
    output_beat_t beats [$];
    output_beat_t other_beats [$];
    int           dict;
    int           width;
    int           id;

    model_page(values, order_signed, beats, dict, width);
    if (either_order) begin
      model_page(values, !order_signed, other_beats, dict, width);
    end else begin
      other_beats = beats;
    end
    id = pages_sent;
    u_scoreboard.expect_page_info(id, values.size(), dict, width, (values.size() == 0) ? 4 : 0,
                                  $sformatf("%s, sent as page %0d", label, id));
    foreach (beats[i]) begin
      u_scoreboard.expect_either(beats[i].user, beats[i].last, beats[i].keep, beats[i].data, other_beats[i].data,
                                 id, i);
    end
    if (values.size() == 0) begin
      u_source.push_beat(128'h0, 16'h0000, 1'b1, id, 1'b1);
    end
    for (int i = 0; i < values.size(); i += 2) begin
      logic last;
      last = i + 2 >= values.size();
      if (i + 1 < values.size()) begin
        u_source.push_beat({values[i + 1], values[i]}, 16'hffff, last, id, i == 0);
      end else begin
        u_source.push_beat({64'h5eed_f111_0000_0000, values[i]}, 16'h00ff, 1'b1, id, i == 0);
      end
    end
    pages_sent++;
  endtask

  task automatic send_values(input logic [63:0] values [$], input bit order_signed, input string label);
    if (order_signed != ctrl_value) begin
      wait_source_idle();
      write_ctrl(order_signed);
    end
    queue_values(values, order_signed, label, 1'b0);
  endtask

  task automatic send_pages(input int first, input int count);
    for (int page = first; page < first + count; page++) begin
      send_page(page);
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
    repeat (4) @(posedge clk);
  endtask

  // traffic settings
  task automatic set_traffic(input int gap_percent, input int ready_percent);
    u_source.gap_percent = gap_percent;
    u_sink.ready_percent = ready_percent;
    u_sink.force_low = 1'b0;
  endtask

  // a page in the library by its order and size
  function automatic int find_page(input int order, input int min_count, input int max_count, input int flags);
    for (int page = 0; page < page_order.size(); page++) begin
      if (page_order[page] == order && page_count[page] >= min_count && page_count[page] <= max_count
          && (flags < 0 || page_flags[page] == flags)) begin
        return page;
      end
    end
    fail($sformatf("no page of order %0d with %0d to %0d values and flags %0d in the vectors",
                   order, min_count, max_count, flags));
    $finish;
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // APB tasks

  // Accesses have no wait state, except those pending across a prst_n and
  // those started right after one, which complete by R6.
  function automatic bit waits_allowed(input int waits, input bit held);
    realtime release_time;
    if (waits == 0 || held) begin
      return 1'b1;
    end
    if (pclk_reset_release_times.size() == 0) begin
      return 1'b0;
    end
    release_time = pclk_reset_release_times[pclk_reset_release_times.size() - 1];
    return u_apb.last_start_time >= release_time
           && u_apb.last_end_time <= release_time + (FIRST_ACCESS_EDGES + 1) * PCLK_PERIOD_NS;
  endfunction

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input logic expect_error);
    logic error;
    int   waits;
    bit   held;
    u_apb.access(1'b0, address, 32'h0, data, error, waits, held);
    if (error !== expect_error) begin
      fail($sformatf("read of %h: pslverr %b, expected %b", address, error, expect_error));
    end
    if (!waits_allowed(waits, held)) begin
      fail($sformatf("read of %h took %0d wait states", address, waits));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] ignored;
    logic        error;
    int          waits;
    bit          held;
    u_apb.access(1'b1, address, data, ignored, error, waits, held);
    if (error !== expect_error) begin
      fail($sformatf("write of %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    end
    if (!waits_allowed(waits, held)) begin
      fail($sformatf("write to %h took %0d wait states", address, waits));
    end
  endtask

  // A CTRL write waits for its echo from the clk domain.
  task automatic write_ctrl_word(input logic [31:0] word);
    logic [31:0] ignored;
    logic        error;
    int          waits;
    bit          held;
    bit          change;
    change = word[0] != ctrl_value;
    u_apb.access(1'b1, CTRL_ADDRESS, word, ignored, error, waits, held);
    if (error !== 1'b0) begin
      fail("CTRL write answered with pslverr");
    end
    if (!held && (waits > CTRL_WRITE_MAX_WAITS || (change && waits < CTRL_CHANGE_MIN_WAITS))) begin
      fail($sformatf("CTRL write %s SIGNED took %0d wait states", change ? "changing" : "keeping", waits));
    end
    ctrl_value = word[0];
  endtask

  task automatic write_ctrl(input logic value);
    write_ctrl_word({31'h0, value});
  endtask

  // clear sticky flags and DONE by writing ones
  task automatic clear_flags(input logic [3:0] mask);
    realtime start;
    start = $realtime;
    apb_write(STATUS_ADDRESS, {28'h0, mask}, 1'b0);
    clear_starts.push_back(start);
    clear_ends.push_back($realtime);
    clear_masks.push_back(mask);
  endtask

  // the last clear of a flag that started before the given time
  function automatic void last_clear(input int bit_index, input realtime when,
                                     output realtime start, output realtime finish);
    start = -1.0e9;
    finish = -1.0e9;
    foreach (clear_starts[i]) begin
      if (clear_masks[i][bit_index] && clear_starts[i] <= when) begin
        start = clear_starts[i];
        finish = (i < clear_ends.size() && clear_ends[i] >= 0.0) ? clear_ends[i] : when;
      end
    end
  endfunction

  // Flags (and DONE, bit 3) that must and that may be set now, from the page
  // completions seen. A completion close to a clear, a prst_n or a rst_n may
  // or may not count.
  function automatic void expected_flags(output logic [3:0] must, output logic [3:0] may);
    must = '0;
    may = '0;
    for (int i = 0; i < u_scoreboard.completion_time.size(); i++) begin
      realtime when;
      bit      near_reset;
      when = u_scoreboard.completion_time[i];
      near_reset = 1'b0;
      foreach (clk_reset_times[r]) begin
        if (when >= clk_reset_times[r] - STATUS_MARGIN_NS && when <= clk_reset_times[r] + 50.0) begin
          near_reset = 1'b1;
        end
      end
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        realtime start;
        realtime finish;
        last_clear(bit_index, $realtime, start, finish);
        if (u_scoreboard.completion_flags[i][bit_index]) begin
          if (when < start - STATUS_MARGIN_NS) begin
            continue;
          end else if (when <= finish + STATUS_MARGIN_NS || near_reset) begin
            may[bit_index] = 1'b1;
          end else begin
            must[bit_index] = 1'b1;
          end
        end
      end
    end
  endfunction

  // Registers once nothing has moved for a while: PAGES, ENTRIES, LAST_PAGE
  // and the flags are exact, BUSY is low, CTRL holds the last value written.
  task automatic check_status_settled(input string where);
    logic [31:0] value;
    logic [3:0]  must;
    logic [3:0]  may;
    note($sformatf("status check: %s", where));

    repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
    apb_read(PAGES_ADDRESS, value, 1'b0);
    if (value !== u_scoreboard.pages_since_reset) begin
      fail($sformatf("%s: PAGES %0d, expected %0d", where, value, u_scoreboard.pages_since_reset));
    end
    apb_read(ENTRIES_ADDRESS, value, 1'b0);
    if (value !== u_scoreboard.entries_since_reset) begin
      fail($sformatf("%s: ENTRIES %0d, expected %0d", where, value, u_scoreboard.entries_since_reset));
    end
    apb_read(LAST_PAGE_ADDRESS, value, 1'b0);
    if (value !== u_scoreboard.last_word) begin
      fail($sformatf("%s: LAST_PAGE %h, expected %h", where, value, u_scoreboard.last_word));
    end
    apb_read(STATUS_ADDRESS, value, 1'b0);
    expected_flags(must, may);
    if ((value[3:0] & must) !== must || (value[3:0] & ~(must | may)) !== 4'b0000 || value[16] !== 1'b0
        || value[31:17] !== '0 || value[15:4] !== '0) begin
      fail($sformatf("%s: STATUS %h, expected flags and DONE %b (and possibly %b), BUSY 0", where, value, must, may));
    end
    apb_read(CTRL_ADDRESS, value, 1'b0);
    if (value !== {31'h0, ctrl_value}) begin
      fail($sformatf("%s: CTRL %h, expected %h", where, value, ctrl_value));
    end
  endtask

  // ------------------------------------------------------------------
  // resets

  // rst_n falls at the given fraction of a clk period after a rising edge
  // and stays low for the given number of clk cycles. From the window edge
  // on the scoreboard expects nothing of the pages in flight. With
  // hold_traffic the source keeps a beat offered through the reset.
  task automatic pulse_clk_reset(input real phase, input int cycles, input bit hold_traffic);
    @(posedge clk);
    #(phase * period_ns);
    clk_reset_now(cycles, hold_traffic);
  endtask

  task automatic pulse_pclk_reset(input real phase, input int cycles);
    @(posedge pclk);
    #(phase * PCLK_PERIOD_NS);
    pclk_reset_now(cycles);
  endtask

  realtime first_clk_release;
  realtime first_pclk_release;

  initial begin
    first_clk_release = 0.0;
    first_pclk_release = 0.0;
  end

  task automatic initial_reset();
    fork
      begin
        repeat (CLK_RESET_CYCLES) @(posedge clk);
        #(0.3 * period_ns);
        rst_n = 1'b1;
        first_clk_release = $realtime;
      end
      begin
        repeat (PCLK_RESET_CYCLES) @(posedge pclk);
        #(0.4 * PCLK_PERIOD_NS);
        prst_n = 1'b1;
        first_pclk_release = $realtime;
      end
    join
    u_monitor.clk_enabled = 1'b1;
    u_monitor.pclk_enabled = 1'b1;
    u_sink.force_low = 1'b0;
    repeat (2) @(posedge pclk);
  endtask

  // ------------------------------------------------------------------
  // status reads while pages complete

  bit poll_enable;
  bit poll_running;
  int poll_reads;

  initial begin
    poll_enable = 1'b0;
    poll_running = 1'b0;
    poll_reads = 0;
  end

  function automatic int epoch_at(input realtime when);
    int epoch;
    epoch = 0;
    foreach (clk_reset_window_times[i]) begin
      if (clk_reset_window_times[i] <= when) begin
        epoch++;
      end
    end
    return epoch;
  endfunction

  function automatic int pages_at(input realtime when);
    int epoch;
    int pages;
    epoch = epoch_at(when);
    pages = 0;
    for (int i = 0; i < u_scoreboard.completion_time.size(); i++) begin
      if (u_scoreboard.completion_epoch[i] == epoch && u_scoreboard.completion_time[i] <= when) begin
        pages++;
      end
    end
    return pages;
  endfunction

  function automatic logic [31:0] word_at(input realtime when);
    int          epoch;
    logic [31:0] word;
    epoch = epoch_at(when);
    word = '0;
    for (int i = 0; i < u_scoreboard.completion_time.size(); i++) begin
      if (u_scoreboard.completion_epoch[i] == epoch && u_scoreboard.completion_time[i] <= when) begin
        word = u_scoreboard.completion_word[i];
      end
    end
    return word;
  endfunction

  function automatic logic [31:0] entries_at(input realtime when);
    int          epoch;
    logic [31:0] entries;
    epoch = epoch_at(when);
    entries = '0;
    for (int i = 0; i < u_scoreboard.completion_time.size(); i++) begin
      if (u_scoreboard.completion_epoch[i] == epoch && u_scoreboard.completion_time[i] <= when) begin
        entries = u_scoreboard.completion_entries[i];
      end
    end
    return entries;
  endfunction

  // ENTRIES once the given number of pages of an epoch have completed
  function automatic bit entries_of_pages(input int epoch, input logic [31:0] pages, output logic [31:0] entries);
    int seen;
    entries = '0;
    seen = 0;
    for (int i = 0; i < u_scoreboard.completion_time.size() && 32'(seen) != pages; i++) begin
      if (u_scoreboard.completion_epoch[i] == epoch) begin
        entries = u_scoreboard.completion_entries[i];
        seen++;
      end
    end
    return 32'(seen) == pages;
  endfunction

  // The oldest clk-domain state that a pclk read may still show. No status
  // transfer completes while either reset is low, and the first one after
  // a prst_n still carries the snapshot taken before it, so a reset
  // stretches the window.
  function automatic realtime oldest_view(input realtime when);
    realtime oldest;
    oldest = when - STATUS_MARGIN_NS;
    foreach (clk_reset_times[i]) begin
      realtime release_time;
      release_time = (i < clk_reset_release_times.size()) ? clk_reset_release_times[i] : when;
      if (clk_reset_times[i] <= when && when <= release_time + STATUS_MARGIN_NS
          && clk_reset_times[i] - STATUS_MARGIN_NS < oldest) begin
        oldest = clk_reset_times[i] - STATUS_MARGIN_NS;
      end
    end
    foreach (pclk_reset_times[i]) begin
      realtime release_time;
      release_time = (i < pclk_reset_release_times.size()) ? pclk_reset_release_times[i] : when;
      if (pclk_reset_times[i] <= when && when <= release_time + STATUS_MARGIN_NS
          && pclk_reset_times[i] - STATUS_MARGIN_NS < oldest) begin
        oldest = pclk_reset_times[i] - STATUS_MARGIN_NS;
      end
    end
    return oldest;
  endfunction

  // A page is in flight from its first beat to its completion, or to the
  // rst_n that drops it.
  function automatic bit busy_at(input realtime when);
    for (int i = 0; i < u_source.started_time.size(); i++) begin
      realtime finish;
      if (u_source.started_time[i] > when) begin
        continue;
      end
      finish = 1.0e12;
      for (int c = 0; c < u_scoreboard.completion_id.size(); c++) begin
        if (u_scoreboard.completion_id[c] == u_source.started_id[i]) begin
          finish = u_scoreboard.completion_time[c];
        end
      end
      foreach (clk_reset_window_times[r]) begin
        if (clk_reset_window_times[r] > u_source.started_time[i] && clk_reset_window_times[r] < finish) begin
          finish = clk_reset_window_times[r];
        end
      end
      if (when < finish) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit busy_legal(input logic value, input realtime oldest, input realtime when);
    if (busy_at(oldest) == value || busy_at(when) == value) begin
      return 1'b1;
    end
    foreach (u_source.started_time[i]) begin
      if (u_source.started_time[i] > oldest && u_source.started_time[i] <= when
          && busy_at(u_source.started_time[i]) == value) begin
        return 1'b1;
      end
    end
    foreach (u_scoreboard.completion_time[i]) begin
      if (u_scoreboard.completion_time[i] > oldest && u_scoreboard.completion_time[i] <= when
          && busy_at(u_scoreboard.completion_time[i]) == value) begin
        return 1'b1;
      end
    end
    foreach (clk_reset_window_times[i]) begin
      if (clk_reset_window_times[i] > oldest && clk_reset_window_times[i] <= when
          && busy_at(clk_reset_window_times[i]) == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // whether a read that completes at the given time can show the values
  // that the given rst_n started
  function automatic bit after_status_guard(input int reset_index, input realtime when);
    if (reset_index >= clk_reset_release_times.size()) begin
      return 1'b0;
    end
    return when >= clk_reset_release_times[reset_index] + STATUS_GUARD_CYCLES * period_ns
                    + STATUS_CAPTURE_PCLK_CYCLES * PCLK_PERIOD_NS;
  endfunction

  function automatic bit inside_status_guard(input realtime when);
    foreach (clk_reset_times[i]) begin
      if (clk_reset_times[i] <= when && !after_status_guard(i, when)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // after prst_n the mirrors read 0 until the next status transfer
  function automatic bit mirrors_may_be_zero(input realtime when);
    foreach (pclk_reset_times[i]) begin
      realtime release_time;
      release_time = (i < pclk_reset_release_times.size()) ? pclk_reset_release_times[i] : when;
      if (pclk_reset_times[i] <= when && when <= release_time + STATUS_MARGIN_NS) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_status_read(input logic [11:0] address, input logic [31:0] value,
                                            input realtime when);
    realtime oldest;
    bit      legal;

    oldest = oldest_view(when);
    if (address == PAGES_ADDRESS) begin
      legal = (value === pages_at(oldest)) || (value === 0 && mirrors_may_be_zero(when));
      for (int i = 0; i < u_scoreboard.completion_time.size(); i++) begin
        if (u_scoreboard.completion_time[i] > oldest && u_scoreboard.completion_time[i] <= when
            && value === pages_at(u_scoreboard.completion_time[i])) begin
          legal = 1'b1;
        end
      end
      foreach (clk_reset_window_times[i]) begin
        if (clk_reset_window_times[i] > oldest && clk_reset_window_times[i] <= when
            && after_status_guard(i, when) && value === pages_at(clk_reset_window_times[i])) begin
          legal = 1'b1;
        end
      end
      if (!legal && inside_status_guard(when)) begin
        fail($sformatf("PAGES read %0d at %0t, a value from after an rst_n before its first snapshot can be read",
                       value, when));
      end else if (!legal) begin
        fail($sformatf("PAGES read %0d at %0t, expected %0d then, or a value of the last %0.0f ns",
                       value, when, pages_at(when), when - oldest));
      end
    end else if (address == ENTRIES_ADDRESS) begin
      legal = (value === entries_at(oldest)) || (value === 0 && mirrors_may_be_zero(when));
      for (int i = 0; i < u_scoreboard.completion_time.size(); i++) begin
        if (u_scoreboard.completion_time[i] > oldest && u_scoreboard.completion_time[i] <= when
            && value === entries_at(u_scoreboard.completion_time[i])) begin
          legal = 1'b1;
        end
      end
      foreach (clk_reset_window_times[i]) begin
        if (clk_reset_window_times[i] > oldest && clk_reset_window_times[i] <= when
            && after_status_guard(i, when) && value === entries_at(clk_reset_window_times[i])) begin
          legal = 1'b1;
        end
      end
      if (!legal && inside_status_guard(when)) begin
        fail($sformatf("ENTRIES read %0d at %0t, a value from after an rst_n before its first snapshot can be read",
                       value, when));
      end else if (!legal) begin
        fail($sformatf("ENTRIES read %0d at %0t, expected %0d then, or a value of the last %0.0f ns",
                       value, when, entries_at(when), when - oldest));
      end
    end else if (address == LAST_PAGE_ADDRESS) begin
      legal = (value === word_at(oldest)) || (value === 0 && mirrors_may_be_zero(when));
      for (int i = 0; i < u_scoreboard.completion_time.size(); i++) begin
        if (u_scoreboard.completion_time[i] > oldest && u_scoreboard.completion_time[i] <= when
            && value === word_at(u_scoreboard.completion_time[i])) begin
          legal = 1'b1;
        end
      end
      foreach (clk_reset_window_times[i]) begin
        if (clk_reset_window_times[i] > oldest && clk_reset_window_times[i] <= when
            && after_status_guard(i, when) && value === 0) begin
          legal = 1'b1;
        end
      end
      if (!legal && inside_status_guard(when)) begin
        fail($sformatf("LAST_PAGE read %h at %0t, a value from after an rst_n before its first snapshot can be read",
                       value, when));
      end else if (!legal) begin
        fail($sformatf("LAST_PAGE read %h at %0t, expected %h then, or a value of the last %0.0f ns",
                       value, when, word_at(when), when - oldest));
      end
    end else if (address == STATUS_ADDRESS) begin
      logic [3:0] allowed;
      allowed = '0;
      for (int i = 0; i < u_scoreboard.completion_time.size(); i++) begin
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
          realtime start;
          realtime finish;
          // a read that completes at E1 to E3 of prst_n still shows the old flags
          last_clear(bit_index, when - RESET_FIRST_EDGE * PCLK_PERIOD_NS, start, finish);
          if (u_scoreboard.completion_flags[i][bit_index] && u_scoreboard.completion_time[i] <= when
              && u_scoreboard.completion_time[i] >= start - STATUS_MARGIN_NS) begin
            allowed[bit_index] = 1'b1;
          end
        end
      end
      if ((value[3:0] & ~allowed) !== 4'b0000 || value[15:4] !== '0 || value[31:17] !== '0) begin
        fail($sformatf("STATUS read %h at %0t, flags and DONE allowed %b", value, when, allowed));
      end
      if (!busy_legal(value[16], oldest, when) && !(value[16] === 1'b0 && mirrors_may_be_zero(when))) begin
        fail($sformatf("STATUS read %h at %0t: BUSY %b, but a page was %0sin flight throughout the last %0.0f ns",
                       value, when, value[16], value[16] ? "not " : "", when - oldest));
      end
    end
  endfunction

  // whether a reset can come between the snapshots of reads made from
  // start to finish
  function automatic bit reset_between(input realtime start, input realtime finish);
    foreach (clk_reset_times[i]) begin
      realtime release_time;
      release_time = (i < clk_reset_release_times.size()) ? clk_reset_release_times[i] : finish;
      if (clk_reset_times[i] <= finish && release_time + STATUS_GUARD_CYCLES * period_ns
          + STATUS_CAPTURE_PCLK_CYCLES * PCLK_PERIOD_NS + STATUS_MARGIN_NS >= start - STATUS_MARGIN_NS) begin
        return 1'b1;
      end
    end
    foreach (pclk_reset_times[i]) begin
      realtime release_time;
      release_time = (i < pclk_reset_release_times.size()) ? pclk_reset_release_times[i] : finish;
      if (pclk_reset_times[i] <= finish && release_time + STATUS_MARGIN_NS >= start - STATUS_MARGIN_NS) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  int pairs_matched;

  initial begin
    pairs_matched = 0;
  end

  // DONE read 1 by a STATUS read from status_start to status_end: PAGES read
  // after it, with no reset in between, counts the page that set DONE. That
  // page completed at the earliest a snapshot's time before the last clear
  // of DONE, so PAGES counts at least the pages up to the first completion
  // since then. A page of an earlier rst_n epoch may have set it, and then
  // nothing is checked.
  int done_pairs_checked;

  initial begin
    done_pairs_checked = 0;
  end

  function automatic void check_done_counted(input realtime status_start, input realtime status_end,
                                             input logic [31:0] pages, input realtime pages_end);
    realtime start;
    realtime finish;
    int      first;
    if (reset_between(status_start, pages_end)) begin
      return;
    end
    last_clear(3, status_end - RESET_FIRST_EDGE * PCLK_PERIOD_NS, start, finish);
    first = -1;
    for (int i = 0; i < u_scoreboard.completion_time.size() && first < 0; i++) begin
      if (u_scoreboard.completion_time[i] >= start - STATUS_MARGIN_NS
          && u_scoreboard.completion_time[i] <= status_end) begin
        first = i;
      end
    end
    if (first < 0 || u_scoreboard.completion_epoch[first] != epoch_at(pages_end)) begin
      return;
    end
    done_pairs_checked++;
    if (pages < 32'(pages_at(u_scoreboard.completion_time[first]))) begin
      fail($sformatf("DONE read 1 at %0t, but PAGES read after it at %0t is %0d, short of the %0d pages up to the one that set DONE",
                     status_end, pages_end, pages, pages_at(u_scoreboard.completion_time[first])));
    end
  endfunction

  bit      poll_done_read;
  realtime poll_done_start;
  realtime poll_done_end;

  initial begin
    poll_done_read = 1'b0;
  end

  // PAGES, ENTRIES, PAGES as firmware reads a matching pair. Equal PAGES
  // values tie ENTRIES to that PAGES value. A reset between the reads breaks
  // the rule (PAGES can read alike on both sides of it), so those are only
  // checked one read at a time.
  task automatic read_entries_pair();
    logic [31:0] pages;
    logic [31:0] entries;
    logic [31:0] pages_again;
    logic [31:0] expected;
    realtime     start;
    int          epoch;

    start = $realtime;
    apb_read(PAGES_ADDRESS, pages, 1'b0);
    check_status_read(PAGES_ADDRESS, pages, u_apb.last_end_time);
    if (poll_done_read) begin
      check_done_counted(poll_done_start, poll_done_end, pages, u_apb.last_end_time);
      poll_done_read = 1'b0;
    end
    apb_read(ENTRIES_ADDRESS, entries, 1'b0);
    check_status_read(ENTRIES_ADDRESS, entries, u_apb.last_end_time);
    apb_read(PAGES_ADDRESS, pages_again, 1'b0);
    check_status_read(PAGES_ADDRESS, pages_again, u_apb.last_end_time);

    if (pages === pages_again && !reset_between(start, u_apb.last_end_time)) begin
      epoch = epoch_at(u_apb.last_end_time);
      pairs_matched++;
      if (!entries_of_pages(epoch, pages, expected)) begin
        fail($sformatf("PAGES read %0d twice at %0t, but only %0d pages completed", pages, u_apb.last_end_time,
                       pages_at(u_apb.last_end_time)));
      end else if (entries !== expected) begin
        fail($sformatf("ENTRIES read %0d at %0t between two PAGES reads of %0d, expected %0d for those pages",
                       entries, u_apb.last_end_time, pages, expected));
      end
    end
  endtask

  task automatic poll_status();
    logic [31:0] value;
    int          which;
    which = 0;
    poll_running = 1'b1;
    while (poll_enable) begin
      logic [11:0] address;
      if (which == 4) begin
        read_entries_pair();
      end else begin
        address = (which == 0) ? PAGES_ADDRESS : (which == 1) ? ENTRIES_ADDRESS
                  : (which == 2) ? LAST_PAGE_ADDRESS : STATUS_ADDRESS;
        poll_done_start = $realtime;
        apb_read(address, value, 1'b0);
        check_status_read(address, value, u_apb.last_end_time);
        // a PAGES read follows each STATUS read that shows DONE
        poll_done_read = address == STATUS_ADDRESS && value[3] === 1'b1;
        poll_done_end = u_apb.last_end_time;
      end
      which = (which + 1) % 5;
      poll_reads++;
    end
    poll_running = 1'b0;
  endtask

  task automatic start_polling();
    poll_enable = 1'b1;
    poll_running = 1'b1;
    fork
      poll_status();
    join_none
  endtask

  task automatic stop_polling();
    poll_enable = 1'b0;
    while (poll_running) begin
      @(posedge pclk);
    end
  endtask

  // ------------------------------------------------------------------
  // run tasks

  task automatic report_page_cycles();
    if (u_scoreboard.page_intervals == 0) begin
      fail("no interval between two full pages was measured");
    end else begin
      $display("bench: %0d intervals between full pages measured", u_scoreboard.page_intervals);
      $display("FIGURE page_cycles %0d", u_scoreboard.max_page_cycles);
    end
  endtask

  task automatic send_settled(input int page);
    send_page(page);
    wait_drained();
    check_status_settled(page_label[page]);
  endtask

  // an output beat moves while the source offers an input beat
  task automatic wait_both_streams(output bit found);
    found = 1'b0;
    for (int cycle = 0; cycle < 20000 && !found; cycle++) begin
      @(posedge clk);
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
        found = 1'b1;
      end
    end
  endtask

  task automatic wait_input_beats(input int beats);
    longint target;
    target = u_source.beats_accepted + longint'(beats);
    while (u_source.beats_accepted < target) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_output_pending(input int beats);
    while (u_scoreboard.pending_beats() > beats) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_completions(input int pages);
    int target;
    target = u_scoreboard.pages_total + pages;
    while (u_scoreboard.pages_total < target) begin
      @(posedge clk);
    end
  endtask

  function automatic int index_beats(input int page);
    int beats;
    beats = 0;
    for (int i = 0; i < page_output_beats[page]; i++) begin
      beats += output_user[page_output_first[page] + i];
    end
    return beats;
  endfunction

  // the short page of the given order with the most output beats
  function automatic int busiest_short_page(input int order, input int max_count);
    int best;
    best = -1;
    for (int page = 0; page < page_order.size(); page++) begin
      if (page_order[page] == order && page_count[page] <= max_count
          && (best < 0 || page_output_beats[page] > page_output_beats[best])) begin
        best = page;
      end
    end
    if (best < 0) begin
      fail("no short page for the output back-pressure case");
      $finish;
    end
    return best;
  endfunction

  // ------------------------------------------------------------------
  // runs

  string pattern_files [7] = '{"sorted.txt", "reverse.txt", "constant.txt", "periodic.txt", "distinct.txt",
                               "signed_order.txt", "one_bank.txt"};

  string random_file = "random.txt";

  // ten full pages back to back at full rate
  task automatic run_workload();
    int first;
    int count;
    run_limit_ns = 200000.0;
    load_cases("workload.txt", first, count);
    set_traffic(0, 100);
    send_pages(first, count);
    wait_drained();
    check_status_settled("workload");
    report_page_cycles();
  endtask

  // sorted, reverse, constant, periodic, distinct and worst-case scatter full pages
  task automatic run_patterns();
    int first;
    int count;
    int total;
    run_limit_ns = 300000.0;
    total = 0;
    foreach (pattern_files[i]) begin
      load_cases(pattern_files[i], first, count);
      total += count;
    end
    set_traffic(0, 100);
    send_pages(0, total);
    wait_drained();
    check_status_settled("patterns");
    report_page_cycles();
  endtask

  // short, odd and full lengths, and an index page ending in each byte lane
  task automatic run_edges();
    int edge_first;
    int edge_count;
    int lane_first;
    int lane_count;
    run_limit_ns = 200000.0;
    load_cases("edge_lengths.txt", edge_first, edge_count);
    load_cases("index_lanes.txt", lane_first, lane_count);
    set_traffic(0, 100);

    // back to back
    send_pages(edge_first, edge_count + lane_count);
    wait_drained();
    check_status_settled("edge lengths and index lanes back to back");

    // one at a time, with LAST_PAGE after each
    for (int page = edge_first; page < edge_first + edge_count; page++) begin
      if (page_count[page] < 1000) begin
        send_settled(page);
      end
    end
    for (int page = lane_first; page < lane_first + lane_count; page++) begin
      send_settled(page);
    end

    // every order of the values inside a run, in both orders
    send_run_orders(1'b0);
    send_run_orders(1'b1);
    wait_drained();
    check_status_settled("eight-value pages in every run order");
  endtask

  // Value of a given rank among eight. Ranks 0 to 3 are negative in signed
  // order, and the low bits differ between ranks too.
  function automatic logic [63:0] ranked_value(input int rank, input bit order_signed);
    logic [5:0] top;
    top = order_signed ? ((rank < 4) ? 6'(60 + rank) : 6'(rank - 4)) : 6'(rank);
    return {top, 58'(64'h9e37_79b9_7f4a_7c15 * (rank + 1))};
  endfunction

  // At RUN_LENGTH 4, pages of eight values take a single merge pass, so the
  // merge sees each run of four as the run sorter leaves it. One run holds the ranks 0, 1, 6
  // and 7 and the other the ranks 2 to 5, each in all 24 orders, so every
  // compare of the sorter decides the order of some run.
  task automatic send_run_orders(input bit order_signed);
    int orders [$][4];
    int outer [4] = '{0, 1, 6, 7};
    int inner [4] = '{2, 3, 4, 5};

    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        for (int c = 0; c < 4; c++) begin
          if (a != b && a != c && b != c) begin
            int order [4];
            order = '{a, b, c, 6 - a - b - c};
            orders.push_back(order);
          end
        end
      end
    end

    for (int split = 0; split < 2; split++) begin
      foreach (orders[first]) begin
        foreach (orders[second]) begin
          logic [63:0] values [$];
          for (int i = 0; i < 4; i++) begin
            values.push_back(ranked_value((split == 0) ? outer[orders[first][i]] : inner[orders[first][i]], order_signed));
          end
          for (int i = 0; i < 4; i++) begin
            values.push_back(ranked_value((split == 0) ? inner[orders[second][i]] : outer[orders[second][i]],
                                          order_signed));
          end
          send_values(values, order_signed, $sformatf("run orders %0d and %0d, split %0d, order %0d",
                                                       first, second, split, order_signed));
        end
      end
    end
  endtask

  // empty, overlong and bad tkeep pages, flags and their clearing
  task automatic run_errors();
    int first;
    int count;
    int total;
    run_limit_ns = 300000.0;
    total = 0;
    load_cases("empty.txt", first, count);
    total += count;
    load_cases("overlong.txt", first, count);
    total += count;
    load_cases("bad_tkeep.txt", first, count);
    total += count;
    set_traffic(0, 100);

    // back to back, then clear every flag
    send_pages(0, total);
    wait_drained();
    check_status_settled("error pages back to back");
    clear_flags(3'b111);
    check_status_settled("after clearing the flags");

    // each page alone: its own flags, then cleared one at a time
    for (int page = 0; page < total; page++) begin
      begin
        send_settled(page);
        for (int bit_index = 0; bit_index < 3; bit_index++) begin
          if (page_flags[page][bit_index]) begin
            clear_flags(3'b001 << bit_index);
            check_status_settled($sformatf("%s, flag %0d cleared", page_label[page], bit_index));
          end
        end
      end
    end
  endtask

  // extreme keys in both orders, order changes between pages
  task automatic run_order();
    int first;
    int count;
    int total;
    run_limit_ns = 300000.0;
    total = 0;
    load_cases("extreme_keys.txt", first, count);
    total += count;
    load_cases("order_change.txt", first, count);
    total += count;
    set_traffic(0, 100);
    send_pages(0, total);
    wait_drained();
    check_status_settled("order changes");

    // short pages with a CTRL write right before each first beat
    for (int page = 0; page < total; page++) begin
      if (page_count[page] < 200) begin
        send_page(page);
      end
    end
    for (int page = total - 1; page >= 0; page--) begin
      if (page_count[page] < 200) begin
        send_page(page);
      end
    end
    wait_drained();
    check_status_settled("short pages in alternating order");
    ctrl_write_at_first_beat();
  endtask

  // time at which the first beat of a page was accepted
  function automatic realtime first_beat_time(input int id);
    foreach (u_source.started_id[i]) begin
      if (u_source.started_id[i] == id) begin
        return u_source.started_time[i];
      end
    end
    return -1.0;
  endfunction

  // A CTRL write that changes SIGNED while a page's first beat is offered.
  // The page takes the old order when its first beat was accepted before
  // the write's access began, the new one when the write had completed, and
  // either while the write was pending, but one order for the whole page.
  task automatic ctrl_write_at_first_beat();
    logic [63:0] values [$];
    int          early_count;
    int          pending_count;
    int          late_count;

    for (int rank = 0; rank < 8; rank++) begin
      values.push_back(ranked_value((rank * 5 + 3) % 8, 1'b1));
    end
    early_count = 0;
    pending_count = 0;
    late_count = 0;

    for (int step = 0; step < 96; step += 2) begin
      logic    old_order;
      int      id;
      realtime accepted;
      realtime decoded;
      int      taken;

      wait_drained();
      old_order = ctrl_value;
      id = pages_sent;
      fork
        write_ctrl(!old_order);
        begin
          repeat (step) @(posedge clk);
          queue_values(values, old_order, $sformatf("CTRL write %0d clk cycles before a first beat", step), 1'b1);
        end
      join
      wait_drained();

      accepted = first_beat_time(id);
      decoded = u_apb.last_start_time + PCLK_PERIOD_NS;
      taken = u_scoreboard.order_taken.exists(id) ? u_scoreboard.order_taken[id] : -1;
      if (accepted < 0.0 || taken < 0) begin
        fail($sformatf("CTRL write %0d clk cycles before a first beat: the page was not seen", step));
      end else if (accepted <= decoded) begin
        early_count++;
        if (taken == 1) begin
          fail($sformatf("page accepted at %0t took the new order of a CTRL write decoded at %0t", accepted, decoded));
        end
      end else if (accepted > u_apb.last_end_time) begin
        late_count++;
        if (taken == 0) begin
          fail($sformatf("page accepted at %0t kept the old order of a CTRL write completed at %0t",
                         accepted, u_apb.last_end_time));
        end
      end else begin
        pending_count++;
      end
    end
    note($sformatf("CTRL write sweep: %0d first beats before the write, %0d while pending, %0d after",
                   early_count, pending_count, late_count));
    if (early_count == 0 || pending_count == 0 || late_count == 0) begin
      fail($sformatf("the CTRL write sweep put %0d first beats before, %0d during and %0d after the write",
                     early_count, pending_count, late_count));
    end
    check_status_settled("CTRL writes around first beats");
  endtask

  // full page then short page under back-pressure, random gaps
  task automatic run_backpressure();
    int first;
    int count;
    int lane_first;
    int lane_count;
    run_limit_ns = 400000.0;
    load_cases("full_then_short.txt", first, count);
    load_cases("index_lanes.txt", lane_first, lane_count);
    set_traffic(30, 40);
    send_pages(first, count);
    wait_drained();
    check_status_settled("full then short pages under back-pressure");
    set_traffic(60, 15);
    send_pages(lane_first, lane_count);
    wait_drained();
    check_status_settled("short pages under heavy back-pressure");
    load_behind_waiting_page();
  endtask

  // A page that waits for its last pass holds only the buffer it reads, so
  // the next page loads into the other one. The index page of the first page
  // is held at the pins while the second runs its passes, or waits for its
  // only pass, and the third must load within LOAD_BEHIND_CYCLES.
  localparam int LOAD_BEHIND_CYCLES = 2000;

  task automatic load_behind_waiting_page();
    int held_page;
    int waiting_page;
    int loading_page;
    int one_pass_counts [3] = '{0, 1, 8};
    held_page = busiest_short_page(0, 200);
    waiting_page = find_page(0, 9, 200, -1);
    loading_page = find_page(0, 1, 200, -1);
    if (index_beats(held_page) < 3) begin
      fail("no short page with three index beats or more");
      return;
    end
    set_traffic(0, 100);
    load_behind(held_page, waiting_page, 0, loading_page);

    // one-pass pages: empty, one value, and the largest at RUN_LENGTH 4
    foreach (one_pass_counts[i]) begin
      load_behind(held_page, -1, one_pass_counts[i], loading_page);
    end
  endtask

  // Without a waiting page from the library, the second page is made of the
  // given number of distinct values.
  task automatic load_behind(input int held_page, input int waiting_page, input int waiting_count,
                             input int loading_page);
    string label;
    int    pages_before;
    int    cycles;

    pages_before = u_scoreboard.pages_total;
    send_page(held_page);
    wait_output_pending(index_beats(held_page) - 1);
    u_sink.force_low = 1'b1;
    if (waiting_page >= 0) begin
      label = page_label[waiting_page];
      queue_page(waiting_page);
    end else begin
      logic [63:0] values [$];
      for (int rank = 0; rank < waiting_count; rank++) begin
        values.push_back(ranked_value(rank, 1'b0));
      end
      label = $sformatf("one-pass page of %0d value%s", waiting_count,
                        (waiting_count == 1) ? string'("") : string'("s"));
      queue_values(values, 1'b0, label, 1'b0);
    end
    queue_page(loading_page);

    cycles = 0;
    while (!u_source.idle() && cycles < LOAD_BEHIND_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    if (!u_source.idle()) begin
      fail($sformatf("%s not taken in %0d clk cycles while %s waited for its last pass",
                     page_label[loading_page], LOAD_BEHIND_CYCLES, label));
    end else if (u_scoreboard.pages_total != pages_before) begin
      fail($sformatf("%s completed before %s was taken", page_label[held_page], page_label[loading_page]));
    end else begin
      note($sformatf("%s taken within %0d clk cycles behind %s", page_label[loading_page], cycles, label));
    end

    u_sink.force_low = 1'b0;
    wait_drained();
    if (u_scoreboard.pages_total != pages_before + 3) begin
      fail($sformatf("%0d pages completed of the three around %s", u_scoreboard.pages_total - pages_before, label));
    end
    check_status_settled($sformatf("a page loaded behind %s", label));
  endtask

  // random pages with random gaps and back-pressure
  task automatic run_random();
    int first;
    int count;
    int unsigned state;
    run_limit_ns = 400000.0;
    load_cases(random_file, first, count);
    state = 32'h7700_0000 + seed;

    // traffic drawn for each page, sometimes drained in between
    for (int page = first; page < first + count; page++) begin
      set_traffic(random_below(state, 4) * 20, 100 - random_below(state, 4) * 25);
      send_page(page);
      if (random_below(state, 4) == 0) begin
        wait_drained();
      end
    end
    wait_drained();
    check_status_settled("random pages, traffic drawn for each page");

    // back to back, in a shuffled order, under gaps and back-pressure
    set_traffic(40, 35);
    for (int i = 0; i < count; i++) begin
      send_page(first + int'(random_below(state, count)));
    end
    wait_drained();
    check_status_settled("random pages, shuffled");
  endtask


  // ------------------------------------------------------------------
  // reset runs

  real reset_phases [5] = '{0.1, 0.3, 0.5, 0.7, 0.9};

  // rst_n low now for the given clk cycles, see pulse_clk_reset
  task automatic clk_reset_now(input int cycles, input bit hold_traffic);
    realtime fall;
    note($sformatf("rst_n low for %0d cycles", cycles));
    rst_n = 1'b0;
    fall = $realtime;
    clk_reset_times.push_back(fall);
    repeat (RESET_FIRST_EDGE) @(posedge clk);
    #(0.01);
    u_source.flush(hold_traffic);
    u_scoreboard.clk_domain_reset();
    clk_reset_window_times.push_back($realtime);
    #(fall + cycles * period_ns - $realtime);
    rst_n = 1'b1;
    clk_reset_release_times.push_back($realtime);
    u_source.flush(1'b0);
  endtask

  task automatic pclk_reset_now(input int cycles);
    realtime fall;
    int      clear_index;
    note($sformatf("prst_n low for %0d cycles", cycles));
    prst_n = 1'b0;
    fall = $realtime;
    last_pclk_reset_time = fall;
    pclk_reset_times.push_back(fall);
    ctrl_value = 1'b0;
    clear_index = clear_starts.size();
    clear_starts.push_back(fall);
    clear_ends.push_back(-1.0);
    clear_masks.push_back(4'b1111);
    #(fall + cycles * PCLK_PERIOD_NS - $realtime);
    prst_n = 1'b1;
    pclk_reset_release_times.push_back($realtime);
    clear_ends[clear_index] = $realtime;
  endtask

  longint pclk_edges;

  initial begin
    pclk_edges = 0;
  end

  always @(posedge pclk) begin
    pclk_edges++;
  end

  // first transfers after a release, called at the release itself
  task automatic check_first_beat(input string where);
    longint accepted_before;
    int     edges;
    accepted_before = u_source.beats_accepted;
    edges = 0;
    while (u_source.beats_accepted == accepted_before) begin
      @(posedge clk);
      #(0.01);
      edges++;
      if (edges > FIRST_BEAT_EDGES + 1) begin
        fail($sformatf("%s: first input beat after rst_n not accepted by R%0d", where, FIRST_BEAT_EDGES + 1));
        return;
      end
    end
  endtask

  logic [31:0] first_access_value;
  realtime     first_access_end;

  task automatic check_first_access(input logic [11:0] address, input string where);
    longint      start_edges;
    logic [31:0] value;
    logic        error;
    int          waits;
    bit          held;
    start_edges = pclk_edges;
    u_apb.access(1'b0, address, 32'h0, value, error, waits, held);
    if (pclk_edges - start_edges > 64'(FIRST_ACCESS_EDGES + 1)) begin
      fail($sformatf("%s: first APB access after prst_n completed at R%0d", where, pclk_edges - start_edges));
    end
    if (error !== 1'b0) begin
      fail($sformatf("%s: first APB access after prst_n answered with pslverr", where));
    end
    if (address == VERSION_ADDRESS && value !== VERSION_VALUE) begin
      fail($sformatf("%s: VERSION reads %h after prst_n", where, value));
    end
    check_status_read(address, value, u_apb.last_end_time);
    first_access_value = value;
    first_access_end = u_apb.last_end_time;
  endtask

  // pages after prst_n take CTRL = 0 once it has been low long enough
  task automatic wait_ctrl_reset_applied();
    realtime ready_time;
    ready_time = last_pclk_reset_time + CTRL_RESET_PCLK_CYCLES * PCLK_PERIOD_NS;
    if ($realtime < ready_time) begin
      #(ready_time - $realtime);
    end
  endtask

  // pages used by the reset runs
  int small_page;
  int medium_page;
  int full_page;
  int flagged_page;
  int flagged_other_page;
  int signed_small_page;
  int signed_medium_page;
  int signed_full_page;
  int order_free_page;

  // a page whose values all have one sign bit sorts alike in both orders
  function automatic bit order_free(input int page);
    bit seen_clear;
    bit seen_set;
    seen_clear = 1'b0;
    seen_set = 1'b0;
    for (int i = 0; i < page_input_beats[page]; i++) begin
      int beat;
      beat = page_input_first[page] + i;
      seen_clear |= !input_data[beat][63] || !input_data[beat][127];
      seen_set |= input_data[beat][63] || input_data[beat][127];
    end
    return !(seen_clear && seen_set);
  endfunction

  task automatic load_reset_pages();
    int first;
    int count;
    load_cases("index_lanes.txt", first, count);
    load_cases("bad_tkeep.txt", first, count);
    load_cases("extreme_keys.txt", first, count);
    load_cases("order_change.txt", first, count);
    small_page = find_page(0, 5, 20, 0);
    medium_page = find_page(0, 40, 200, 0);
    full_page = find_page(0, 1024, 1024, 0);
    flagged_page = find_page(0, 20, 100, 1);
    flagged_other_page = find_page(0, 1, 19, 1);
    signed_small_page = find_page(1, 5, 20, 0);
    signed_medium_page = find_page(1, 40, 200, 0);
    signed_full_page = find_page(1, 1024, 1024, 0);
    order_free_page = -1;
    for (int page = 0; page < page_order.size() && order_free_page < 0; page++) begin
      if (page_count[page] >= 2 && page_count[page] <= 64 && page_dict[page] >= 2 && order_free(page)) begin
        order_free_page = page;
      end
    end
    if (order_free_page < 0) begin
      fail("no short page whose values all have one sign");
      $finish;
    end
  endtask

  function automatic int short_page_of_order(input logic order);
    return order ? signed_small_page : small_page;
  endfunction

  // rst_n alone
  task automatic run_reset_clk();
    bit found;
    int busy_page;
    run_limit_ns = 600000.0;
    load_reset_pages();
    set_traffic(0, 100);

    // a sticky flag that every rst_n must leave set
    send_settled(flagged_page);

    // both streams moving, at five points of the clk period
    foreach (reset_phases[i]) begin
      send_page(medium_page);
      send_page(full_page);
      wait_both_streams(found);
      if (!found) begin
        fail("no cycle in which both streams moved");
      end
      pulse_clk_reset(reset_phases[i], CLK_RESET_CYCLES, 1'b1);
      queue_page(small_page);
      check_first_beat("rst_n with both streams moving");
      wait_drained();
      check_status_settled($sformatf("rst_n with both streams moving at phase %0.1f", reset_phases[i]));
    end

    // input only, and a long reset
    for (int i = 0; i < 2; i++) begin
      send_page(full_page);
      wait_input_beats(100 + 200 * i);
      pulse_clk_reset(0.2 + 0.6 * i, (i == 0) ? CLK_RESET_CYCLES : 300, 1'b1);
      queue_page(medium_page);
      check_first_beat("rst_n during a load");
      wait_drained();
      check_status_settled($sformatf("rst_n during a load, %0d cycles", (i == 0) ? CLK_RESET_CYCLES : 300));
    end

    // output held back through the reset, in the dictionary and in the index page
    busy_page = busiest_short_page(0, 200);
    for (int phase = 0; phase < 2; phase++) begin
      for (int variant = 0; variant < 2; variant++) begin
        send_page(busy_page);
        if (phase == 0) begin
          wait_output_pending(page_output_beats[busy_page] - 2);
        end else begin
          wait_output_pending(index_beats(busy_page) - 1);
        end
        u_sink.force_low = 1'b1;
        repeat (10) @(posedge clk);
        pulse_clk_reset(0.6, CLK_RESET_CYCLES, 1'b0);
        if (variant == 0) begin
          // nothing may come out after the reset
          repeat (20) @(posedge clk);
          u_sink.force_low = 1'b0;
          repeat (200) @(posedge clk);
          send_page(busy_page);
        end else begin
          // a new page at once, its output held a while
          queue_page(busy_page);
          check_first_beat("rst_n with the output held");
          repeat (60) @(posedge clk);
          u_sink.force_low = 1'b0;
        end
        wait_drained();
        check_status_settled($sformatf("rst_n with the output held in the %s page",
                                       (phase == 0) ? "dictionary" : "index"));
      end
    end

    // rst_n at points around the end of a last pass, with the output held
    // and then back-pressured, and a page at once after the reset
    for (int step = 0; step < 12; step++) begin
      send_page(busy_page);
      u_sink.force_low = 1'b1;
      wait_source_idle();
      repeat (40) @(posedge clk);
      set_traffic(0, 30);
      repeat (5 * step) @(posedge clk);
      pulse_clk_reset(0.1 + 0.07 * step, CLK_RESET_CYCLES, 1'b0);
      set_traffic(0, 100);
      queue_page((step % 2 == 0) ? small_page : medium_page);
      wait_drained();
    end
    check_status_settled("rst_n around the end of a last pass");

    // rst_n at each point of the status transfers after a page completes
    start_polling();
    for (int step = 0; step < 32; step++) begin
      queue_page((step % 2 == 0) ? flagged_page : flagged_other_page);
      wait_completions(1);
      repeat (3 * step) @(posedge clk);
      pulse_clk_reset(0.1 + 0.27 * (step % 3), CLK_RESET_CYCLES, 1'b0);
      if (step % 8 == 7) begin
        check_status_settled($sformatf("rst_n %0d cycles after a page completed", 3 * step));
      end
    end

    // rst_n during a CTRL write; the write completes and applies to the next page
    for (int step = 0; step < 20; step++) begin
      logic next_order;
      next_order = !ctrl_value;
      fork
        write_ctrl(next_order);
        begin
          #(step * 2.9);
          pulse_clk_reset(0.5, CLK_RESET_CYCLES, 1'b0);
        end
      join
      queue_page(short_page_of_order(next_order));
      wait_drained();
      if (step % 5 == 4) begin
        check_status_settled($sformatf("rst_n %0.1f ns into a CTRL write", step * 2.9));
      end
    end
    stop_polling();
    wait_drained();
    check_status_settled("rst_n during CTRL writes");

    // A page in flight at each rst_n, and a read in the first pclk cycle
    // after the release, ENTRIES and PAGES in turn, then a matching pair
    for (int step = 0; step < 16; step++) begin
      queue_page((step % 2 == 0) ? flagged_page : flagged_other_page);
      queue_page(medium_page);
      wait_completions(1);
      repeat (11 * step) @(posedge clk);
      pulse_clk_reset(0.1 + 0.27 * (step % 3), CLK_RESET_CYCLES, 1'b0);
      check_first_access((step % 2 == 0) ? ENTRIES_ADDRESS : PAGES_ADDRESS,
                         $sformatf("rst_n %0d cycles after a page completed", 11 * step));
      read_entries_pair();
      wait_drained();
      if (step % 4 == 3) begin
        check_status_settled($sformatf("rst_n %0d cycles after a page completed, page in flight", 11 * step));
      end
    end
    check_status_settled("end of the rst_n run");
  endtask

  // prst_n alone
  task automatic run_reset_pclk();
    run_limit_ns = 600000.0;
    load_reset_pages();
    set_traffic(0, 100);
    send_settled(flagged_page);

    // status reads pending at five points of the pclk period, a signed page loading
    start_polling();
    foreach (reset_phases[i]) begin
      send_page(signed_full_page);
      wait_input_beats(100 + 60 * i);
      pulse_pclk_reset(reset_phases[i], PCLK_RESET_CYCLES);

      // the page in flight keeps its order, the next one takes CTRL = 0
      wait_source_idle();
      wait_ctrl_reset_applied();
      queue_page(small_page);
      wait_drained();
      check_status_settled($sformatf("prst_n at phase %0.1f with a signed page in flight", reset_phases[i]));
    end
    stop_polling();

    // prst_n at each point of the status transfers after a page completes,
    // each followed by a read in the first cycle after the release
    for (int step = 0; step < 32; step++) begin
      queue_page((step % 2 == 0) ? flagged_page : flagged_other_page);
      wait_completions(1);
      #(step * 3.1);
      pulse_pclk_reset(0.5, PCLK_RESET_CYCLES);
      check_first_access((step % 3 == 0) ? PAGES_ADDRESS : (step % 3 == 1) ? LAST_PAGE_ADDRESS : STATUS_ADDRESS,
                         $sformatf("prst_n %0.1f ns after a page completed", step * 3.1));
      if (step % 8 == 7) begin
        check_status_settled($sformatf("prst_n %0.1f ns after a page completed", step * 3.1));
      end
    end

    // the same for ENTRIES, each followed by a matching pair
    for (int step = 0; step < 16; step++) begin
      queue_page((step % 2 == 0) ? flagged_other_page : medium_page);
      wait_completions(1);
      #(step * 6.2);
      pulse_pclk_reset(0.5, PCLK_RESET_CYCLES);
      check_first_access(ENTRIES_ADDRESS, $sformatf("prst_n %0.1f ns after a page completed", step * 6.2));
      read_entries_pair();
    end
    check_status_settled("ENTRIES read first after prst_n");

    // prst_n during a CTRL write: a write pending at E4 completes after the
    // release and keeps its value, one completed before it is reset
    for (int step = 0; step < 16; step++) begin
      logic [31:0] ignored;
      logic        error;
      int          waits;
      bit          held;
      realtime     release_time;
      fork
        u_apb.access(1'b1, CTRL_ADDRESS, 32'h1, ignored, error, waits, held);
        begin
          #(step * 3.7);
          pulse_pclk_reset(0.3, PCLK_RESET_CYCLES);
          release_time = $realtime;
        end
      join
      ctrl_value = (u_apb.last_end_time > release_time) ? 1'b1 : 1'b0;
      if (error !== 1'b0) begin
        fail("CTRL write around prst_n answered with pslverr");
      end
      wait_ctrl_reset_applied();
      queue_page(short_page_of_order(ctrl_value));
      wait_drained();
      check_status_settled($sformatf("prst_n %0.1f ns into a CTRL write", step * 3.7));
    end

    pages_during_long_prst_n(30);
    pages_during_long_prst_n(60);

    // a long prst_n with pages moving
    start_polling();
    send_page(medium_page);
    send_page(full_page);
    wait_input_beats(100);
    pulse_pclk_reset(0.5, 40);
    wait_drained();
    stop_polling();
    check_status_settled("end of the prst_n run");
  endtask

  // Short and empty pages complete one after the other while a long prst_n
  // holds off the status transfers, so the first snapshot after the release
  // takes several pages at once.
  task automatic pages_during_long_prst_n(input int cycles);
    logic [63:0] no_values [$];
    realtime     fall;
    int          held_pages;
    int          first_completion;

    if (ctrl_value) begin
      write_ctrl(1'b0);
    end
    wait_drained();
    first_completion = u_scoreboard.completion_time.size();
    for (int i = 0; i < 12; i++) begin
      case (i % 4)
        0: queue_values(no_values, 1'b0, "empty page during a long prst_n", 1'b0);
        1: queue_page(small_page);
        2: queue_page(flagged_other_page);
        default: queue_page(order_free_page);
      endcase
    end
    wait_completions(1);
    pulse_pclk_reset(0.5, cycles);
    fall = pclk_reset_times[pclk_reset_times.size() - 1];
    check_first_access(ENTRIES_ADDRESS, $sformatf("prst_n of %0d cycles with pages completing", cycles));
    read_entries_pair();
    wait_drained();

    // pages completed from E4 to the release, with no status transfer
    held_pages = 0;
    for (int i = first_completion; i < u_scoreboard.completion_time.size(); i++) begin
      if (u_scoreboard.completion_time[i] > fall + RESET_FIRST_EDGE * PCLK_PERIOD_NS
          && u_scoreboard.completion_time[i] < fall + cycles * PCLK_PERIOD_NS) begin
        held_pages++;
      end
    end
    note($sformatf("%0d pages completed inside a prst_n of %0d cycles", held_pages, cycles));
    if (held_pages < 3) begin
      fail($sformatf("only %0d pages completed inside a prst_n of %0d cycles", held_pages, cycles));
    end
    check_status_settled($sformatf("pages completed during a prst_n of %0d cycles", cycles));
  endtask

  // both resets, together and overlapping
  task automatic run_reset_both();
    bit found;
    run_limit_ns = 600000.0;
    load_reset_pages();
    set_traffic(0, 100);
    send_settled(flagged_page);

    // together at their minimum lengths with both streams moving; status
    // reads pending in the first three, first accesses after the release in
    // the last two
    foreach (reset_phases[i]) begin
      if (i < 3) begin
        start_polling();
      end
      write_ctrl(1'b1);
      send_page(signed_medium_page);
      send_page(signed_full_page);
      wait_both_streams(found);
      if (!found) begin
        fail("no cycle in which both streams moved");
      end
      @(posedge clk);
      #(reset_phases[i] * period_ns);
      fork
        begin
          clk_reset_now(CLK_RESET_CYCLES, 1'b1);
          queue_page(order_free_page);
          check_first_beat("both resets together");
        end
        begin
          pclk_reset_now(PCLK_RESET_CYCLES);
          if (i >= 3) begin
            check_first_access(VERSION_ADDRESS, "both resets together");
          end
        end
      join
      stop_polling();
      wait_drained();
      check_status_settled($sformatf("both resets together at phase %0.1f", reset_phases[i]));
    end

    // overlapping in either order, and long ones
    for (int i = 0; i < 4; i++) begin
      send_page(medium_page);
      send_page(full_page);
      wait_input_beats(50);
      @(posedge pclk);
      #(0.35 * PCLK_PERIOD_NS);
      fork
        begin
          #((i == 0) ? 13.0 : 0.0);
          clk_reset_now((i == 3) ? 200 : CLK_RESET_CYCLES, 1'b1);
          queue_page(order_free_page);
          check_first_beat("overlapping resets");
        end
        begin
          #((i == 1) ? 3.3 : (i == 2) ? 9.1 : 0.0);
          pclk_reset_now((i == 3) ? 30 : PCLK_RESET_CYCLES);
          check_first_access(STATUS_ADDRESS, "overlapping resets");
        end
      join
      wait_drained();
      check_status_settled($sformatf("overlapping resets, case %0d", i));
    end
    send_settled(medium_page);
  endtask

  // ------------------------------------------------------------------
  // random start

  // Resets applied at time zero, each held for its minimum number of edges
  // and released at the given fraction of a period after the last one.
  task automatic power_up_clk_reset(input real phase);
    clk_reset_times.push_back(0.0);
    repeat (RESET_FIRST_EDGE) @(posedge clk);
    #(0.01);
    u_scoreboard.clk_domain_reset();
    clk_reset_window_times.push_back($realtime);
    repeat (CLK_RESET_CYCLES - RESET_FIRST_EDGE) @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b1;
    clk_reset_release_times.push_back($realtime);
  endtask

  task automatic power_up_pclk_reset(input real phase);
    int clear_index;
    pclk_reset_times.push_back(0.0);
    last_pclk_reset_time = 0.0;
    ctrl_value = 1'b0;
    clear_index = clear_starts.size();
    clear_starts.push_back(0.0);
    clear_ends.push_back(-1.0);
    clear_masks.push_back(4'b1111);
    repeat (PCLK_RESET_CYCLES) @(posedge pclk);
    #(phase * PCLK_PERIOD_NS);
    prst_n = 1'b1;
    pclk_reset_release_times.push_back($realtime);
    clear_ends[clear_index] = $realtime;
  endtask

  // A start from unknown values, as a four-state simulator gives without a
  // drawn start, shows as unknown outputs before the first clock edge.
  bit unknown_start;

  initial begin
    #(0.5);
    unknown_start = $isunknown({s_axis_tready, m_axis_tvalid, apb_pready});
  end

  // The first page after rst_n, offered from its release. Its order is
  // free, because CTRL may still hold its start value. From an unknown start
  // that value is unknown, so the page is an empty one, whose output has no
  // order.
  task automatic first_page_after_clk_reset(input string where);
    logic [63:0] no_values [$];
    u_monitor.clk_enabled = 1'b1;
    u_sink.force_low = 1'b0;
    if (unknown_start) begin
      queue_values(no_values, 1'b0, "empty page after a reset from an unknown start", 1'b1);
    end else begin
      queue_page(order_free_page);
    end
    check_first_beat(where);
    wait_drained();
  endtask

  // Every flop and SRAM word starts from a value that the simulator draws
  // from its seed. Each reset is applied at its minimum length, first alone
  // (+start=clk or +start=pclk) or both together (+start=both), then both
  // together with pages moving, and the first page after each is checked.
  task automatic run_random_start();
    string start;
    real   phase;
    bit    found;
    run_limit_ns = 300000.0;
    if (!$value$plusargs("start=%s", start)) begin
      start = "both";
    end
    phase = reset_phases[seed % 5];
    load_reset_pages();
    set_traffic(0, 100);
    u_sink.force_low = 1'b1;

    case (start)
      "both": begin
        u_monitor.clk_enabled = 1'b1;
        u_monitor.pclk_enabled = 1'b1;
        fork
          begin
            power_up_clk_reset(phase);
            first_page_after_clk_reset("both resets from the random start");
          end
          power_up_pclk_reset(1.0 - phase);
        join
        check_status_settled("both resets from the random start");
      end
      "clk": begin
        // the pclk domain keeps its random state until prst_n
        u_monitor.clk_enabled = 1'b1;
        power_up_clk_reset(phase);
        first_page_after_clk_reset("rst_n alone from the random start");
        fork
          pulse_pclk_reset(1.0 - phase, PCLK_RESET_CYCLES);
          begin
            wait (prst_n === 1'b0);
            u_monitor.pclk_enabled = 1'b1;
          end
        join
        check_first_access(PAGES_ADDRESS, "prst_n alone from the random start");
        check_status_settled("prst_n alone from the random start");
      end
      "pclk": begin
        // The clk domain runs from its random state until rst_n, and the
        // pclk side may capture status from it in that time, so the flags
        // are cleared once rst_n has been applied.
        u_monitor.pclk_enabled = 1'b1;
        power_up_pclk_reset(phase);
        check_first_access(VERSION_ADDRESS, "prst_n alone from the random start");
        fork
          pulse_clk_reset(1.0 - phase, CLK_RESET_CYCLES, 1'b0);
          begin
            wait (rst_n === 1'b0);
            u_monitor.clk_enabled = 1'b1;
          end
        join
        first_page_after_clk_reset("rst_n alone from the random start");
        repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
        clear_flags(4'b1111);
        check_status_settled("rst_n alone from the random start");
      end
      default: begin
        fail($sformatf("unknown start %s", start));
      end
    endcase

    // both together at their minimum lengths, with pages moving
    write_ctrl(1'b1);
    send_page(signed_medium_page);
    send_page(signed_full_page);
    wait_both_streams(found);
    if (!found) begin
      fail("no cycle in which both streams moved");
    end
    @(posedge clk);
    #(phase * period_ns);
    fork
      begin
        clk_reset_now(CLK_RESET_CYCLES, 1'b1);
        queue_page(order_free_page);
        check_first_beat("both resets together after the random start");
      end
      begin
        pclk_reset_now(PCLK_RESET_CYCLES);
        check_first_access(VERSION_ADDRESS, "both resets together after the random start");
      end
    join
    wait_drained();
    check_status_settled("both resets together after the random start");
    send_settled(small_page);
    send_settled(signed_small_page);
  endtask

  // register map, pslverr, W1C, BUSY and reads while PAGES moves
  task automatic run_apb();
    logic [31:0] value;
    logic [11:0] unmapped [7] = '{12'h018, 12'h01c, 12'h020, 12'h100, 12'h7fc, 12'h800, 12'hffc};
    int          empty_page;
    int          overlong_page;
    int          first;
    int          count;
    realtime     read_time;
    run_limit_ns = 400000.0;
    load_reset_pages();
    load_cases("empty.txt", first, count);
    load_cases("overlong.txt", first, count);
    empty_page = find_page(0, 0, 0, 4);
    overlong_page = find_page(0, 1024, 1024, 2);
    set_traffic(0, 100);

    // reset values, paddr[1:0] ignored
    for (int offset = 0; offset < 4; offset++) begin
      apb_read(VERSION_ADDRESS + 12'(offset), value, 1'b0);
      if (value !== VERSION_VALUE) begin
        fail($sformatf("VERSION at offset %0d reads %h", offset, value));
      end
    end
    check_status_settled("registers after reset");

    // unmapped offsets and read-only registers
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, 1'b1);
      if (value !== 32'h0) begin
        fail($sformatf("unmapped offset %h reads %h", unmapped[i], value));
      end
      apb_write(unmapped[i], 32'hffff_ffff, 1'b1);
    end
    apb_write(VERSION_ADDRESS, 32'hffff_ffff, 1'b1);
    apb_write(PAGES_ADDRESS, 32'hffff_ffff, 1'b1);
    apb_write(LAST_PAGE_ADDRESS, 32'hffff_ffff, 1'b1);
    apb_write(ENTRIES_ADDRESS, 32'hffff_ffff, 1'b1);
    apb_read(VERSION_ADDRESS, value, 1'b0);
    if (value !== VERSION_VALUE) begin
      fail($sformatf("VERSION reads %h after a write", value));
    end
    check_status_settled("after writes to unmapped and read-only offsets");

    // CTRL: one bit, byte offset ignored, same value again
    write_ctrl(1'b1);
    apb_read(CTRL_ADDRESS, value, 1'b0);
    if (value !== 32'h1) begin
      fail($sformatf("CTRL reads %h after writing 1", value));
    end
    write_ctrl(1'b1);
    write_ctrl(1'b0);

    // bits other than SIGNED read 0 and ignore writes
    write_ctrl_word(32'hffff_ffff);
    apb_read(CTRL_ADDRESS, value, 1'b0);
    if (value !== 32'h1) begin
      fail($sformatf("CTRL reads %h after writing ffffffff", value));
    end
    write_ctrl_word(32'hffff_fffe);
    apb_read(CTRL_ADDRESS + 12'h2, value, 1'b0);
    if (value !== 32'h0) begin
      fail($sformatf("CTRL reads %h after writing 0", value));
    end
    send_page(signed_small_page);
    send_page(small_page);
    wait_drained();
    check_status_settled("CTRL written back and forth");

    // flags set by pages, cleared by writing ones
    send_page(flagged_page);
    send_page(empty_page);
    send_page(overlong_page);
    wait_drained();
    check_status_settled("three flags set");
    for (int offset = 1; offset < 4; offset++) begin
      apb_read(ENTRIES_ADDRESS + 12'(offset), value, 1'b0);
      if (value !== u_scoreboard.entries_since_reset) begin
        fail($sformatf("ENTRIES at offset %0d reads %0d, expected %0d", offset, value,
                       u_scoreboard.entries_since_reset));
      end
    end
    apb_write(ENTRIES_ADDRESS, 32'h0, 1'b1);
    apb_write(ENTRIES_ADDRESS + 12'h3, ~u_scoreboard.entries_since_reset, 1'b1);
    check_status_settled("ENTRIES written");
    apb_write(STATUS_ADDRESS, 32'h0, 1'b0);
    check_status_settled("STATUS written with zeros");
    apb_write(STATUS_ADDRESS, 32'hffff_fff0, 1'b0);
    check_status_settled("STATUS written with ones outside the flags and DONE");
    clear_flags(3'b010);
    check_status_settled("OVERLONG cleared");
    clear_flags(3'b101);
    check_status_settled("KEEP_ERROR and EMPTY cleared");

    // BUSY while a full page is in its passes
    send_page(full_page);
    wait_source_idle();
    repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
    apb_read(STATUS_ADDRESS, value, 1'b0);
    read_time = u_apb.last_end_time;
    if (u_scoreboard.pending_beats() == 0 || u_source.last_beat_time > read_time - STATUS_MARGIN_NS) begin
      fail("the full page was not in flight while BUSY was read");
    end else if (value[16] !== 1'b1) begin
      fail($sformatf("STATUS %h without BUSY while a page is in flight", value));
    end
    wait_drained();
    check_status_settled("BUSY low again");

    // BUSY in a source gap after the first beat
    busy_in_source_gap(1'b0);
    busy_in_source_gap(1'b1);

    // reads while pages complete
    start_polling();
    for (int page = 0; page < page_order.size(); page++) begin
      if (page_count[page] < 200 && page_order[page] == 0) begin
        send_page(page);
      end
    end
    wait_drained();
    repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
    stop_polling();
    if (poll_reads < 50) begin
      fail($sformatf("only %0d status reads while pages completed", poll_reads));
    end
    check_status_settled("after reads while pages completed");
    clear_at_new_flag();
  endtask

  // The source offers one beat of a page and then nothing until STATUS has
  // been read from 25 to 60 pclk cycles after that beat, and BUSY must read
  // 1 throughout. The first beat holds two values, or none (tkeep 0), and
  // the last beat one.
  localparam int GAP_FIRST_READ_PCLK_CYCLES = 25;
  localparam int GAP_LAST_READ_PCLK_CYCLES = 60;

  task automatic busy_in_source_gap(input bit null_first);
    logic [63:0]  values [$];
    output_beat_t beats [$];
    logic [31:0]  value;
    logic [31:0]  first_low_value;
    realtime      first_low_time;
    realtime      accepted;
    string        label;
    int           dict;
    int           width;
    int           id;
    int           reads;
    int           low_reads;

    label = null_first ? string'("BUSY in a source gap after a first null beat")
                       : string'("BUSY in a source gap after a first value beat");
    if (!null_first) begin
      values.push_back(64'd1);
      values.push_back(64'd2);
    end
    values.push_back(64'd3);
    model_page(values, ctrl_value, beats, dict, width);
    id = pages_sent;
    u_scoreboard.expect_page_info(id, values.size(), dict, width, 0, $sformatf("%s, sent as page %0d", label, id));
    foreach (beats[i]) begin
      u_scoreboard.expect_output(beats[i].user, beats[i].last, beats[i].keep, beats[i].data, id, i);
    end
    pages_sent++;

    // first beat alone
    if (null_first) begin
      u_source.push_beat(128'h0, 16'h0000, 1'b0, id, 1'b1);
    end else begin
      u_source.push_beat({values[1], values[0]}, 16'hffff, 1'b0, id, 1'b1);
    end
    wait_source_idle();
    accepted = first_beat_time(id);
    if ($realtime < accepted + GAP_FIRST_READ_PCLK_CYCLES * PCLK_PERIOD_NS) begin
      #(accepted + GAP_FIRST_READ_PCLK_CYCLES * PCLK_PERIOD_NS - $realtime);
    end

    // STATUS reads in the gap
    reads = 0;
    low_reads = 0;
    while ($realtime < accepted + GAP_LAST_READ_PCLK_CYCLES * PCLK_PERIOD_NS) begin
      apb_read(STATUS_ADDRESS, value, 1'b0);
      reads++;
      if (!busy_at(oldest_view(u_apb.last_end_time))) begin
        fail($sformatf("%s: the page was not in flight throughout the read at %0t", label, u_apb.last_end_time));
      end
      if (value[16] !== 1'b1) begin
        if (low_reads == 0) begin
          first_low_value = value;
          first_low_time = u_apb.last_end_time;
        end
        low_reads++;
      end
    end
    if (low_reads != 0) begin
      fail($sformatf("%s: %0d of %0d STATUS reads without BUSY, the first %h at %0t, %0.0f ns after the first beat",
                     label, low_reads, reads, first_low_value, first_low_time, first_low_time - accepted));
    end

    // last beat
    u_source.push_beat({64'h5eed_f111_0000_0000, values[values.size() - 1]}, 16'h00ff, 1'b1, id, 1'b0);
    wait_drained();
    check_status_settled(label);
  endtask

  // STATUS write of EMPTY around the snapshot that brings a new EMPTY. A
  // PAGES read before and after the write tells whether the snapshot came
  // before the write (the flag ends clear) or after it (the flag ends set).
  // When it lies between the reads it may have come in the write's own
  // cycle, where the set wins, so either value is taken there.
  task automatic clear_at_new_flag();
    logic [63:0] no_values [$];
    logic [31:0] value;
    int          window;

    window = 0;
    for (int step = 0; step < 24; step++) begin
      int          pages_before;
      logic [31:0] pages_first;
      logic [31:0] pages_second;
      realtime     clear_decoded;

      clear_flags(3'b100);
      repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
      pages_before = u_scoreboard.pages_since_reset;
      queue_values(no_values, ctrl_value, "empty page for a clear at its snapshot", 1'b0);
      wait_completions(1);
      repeat (step / 2) @(posedge pclk);
      #((step % 2) * 0.37 * PCLK_PERIOD_NS);

      apb_read(PAGES_ADDRESS, pages_first, 1'b0);
      clear_flags(3'b100);
      clear_decoded = u_apb.last_start_time + PCLK_PERIOD_NS;
      apb_read(PAGES_ADDRESS, pages_second, 1'b0);
      repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
      apb_read(STATUS_ADDRESS, value, 1'b0);

      if (pages_first !== pages_before && pages_first !== pages_before + 1
          || pages_second !== pages_before + 1 && pages_second !== pages_before
          || pages_first === pages_before + 1 && pages_second !== pages_before + 1) begin
        fail($sformatf("PAGES read %0d then %0d around a page completion, expected %0d then %0d",
                       pages_first, pages_second, pages_before, pages_before + 1));
      end else if (pages_first === pages_before + 1) begin
        if (value[2] !== 1'b0) begin
          fail($sformatf("EMPTY still set after a clear decoded at %0t, after its snapshot", clear_decoded));
        end
      end else if (pages_second === pages_before) begin
        if (value[2] !== 1'b1) begin
          fail($sformatf("EMPTY lost to a clear decoded at %0t, before its snapshot", clear_decoded));
        end
      end else begin
        window++;
      end
    end
    note($sformatf("clears around a new EMPTY: %0d of 24 between the reads around its snapshot", window));
    if (window == 0) begin
      fail("no clear of EMPTY came between the reads around its snapshot");
    end
    check_status_settled("clears around the snapshot of a new flag");
  endtask

  // ------------------------------------------------------------------
  // DONE runs (ECO 2): STATUS bit 3, set by every completed page, flagged
  // or not, and carried by the same snapshot as PAGES

  // DONE alone, read once nothing moves
  task automatic expect_done(input logic expected, input string where);
    logic [31:0] value;
    apb_read(STATUS_ADDRESS, value, 1'b0);
    check_status_read(STATUS_ADDRESS, value, u_apb.last_end_time);
    if (value[3] !== expected) begin
      fail($sformatf("%s: DONE reads %b, expected %b (STATUS %h)", where, value[3], expected, value));
    end
  endtask

  // STATUS and PAGES read in turn while one page goes through, with DONE
  // clear and PAGES at pages_before until it completes. DONE read 1 needs
  // the PAGES read after it to count the page, and PAGES counting it needs
  // DONE in the STATUS read after it.
  task automatic poll_done_page(input int pages_before, input bit status_first, input string where);
    logic [31:0] value;
    bit          status_next;
    bit          have_previous;
    bit          previous_status;
    bit          previous_done;
    bit          previous_counted;
    bit          done_seen;
    bit          counted_seen;
    int          reads;

    status_next = status_first;
    have_previous = 1'b0;
    previous_status = 1'b0;
    previous_done = 1'b0;
    previous_counted = 1'b0;
    done_seen = 1'b0;
    counted_seen = 1'b0;
    reads = 0;
    while (!(done_seen && counted_seen) && reads < 4000) begin
      if (status_next) begin
        apb_read(STATUS_ADDRESS, value, 1'b0);
        check_status_read(STATUS_ADDRESS, value, u_apb.last_end_time);
        if (have_previous && !previous_status && previous_counted && value[3] !== 1'b1) begin
          fail($sformatf("%s: PAGES counted the page, but DONE read after it at %0t is %b",
                         where, u_apb.last_end_time, value[3]));
        end
        previous_done = value[3] === 1'b1;
        done_seen |= previous_done;
      end else begin
        apb_read(PAGES_ADDRESS, value, 1'b0);
        check_status_read(PAGES_ADDRESS, value, u_apb.last_end_time);
        previous_counted = value === 32'(pages_before + 1);
        if (value !== 32'(pages_before) && !previous_counted) begin
          fail($sformatf("%s: PAGES read %0d at %0t, expected %0d or %0d", where, value, u_apb.last_end_time,
                         pages_before, pages_before + 1));
        end
        if (have_previous && previous_status && previous_done) begin
          done_pairs_checked++;
          if (!previous_counted) begin
            fail($sformatf("%s: DONE read 1, but PAGES read after it at %0t is %0d, without the page that set DONE",
                           where, u_apb.last_end_time, value));
          end
        end
        counted_seen |= previous_counted;
      end
      previous_status = status_next;
      have_previous = 1'b1;
      status_next = !status_next;
      reads++;
    end
    if (!(done_seen && counted_seen)) begin
      fail($sformatf("%s: after %0d reads DONE %0s and PAGES %0s", where, reads,
                     done_seen ? "was seen" : "never read 1", counted_seen ? "counted the page" : "never counted the page"));
    end
  endtask

  // DONE after each page kind, alone, and after several pages that complete
  // between two snapshots
  task automatic run_done_pages();
    int    first;
    int    count;
    int    empty_page;
    int    overlong_page;
    int    kinds [5];
    string names [5] = '{"plain", "overlong", "empty", "keep error", "plain signed"};
    run_limit_ns = 300000.0;
    load_reset_pages();
    load_cases("empty.txt", first, count);
    load_cases("overlong.txt", first, count);
    empty_page = find_page(0, 0, 0, 4);
    overlong_page = find_page(0, 1024, 1024, 2);
    kinds = '{small_page, overlong_page, empty_page, flagged_page, signed_small_page};
    set_traffic(0, 100);
    check_status_settled("DONE after reset");
    expect_done(1'b0, "after reset");

    foreach (kinds[k]) begin
      for (int variant = 0; variant < 2; variant++) begin
        string label;
        int    pages_before;
        label = $sformatf("DONE of a %s page (%s)", names[k], variant ? "PAGES read first" : "STATUS read first");
        clear_flags(4'b1111);
        check_status_settled($sformatf("%s: flags cleared before it", label));
        expect_done(1'b0, $sformatf("%s: cleared before it", label));
        pages_before = u_scoreboard.pages_since_reset;
        send_page(kinds[k]);
        poll_done_page(pages_before, !variant, label);
        wait_drained();
        check_status_settled(label);
        expect_done(1'b1, label);

        // its own flag cleared leaves DONE, DONE cleared leaves nothing
        if (page_flags[kinds[k]] != 0) begin
          clear_flags(4'(page_flags[kinds[k]]));
          check_status_settled($sformatf("%s, its flag cleared", label));
          expect_done(1'b1, $sformatf("%s, its flag cleared", label));
        end
        clear_flags(4'b1000);
        check_status_settled($sformatf("%s, DONE cleared", label));
        expect_done(1'b0, $sformatf("%s, DONE cleared", label));
      end
    end

    // pages back to back with reads going on
    start_polling();
    send_page(small_page);
    send_page(empty_page);
    send_page(flagged_other_page);
    send_page(order_free_page);
    wait_drained();
    repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
    stop_polling();
    check_status_settled("DONE after pages back to back");
    expect_done(1'b1, "pages back to back");

    done_pages_between_captures(30);
    done_pages_between_captures(60);
    check_status_settled("end of the DONE pages run");
  endtask

  // Pages complete one after the other while a long prst_n holds off the
  // status transfers, so that one snapshot brings them all: DONE and PAGES
  // come with it, and the flags of every page.
  task automatic done_pages_between_captures(input int cycles);
    logic [63:0] no_values [$];
    logic [31:0] value;
    realtime     fall;
    int          held_pages;
    int          first_completion;
    int          held_flags;
    string       where;

    where = $sformatf("pages completed during a prst_n of %0d cycles", cycles);
    if (ctrl_value) begin
      write_ctrl(1'b0);
    end
    wait_drained();
    clear_flags(4'b1111);
    check_status_settled($sformatf("%s: cleared before", where));
    first_completion = u_scoreboard.completion_time.size();
    for (int i = 0; i < 12; i++) begin
      case (i % 4)
        0: queue_page(small_page);
        1: queue_values(no_values, 1'b0, "empty page during a long prst_n", 1'b0);
        2: queue_page(order_free_page);
        default: queue_page(flagged_other_page);
      endcase
    end
    wait_completions(1);
    pulse_pclk_reset(0.5, cycles);
    fall = pclk_reset_times[pclk_reset_times.size() - 1];
    check_first_access(STATUS_ADDRESS, where);

    // pages completed from E4 to the release, with no status transfer
    held_pages = 0;
    held_flags = 0;
    for (int i = first_completion; i < u_scoreboard.completion_time.size(); i++) begin
      if (u_scoreboard.completion_time[i] > fall + RESET_FIRST_EDGE * PCLK_PERIOD_NS
          && u_scoreboard.completion_time[i] < fall + cycles * PCLK_PERIOD_NS) begin
        held_pages++;
        held_flags |= u_scoreboard.completion_flags[i];
      end
    end
    note($sformatf("%0d pages completed inside a prst_n of %0d cycles", held_pages, cycles));
    if (held_pages < 2) begin
      fail($sformatf("only %0d pages completed inside a prst_n of %0d cycles", held_pages, cycles));
    end

    // the first snapshot after the release brings DONE with all of them
    repeat (SETTLE_PCLK_CYCLES / 2) @(posedge pclk);
    apb_read(STATUS_ADDRESS, value, 1'b0);
    check_status_read(STATUS_ADDRESS, value, u_apb.last_end_time);
    if ((value[3:0] & 4'(held_flags)) !== 4'(held_flags)) begin
      fail($sformatf("%s: STATUS %h after the release, expected DONE and the flags %b of the held pages",
                     where, value, 4'(held_flags)));
    end
    poll_done_read = value[3] === 1'b1;
    poll_done_start = u_apb.last_start_time;
    poll_done_end = u_apb.last_end_time;
    read_entries_pair();
    wait_drained();
    check_status_settled(where);
    expect_done(1'b1, where);
  endtask

  // A page that completes in the cycle in which the clk side loads a
  // snapshot goes to the next one. The first load after rst_n comes a fixed
  // number of clk cycles after the release, so the page's last index beat is
  // held and accepted at a chosen edge after the release (R1 the first), and
  // the sweep of that edge puts the completion in the load cycle.
  int done_load_first_edge = 61;
  int done_load_last_edge = 71;

  task automatic probe_at_release_edge(input int accept_edge, input bit empty, output bit on_time);
    logic [63:0] values [$];
    int          edges;
    bit          dictionary_taken;
    string       label;

    label = $sformatf("%s page accepted at R%0d after rst_n", empty ? "empty" : "one-value", accept_edge);
    if (!empty) begin
      values.push_back(64'h0123_4567_89ab_cdef + 64'(accept_edge));
    end
    wait_drained();
    clear_flags(4'b1111);
    check_status_settled($sformatf("%s: cleared before", label));
    u_sink.force_low = 1'b0;
    pulse_clk_reset(0.5, CLK_RESET_CYCLES, 1'b0);
    queue_values(values, 1'b0, label, 1'b0);

    // edges counted from the release; signals sampled between edges
    edges = 0;
    dictionary_taken = 1'b0;
    on_time = 1'b0;
    while (edges < accept_edge) begin
      @(posedge clk);
      edges++;
      @(negedge clk);
      if (!dictionary_taken && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tuser === 1'b0) begin
        dictionary_taken = 1'b1;
        u_sink.force_low = 1'b1;
      end
      if (edges == accept_edge - 2) begin
        u_sink.force_low = 1'b0;
      end
      if (edges == accept_edge - 1) begin
        on_time = dictionary_taken && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1
                  && m_axis_tuser === 1'b1 && m_axis_tlast === 1'b1;
      end
    end
    u_sink.force_low = 1'b0;
    wait_drained();
    check_status_settled(label);
    expect_done(1'b1, label);
  endtask

  task automatic run_done_load();
    int late;
    run_limit_ns = 300000.0;
    load_reset_pages();
    set_traffic(0, 100);
    send_settled(small_page);
    late = 0;
    for (int accept_edge = done_load_first_edge; accept_edge <= done_load_last_edge; accept_edge++) begin
      for (int kind = 0; kind < 2; kind++) begin
        bit on_time;
        probe_at_release_edge(accept_edge, kind == 0, on_time);
        if (!on_time) begin
          late++;
        end
      end
    end
    if (late != 0) begin
      fail($sformatf("%0d probe pages were not offered by the edge that should accept them", late));
    end

    // and in steady traffic, pages at every clk offset from a pclk edge
    for (int step = 0; step < 24; step++) begin
      logic [63:0] no_values [$];
      clear_flags(4'b1000);
      repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
      u_sink.force_low = 1'b1;
      queue_values(no_values, 1'b0, $sformatf("empty page released %0d clk cycles after a pclk edge", step), 1'b0);
      repeat (200) @(posedge clk);
      @(posedge pclk);
      repeat (step) @(posedge clk);
      u_sink.force_low = 1'b0;
      wait_drained();
      repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
      expect_done(1'b1, $sformatf("empty page released %0d clk cycles after a pclk edge", step));
    end
    check_status_settled("end of the DONE load run");
  endtask

  // VERSION, clear by writing 1, writing 0, and a clear against the set in
  // one pclk cycle
  int done_clear_first_offset = 1;
  int done_clear_offsets = 16;

  task automatic run_done_clear();
    logic [31:0] value;
    logic [63:0] one_value [$];
    run_limit_ns = 400000.0;
    load_reset_pages();
    set_traffic(0, 100);

    for (int offset = 0; offset < 4; offset++) begin
      apb_read(VERSION_ADDRESS + 12'(offset), value, 1'b0);
      if (value !== VERSION_VALUE) begin
        fail($sformatf("VERSION at offset %0d reads %h, expected %h", offset, value, VERSION_VALUE));
      end
    end
    apb_write(VERSION_ADDRESS, 32'h0001_0001, 1'b1);
    apb_read(VERSION_ADDRESS, value, 1'b0);
    if (value !== VERSION_VALUE) begin
      fail($sformatf("VERSION reads %h after a write, expected %h", value, VERSION_VALUE));
    end

    // writes of 0 and of the other bits leave DONE, a 1 clears it alone
    send_settled(flagged_page);
    expect_done(1'b1, "after a page with KEEP_ERROR");
    apb_write(STATUS_ADDRESS, 32'h0, 1'b0);
    check_status_settled("STATUS written with 0");
    expect_done(1'b1, "STATUS written with 0");
    apb_write(STATUS_ADDRESS, 32'hffff_fff0, 1'b0);
    check_status_settled("STATUS written with ones outside the flags and DONE");
    expect_done(1'b1, "STATUS written with ones outside the flags and DONE");
    clear_flags(4'b0111);
    check_status_settled("the three flags cleared");
    expect_done(1'b1, "the three flags cleared");
    send_settled(flagged_other_page);
    clear_flags(4'b1000);
    check_status_settled("DONE cleared, KEEP_ERROR left");
    expect_done(1'b0, "DONE cleared, KEEP_ERROR left");
    clear_flags(4'b1000);
    check_status_settled("DONE cleared again");
    expect_done(1'b0, "DONE cleared again");

    // paddr[1:0] ignored, and ones above DONE ignored
    for (int offset = 1; offset < 4; offset++) begin
      send_settled(small_page);
      expect_done(1'b1, "a plain page after DONE was cleared");
      apb_write(STATUS_ADDRESS + 12'(offset), (offset == 3) ? 32'hffff_fff8 : 32'h0000_0008, 1'b0);
      clear_starts.push_back(u_apb.last_start_time);
      clear_ends.push_back(u_apb.last_end_time);
      clear_masks.push_back(4'b1000);
      check_status_settled($sformatf("DONE cleared at byte offset %0d", offset));
      expect_done(1'b0, $sformatf("DONE cleared at byte offset %0d", offset));
    end

    // the previous epoch ends with two pages, the first replayed one has one
    one_value.push_back(64'h0000_0000_0000_0042);
    send_values(one_value, 1'b0, "second page of an epoch");
    clear_flags(4'b1111);
    check_status_settled("before the replayed clears");
    replayed_clears();
    check_status_settled("end of the DONE clear run");
  endtask

  // A clear of DONE swept over the pclk edges around the capture of the
  // snapshot that sets it. Each trial starts a whole number of common
  // periods of clk and pclk after the first, with rst_n at the same point,
  // so the clk side and the handshake repeat edge for edge and the capture
  // edge C is the same in every trial. In trial w the PAGES read before the
  // clear samples pclk edge w + 1 after the release, the clear acts at edge
  // w + 5 and the PAGES read after it samples edge w + 7, so PAGES shows the
  // page in the second read and not the first exactly for w = C - 7 to C - 2.
  // That fixes C, and DONE must then end set for a clear at C or before (at
  // C the set wins) and clear for one after C.
  task automatic replayed_clears();
    logic [63:0] no_values [$];
    logic [63:0] one_value [$];
    logic [31:0] pages_before_clear [$];
    logic [31:0] pages_after_clear [$];
    logic        done [$];
    int          common_ps;
    int          a;
    int          b;
    realtime     t0;
    int          window_first;
    int          window_last;
    int          window_count;
    int          capture;

    // the common period of the two clocks
    a = clk_high_ps + clk_low_ps;
    b = int'(PCLK_PERIOD_NS * 1000.0);
    while (b != 0) begin
      int r;
      r = a % b;
      a = b;
      b = r;
    end
    common_ps = (clk_high_ps + clk_low_ps) / a * int'(PCLK_PERIOD_NS * 1000.0);
    if (common_ps > 20000000) begin
      fail($sformatf("clk and pclk repeat only every %0d ps, too long for the replayed clears", common_ps));
      return;
    end
    one_value.push_back(64'h0000_0000_0000_0077);

    t0 = $realtime + 10.0;
    for (int trial = 0; trial < done_clear_offsets; trial++) begin
      int          w;
      logic [31:0] value;
      w = done_clear_first_offset + trial;
      if (t0 + real'(trial) * real'(common_ps) / 1000.0 < $realtime) begin
        fail($sformatf("replayed clear %0d: the trial before it took longer than %0d ps", w, common_ps));
        return;
      end
      #(t0 + real'(trial) * real'(common_ps) / 1000.0 - $realtime);
      @(posedge clk);
      #(0.5 * period_ns);
      clk_reset_now(CLK_RESET_CYCLES, 1'b0);
      queue_values(no_values, 1'b0, $sformatf("empty page of replayed clear %0d", w), 1'b0);
      repeat (w) @(posedge pclk);
      apb_read(PAGES_ADDRESS, value, 1'b0);
      pages_before_clear.push_back(value);
      clear_flags(4'b1000);
      apb_read(PAGES_ADDRESS, value, 1'b0);
      pages_after_clear.push_back(value);
      wait_drained();
      repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
      apb_read(STATUS_ADDRESS, value, 1'b0);
      check_status_read(STATUS_ADDRESS, value, u_apb.last_end_time);
      done.push_back(value[3]);
      check_status_settled($sformatf("replayed clear %0d", w));

      // the second page of the epoch, so that the next one starts from 2
      queue_values(one_value, 1'b0, $sformatf("second page of replayed clear %0d", w), 1'b0);
      wait_drained();
      clear_flags(4'b1111);
      repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
    end

    window_first = -1;
    window_last = -1;
    window_count = 0;
    foreach (done[trial]) begin
      if (pages_before_clear[trial] !== 32'd1 && pages_after_clear[trial] === 32'd1) begin
        if (window_first < 0) begin
          window_first = done_clear_first_offset + trial;
        end
        window_last = done_clear_first_offset + trial;
        window_count++;
      end
    end
    if (window_count != 6 || window_last - window_first != 5) begin
      fail($sformatf("replayed clears: PAGES changed between the reads in %0d trials from %0d to %0d, expected 6 in a row",
                     window_count, window_first, window_last));
      return;
    end
    capture = window_first + 7;
    if (capture - 5 < done_clear_first_offset || capture + 2 > done_clear_first_offset + done_clear_offsets - 1) begin
      fail($sformatf("replayed clears: capture at pclk edge %0d after the release, outside the sweep", capture));
    end
    note($sformatf("replayed clears: capture at pclk edge %0d after the release", capture));
    foreach (done[trial]) begin
      int   w;
      logic expected;
      w = done_clear_first_offset + trial;
      expected = (w + 4 >= capture) ? 1'b0 : 1'b1;
      if (done[trial] !== expected) begin
        if (w + 5 == capture) begin
          fail($sformatf("replayed clear %0d: DONE cleared in the pclk cycle of the capture that sets it reads %b, the set must win",
                         w, done[trial]));
        end else begin
          fail($sformatf("replayed clear %0d: DONE cleared %0d pclk edges %0s the capture that sets it reads %b, expected %b",
                         w, (w + 5 > capture) ? w + 5 - capture : capture - w - 5,
                         (w + 5 > capture) ? "after" : "before", done[trial], expected));
        end
      end
    end
  endtask

  // Each reset alone and both, with pages moving, and an access in the
  // first pclk cycle after the reset ends: rst_n keeps DONE, prst_n clears it
  task automatic run_done_resets();
    bit found;
    run_limit_ns = 400000.0;
    load_reset_pages();
    set_traffic(0, 100);

    for (int i = 0; i < 3; i++) begin
      realtime fall;
      bit      near;
      string   where;

      // rst_n alone: DONE stays, PAGES restarts
      where = $sformatf("rst_n at phase %0.1f with pages moving", reset_phases[2 * i]);
      send_settled(flagged_page);
      expect_done(1'b1, $sformatf("%s: before it", where));
      send_page(medium_page);
      send_page(full_page);
      wait_both_streams(found);
      if (!found) begin
        fail("no cycle in which both streams moved");
      end
      pulse_clk_reset(reset_phases[2 * i], CLK_RESET_CYCLES, 1'b1);
      fork
        begin
          queue_page(small_page);
          check_first_beat(where);
        end
        begin
          check_first_access((i == 1) ? VERSION_ADDRESS : STATUS_ADDRESS, where);
          if (i != 1 && first_access_value[3] !== 1'b1) begin
            fail($sformatf("%s: DONE reads %b in the first access after it, kept by rst_n", where,
                           first_access_value[3]));
          end
        end
      join
      wait_drained();
      check_status_settled(where);
      expect_done(1'b1, where);
      clear_flags(4'b1000);
      check_status_settled($sformatf("%s, DONE cleared", where));
      send_settled(small_page);
      expect_done(1'b1, $sformatf("%s, a page after DONE was cleared", where));

      // prst_n alone: DONE cleared, set again by the pages that go on
      where = $sformatf("prst_n at phase %0.1f with pages moving", reset_phases[2 * i]);
      send_page(medium_page);
      send_page(full_page);
      wait_input_beats(60 + 100 * i);
      pulse_pclk_reset(reset_phases[2 * i], PCLK_RESET_CYCLES);
      fall = pclk_reset_times[pclk_reset_times.size() - 1];
      check_first_access(STATUS_ADDRESS, where);
      near = 1'b0;
      foreach (u_scoreboard.completion_time[c]) begin
        if (u_scoreboard.completion_time[c] >= fall - STATUS_MARGIN_NS && u_scoreboard.completion_time[c] <= first_access_end) begin
          near = 1'b1;
        end
      end
      if (!near && first_access_value[3] !== 1'b0) begin
        fail($sformatf("%s: DONE reads 1 in the first access after it, with no page completed since", where));
      end
      wait_drained();
      check_status_settled(where);
      expect_done(1'b1, $sformatf("%s, the pages in flight completed", where));

      // both together: DONE cleared, PAGES restarts
      where = $sformatf("both resets at phase %0.1f with pages moving", reset_phases[2 * i]);
      send_page(medium_page);
      send_page(full_page);
      wait_both_streams(found);
      if (!found) begin
        fail("no cycle in which both streams moved");
      end
      @(posedge clk);
      #(reset_phases[2 * i] * period_ns);
      fork
        begin
          clk_reset_now(CLK_RESET_CYCLES, 1'b1);
          queue_page(small_page);
          check_first_beat(where);
        end
        begin
          pclk_reset_now(PCLK_RESET_CYCLES);
          check_first_access((i == 2) ? VERSION_ADDRESS : STATUS_ADDRESS, where);
        end
      join
      fall = pclk_reset_times[pclk_reset_times.size() - 1];
      near = 1'b0;
      foreach (u_scoreboard.completion_time[c]) begin
        if (u_scoreboard.completion_time[c] >= fall - STATUS_MARGIN_NS && u_scoreboard.completion_time[c] <= first_access_end) begin
          near = 1'b1;
        end
      end
      if (i != 2 && !near && first_access_value[3] !== 1'b0) begin
        fail($sformatf("%s: DONE reads 1 in the first access after them, with no page completed since", where));
      end
      wait_drained();
      check_status_settled(where);
      expect_done(1'b1, $sformatf("%s, a page after them", where));
      clear_flags(4'b1111);
      check_status_settled($sformatf("%s, flags cleared", where));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    verbose = $test$plusargs("verbose");
    u_scoreboard.verbose = verbose;
    if (!$value$plusargs("cases=%s", case_directory)) begin
      case_directory = "tests/cases";
    end
    if (!$value$plusargs("drive_fraction=%f", drive_fraction)) begin
      drive_fraction = 0.2;
    end
    u_source.drive_delay = drive_fraction * period_ns;
    u_sink.drive_delay = drive_fraction * period_ns;
    u_apb.drive_delay = 0.2 * PCLK_PERIOD_NS;
    seed_traffic();
    run_limit_ns = 0.0;

    $display("bench: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    if (test_name != "random_start") begin
      initial_reset();
    end
    run_start_time = $realtime;
    run_test(test_name);

    // second test, after both resets
    if ($value$plusargs("then=%s", next_name)) begin
      restart_for_next_test(next_name);
      run_test(next_name);
    end

    finish_run();
  end

  task automatic seed_traffic();
    u_source.random_state = 32'h1000_0001 + seed * 32'h9e37_79b9;
    u_sink.random_state = 32'h2000_0003 + seed * 32'h85eb_ca6b;
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload":     run_workload();
      "patterns":     run_patterns();
      "edges":        run_edges();
      "errors":       run_errors();
      "order":        run_order();
      "backpressure": run_backpressure();
      "random":       run_random();
      "reset_clk":    run_reset_clk();
      "reset_pclk":   run_reset_pclk();
      "reset_both":   run_reset_both();
      "apb":          run_apb();
      "random_start": run_random_start();
      "done_pages":   run_done_pages();
      "done_load":    run_done_load();
      "done_clear":   run_done_clear();
      "done_resets":  run_done_resets();
      default: begin
        fail($sformatf("unknown test %s", name));
      end
    endcase
  endtask

  // Both resets between two tests, from a quiet design, leave nothing in
  // flight, the flags and DONE clear, PAGES at zero and CTRL at 0. They
  // release at the points of a later common period of clk and pclk where
  // the power-up reset released, and the second test starts where the first
  // did, so that it meets the same clock phases as when it runs alone. The
  // case library is emptied, so that it also picks the same pages.
  task automatic restart_for_next_test(input string name);
    longint  common_ps;
    longint  base_ps;
    realtime base;
    int      a;
    int      b;

    stop_polling();
    poll_done_read = 1'b0;
    if (!u_source.idle() || u_scoreboard.pending_beats() != 0) begin
      fail($sformatf("test %s ended with %0d input and %0d output beats outstanding", test_name,
                     u_source.pending_beats(), u_scoreboard.pending_beats()));
    end
    if (name == "random_start") begin
      fail("random_start starts from power-up and cannot follow another test");
      finish_run();
    end
    set_traffic(0, 100);
    seed_traffic();
    repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);

    // library
    page_order.delete();
    page_count.delete();
    page_flags.delete();
    page_dict.delete();
    page_width.delete();
    page_input_first.delete();
    page_input_beats.delete();
    page_output_first.delete();
    page_output_beats.delete();
    page_label.delete();
    input_data.delete();
    input_keep.delete();
    input_last.delete();
    output_data.delete();
    output_keep.delete();
    output_user.delete();
    output_last.delete();

    // common period of clk and pclk
    a = clk_high_ps + clk_low_ps;
    b = int'(PCLK_PERIOD_NS * 1000.0);
    while (b != 0) begin
      int r;
      r = a % b;
      a = b;
      b = r;
    end
    common_ps = longint'((clk_high_ps + clk_low_ps) / a) * longint'(PCLK_PERIOD_NS * 1000.0);
    base_ps = (longint'($realtime * 1000.0) + longint'((CLK_RESET_CYCLES * period_ns
               + PCLK_RESET_CYCLES * PCLK_PERIOD_NS) * 1000.0)) / common_ps * common_ps + common_ps;
    base = real'(base_ps) / 1000.0;

    $display("bench: then test %s, from both resets released at %0.3f ns", name, base + first_pclk_release);
    fork
      begin
        #(base + first_clk_release - CLK_RESET_CYCLES * period_ns - $realtime);
        clk_reset_now(CLK_RESET_CYCLES, 1'b0);
      end
      begin
        #(base + first_pclk_release - PCLK_RESET_CYCLES * PCLK_PERIOD_NS - $realtime);
        pclk_reset_now(PCLK_RESET_CYCLES);
      end
    join
    repeat (2) @(posedge pclk);

    test_name = name;
    run_start_time = $realtime;
  endtask

  task automatic finish_run();
    int errors;
    errors = bench_errors + u_scoreboard.errors + u_monitor.errors;
    if (!u_source.idle() || u_scoreboard.pending_beats() != 0) begin
      fail($sformatf("run ended with %0d input and %0d output beats outstanding",
                     u_source.pending_beats(), u_scoreboard.pending_beats()));
      errors++;
    end
    $display("bench: %0d pages sent, %0d completed, %0d output beats checked, %0d APB accesses",
             pages_sent, u_scoreboard.pages_total, u_scoreboard.beats_checked, u_apb.accesses);
    $display("bench: %0d index page latencies checked", u_scoreboard.latencies_checked);
    $display("bench: %0d matching PAGES and ENTRIES pairs checked", pairs_matched);
    $display("bench: %0d DONE reads followed by a PAGES read checked", done_pairs_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

endmodule
