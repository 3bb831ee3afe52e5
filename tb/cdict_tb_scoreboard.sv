`timescale 1ns/1ps

// Output checker: every accepted beat against the expected vectors
module cdict_tb_scoreboard (
  input logic         clk,
  input logic [127:0] tdata,
  input logic [15:0]  tkeep,
  input logic         tuser,
  input logic         tlast,
  input logic         tvalid,
  input logic         tready
);

  import cdict_tb_pkg::*;

  // expected beats, in output order
  logic [127:0] expect_data [$];
  logic [127:0] expect_other [$];
  logic [15:0]  expect_keep [$];
  logic         expect_user [$];
  logic         expect_last [$];
  int           expect_page [$];
  int           expect_beat [$];

  // expected pages, in output order
  int           page_id [$];
  int           page_count [$];
  int           page_dict [$];
  int           page_width [$];
  int           page_flags [$];
  string        page_label [$];

  // A page queued with two expected outputs, one for each order, must match
  // one of them in every beat. The matches so far of the page being sent,
  // and for each completed page the one that it took (0 the first, 1 the
  // second, 2 both alike).
  bit           first_matches;
  bit           other_matches;
  bit           page_started;
  int           order_taken [int];

  // completed pages (index page's last beat accepted), with the STATUS events
  // of each: its flags and DONE
  realtime      completion_time [$];
  int           completion_flags [$];
  logic [31:0]  completion_word [$];
  int           completion_epoch [$];
  int           completion_id [$];
  logic [31:0]  completion_entries [$];
  int           epoch;
  int           pages_since_reset;
  int           pages_total;
  logic [31:0]  last_word;
  logic [31:0]  entries_since_reset;

  // throughput figure
  longint       cycle;
  longint       previous_full_cycle;
  bit           previous_full_valid;
  longint       max_page_cycles;
  int           page_intervals;

  // Index page latency, counted from the edge that accepts the dictionary's
  // last beat to the one that accepts the index page's first beat. It is
  // judged only when m_axis_tready has been high since the dictionary page's
  // first beat was offered.
  localparam int EMPTY_INDEX_LATENCY = 10;
  localparam int INDEX_LATENCY = 20;

  typedef enum int {LATENCY_IDLE, LATENCY_DICTIONARY, LATENCY_INDEX} latency_phase_t;
  latency_phase_t latency_phase;
  longint       stalled_cycle;
  longint       dictionary_offered_cycle;
  longint       dictionary_end_cycle;
  int           latencies_checked;

  int           errors;
  longint       beats_checked;
  bit           verbose = 1'b0;

  initial begin
    epoch = 0;
    pages_since_reset = 0;
    pages_total = 0;
    last_word = '0;
    entries_since_reset = '0;
    cycle = 0;
    previous_full_cycle = 0;
    previous_full_valid = 1'b0;
    max_page_cycles = 0;
    page_intervals = 0;
    page_started = 1'b0;
    first_matches = 1'b1;
    other_matches = 1'b1;
    latency_phase = LATENCY_IDLE;
    stalled_cycle = -1;
    dictionary_offered_cycle = 0;
    dictionary_end_cycle = 0;
    latencies_checked = 0;
    errors = 0;
    beats_checked = 0;
  end

  task automatic expect_page_info(input int id, input int count, input int dict, input int width,
                                  input int flags, input string label);
    page_id.push_back(id);
    page_count.push_back(count);
    page_dict.push_back(dict);
    page_width.push_back(width);
    page_flags.push_back(flags);
    page_label.push_back(label);
  endtask

  task automatic expect_output(input logic user, input logic last, input logic [15:0] keep,
                               input logic [127:0] data, input int id, input int beat);
    expect_either(user, last, keep, data, data, id, beat);
  endtask

  task automatic expect_either(input logic user, input logic last, input logic [15:0] keep,
                               input logic [127:0] data, input logic [127:0] other, input int id,
                               input int beat);
    expect_data.push_back(data);
    expect_other.push_back(other);
    expect_keep.push_back(keep);
    expect_user.push_back(user);
    expect_last.push_back(last);
    expect_page.push_back(id);
    expect_beat.push_back(beat);
  endtask

  // A reset of the clk domain drops every page in flight and restarts PAGES
  // and ENTRIES.
  task automatic clk_domain_reset();
    expect_data.delete();
    expect_other.delete();
    page_started = 1'b0;
    expect_keep.delete();
    expect_user.delete();
    expect_last.delete();
    expect_page.delete();
    expect_beat.delete();
    page_id.delete();
    page_count.delete();
    page_dict.delete();
    page_width.delete();
    page_flags.delete();
    page_label.delete();
    epoch++;
    pages_since_reset = 0;
    last_word = '0;
    entries_since_reset = '0;
    previous_full_valid = 1'b0;
    latency_phase = LATENCY_IDLE;
  endtask

  function automatic int pending_beats();
    return expect_data.size();
  endfunction

  function automatic void report_error(input string message);
    errors++;
    $display("BENCH FAIL scoreboard at %0t, clk cycle %0d: %s", $realtime, cycle, message);
    $error("output mismatch");
  endfunction

  function automatic void check_latency(input int count, input longint latency);
    latencies_checked++;
    if (verbose) begin
      $display("bench: %s: index page %0d cycles after its dictionary page", page_label[0], latency);
    end
    if (count == 0 && latency != EMPTY_INDEX_LATENCY) begin
      report_error($sformatf("%s: index page %0d cycles after the dictionary page, expected %0d for an empty page",
                             page_label[0], latency, EMPTY_INDEX_LATENCY));
    end else if (count == 1 && latency != INDEX_LATENCY) begin
      report_error($sformatf("%s: index page %0d cycles after the dictionary page, expected %0d for one value",
                             page_label[0], latency, INDEX_LATENCY));
    end else if (count > 1 && latency < INDEX_LATENCY) begin
      report_error($sformatf("%s: index page %0d cycles after the dictionary page, expected %0d or more",
                             page_label[0], latency, INDEX_LATENCY));
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // index page latency
    if (tready !== 1'b1) begin
      stalled_cycle = cycle;
    end
    if (latency_phase == LATENCY_IDLE && tvalid === 1'b1 && tuser === 1'b0) begin
      latency_phase = LATENCY_DICTIONARY;
      dictionary_offered_cycle = cycle;
    end
    if (tvalid === 1'b1 && tready === 1'b1) begin
      if (latency_phase == LATENCY_DICTIONARY && tuser === 1'b0 && tlast === 1'b1) begin
        latency_phase = LATENCY_INDEX;
        dictionary_end_cycle = cycle;
      end else if (latency_phase == LATENCY_INDEX && tuser === 1'b1) begin
        latency_phase = LATENCY_IDLE;
        if (stalled_cycle < dictionary_offered_cycle && page_count.size() > 0) begin
          check_latency(page_count[0], cycle - dictionary_end_cycle);
        end
      end
    end

    if (tvalid === 1'b1 && tready === 1'b1) begin
      logic [127:0] outside;
      string where;

      beats_checked++;

      // bytes outside tkeep
      outside = '0;
      for (int lane = 0; lane < 16; lane++) begin
        if (tkeep[lane] !== 1'b1) begin
          outside[8 * lane +: 8] = tdata[8 * lane +: 8];
        end
      end

      if (expect_data.size() == 0) begin
        report_error($sformatf("unexpected beat tuser %b tlast %b tkeep %h tdata %h",
                               tuser, tlast, tkeep, tdata));
      end else begin
        logic [127:0] masked_got;
        logic [127:0] masked_expected;
        logic [127:0] masked_other;

        where = $sformatf("%s beat %0d", page_label[0], expect_beat[0]);
        for (int lane = 0; lane < 16; lane++) begin
          masked_got[8 * lane +: 8] = expect_keep[0][lane] ? tdata[8 * lane +: 8] : 8'h00;
          masked_expected[8 * lane +: 8] = expect_keep[0][lane] ? expect_data[0][8 * lane +: 8] : 8'h00;
          masked_other[8 * lane +: 8] = expect_keep[0][lane] ? expect_other[0][8 * lane +: 8] : 8'h00;
        end

        // matches of the page so far
        if (!page_started) begin
          first_matches = 1'b1;
          other_matches = 1'b1;
          page_started = 1'b1;
        end
        first_matches &= masked_got === masked_expected;
        other_matches &= masked_got === masked_other;

        if (tuser !== expect_user[0] || tlast !== expect_last[0] || tkeep !== expect_keep[0]) begin
          report_error($sformatf("%s: got tuser %b tlast %b tkeep %h, expected tuser %b tlast %b tkeep %h",
                                 where, tuser, tlast, tkeep, expect_user[0], expect_last[0], expect_keep[0]));
        end else if (!first_matches && !other_matches) begin
          if (expect_other[0] === expect_data[0]) begin
            report_error($sformatf("%s: got tdata %h, expected %h (tkeep %h)",
                                   where, tdata, expect_data[0], tkeep));
          end else begin
            report_error($sformatf("%s: got tdata %h, expected %h or %h, but one order for the whole page (tkeep %h)",
                                   where, tdata, expect_data[0], expect_other[0], tkeep));
          end
          first_matches = 1'b1;
          other_matches = 1'b1;
        end else if (outside !== '0) begin
          report_error($sformatf("%s: tdata %h is not zero outside tkeep %h", where, tdata, tkeep));
        end

        // page complete on the index page's last beat
        if (expect_user[0] === 1'b1 && expect_last[0] === 1'b1 && page_id.size() > 0) begin
          logic [31:0] word;
          word = last_page_word(page_count[0], page_dict[0], page_width[0]);
          completion_time.push_back($realtime);
          completion_flags.push_back(page_flags[0] | STATUS_DONE);
          completion_word.push_back(word);
          completion_epoch.push_back(epoch);
          completion_id.push_back(page_id[0]);
          pages_since_reset++;
          pages_total++;
          last_word = word;
          entries_since_reset += 32'(page_dict[0]);
          completion_entries.push_back(entries_since_reset);
          if (verbose) begin
            $display("bench: %0t page complete: %s, PAGES %0d, ENTRIES %0d, LAST_PAGE %h", $realtime,
                     page_label[0], pages_since_reset, entries_since_reset, word);
          end
          if (page_count[0] == 1024) begin
            if (previous_full_valid && cycle - previous_full_cycle > max_page_cycles) begin
              max_page_cycles = cycle - previous_full_cycle;
            end
            if (previous_full_valid) begin
              page_intervals++;
              if (verbose) begin
                $display("bench: %0d clk cycles since the last full page", cycle - previous_full_cycle);
              end
            end
            previous_full_cycle = cycle;
            previous_full_valid = 1'b1;
          end else begin
            previous_full_valid = 1'b0;
          end
          order_taken[page_id[0]] = (first_matches && other_matches) ? 2 : first_matches ? 0 : 1;
          page_started = 1'b0;
          void'(page_id.pop_front());
          void'(page_count.pop_front());
          void'(page_dict.pop_front());
          void'(page_width.pop_front());
          void'(page_flags.pop_front());
          void'(page_label.pop_front());
        end

        void'(expect_data.pop_front());
        void'(expect_other.pop_front());
        void'(expect_keep.pop_front());
        void'(expect_user.pop_front());
        void'(expect_last.pop_front());
        void'(expect_page.pop_front());
        void'(expect_beat.pop_front());
      end
    end
  end

endmodule
