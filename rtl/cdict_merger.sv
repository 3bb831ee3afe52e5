// Merger: two stream readers feed prefetch queues, the select loop picks one
// word a cycle by the heads' first elements, and the feedback merge sorts the
// chosen words into merged pairs. Merged runs go back to the other work
// buffer, or to dedup in a page's last pass. The load writer, which fills the
// load buffer from the run former, sits here as well.
module cdict_merger
  import cdict_pkg::element_t;
  import cdict_pkg::VALUE_BITS;
#(
  parameter int RUN_LENGTH = 8
) (
  input  logic           clk,
  input  logic           reset_logic,
  input  logic           scan_en,

  // pass set-up from the sequencer
  input  logic           pass_start,
  input  logic           pass_source,
  input  logic           pass_last,
  input  logic [8:0]     pass_run_words,
  input  logic [8:0]     pass_stream_words,
  output logic           pass_done,

  // stall in the last pass
  input  logic           hold,

  // runs from the run former
  input  logic           load_target,
  input  logic           load_valid,
  input  element_t [1:0] load_word,
  input  logic           load_last,
  output logic           load_done,

  // bank requests to both work buffers
  output logic           read_a_valid,
  output logic           read_a_buffer,
  output logic [7:0]     read_a_addr,
  output logic           read_b_valid,
  output logic           read_b_buffer,
  output logic [7:0]     read_b_addr,
  output logic           write_valid,
  output logic           write_buffer,
  output logic           write_bank,
  output logic [7:0]     write_addr,
  output element_t [1:0] write_word,
  output logic           load_write_valid,
  output logic           load_write_buffer,
  output logic           load_write_bank,
  output logic [7:0]     load_write_addr,
  output element_t [1:0] load_write_word,

  // macro outputs
  input  element_t [1:0] buffer0_bank0_word,
  input  element_t [1:0] buffer0_bank1_word,
  input  element_t [1:0] buffer1_bank0_word,
  input  element_t [1:0] buffer1_bank1_word,

  // last pass to dedup
  output logic           merged_valid,
  output element_t [1:0] merged_word,
  output logic           merged_last
);

  logic                read_a_word_valid;
  element_t [1:0]      read_a_word;
  logic                read_b_word_valid;
  element_t [1:0]      read_b_word;
  logic                front_a_valid;
  element_t [1:0]      front_a_word;
  logic [VALUE_BITS:0] front_a_key;
  logic                pop_a;
  logic                front_b_valid;
  element_t [1:0]      front_b_word;
  logic [VALUE_BITS:0] front_b_key;
  logic                pop_b;
  logic                dequeue_a;
  logic                dequeue_b;
  logic                chosen_valid;
  element_t [1:0]      chosen_word;
  logic                chosen_first;
  logic                chosen_end;
  logic                chosen_to_dedup;
  logic                chosen_dest;
  logic                out_valid;
  element_t [1:0]      out_word;
  logic                out_merge_end;
  logic                out_pass_end;
  logic                out_to_dedup;
  logic                out_dest;

  // streams
  cdict_stream_reader u_stream_a (
    .clk               (clk),
    .reset_logic       (reset_logic),
    .scan_en           (scan_en),
    .pass_start        (pass_start),
    .pass_source       (pass_source),
    .pass_stream_words (pass_stream_words),
    .dequeue           (dequeue_a),
    .read_valid        (read_a_valid),
    .read_buffer       (read_a_buffer),
    .read_addr         (read_a_addr),
    .buffer0_word      (buffer0_bank0_word),
    .buffer1_word      (buffer1_bank0_word),
    .word_valid        (read_a_word_valid),
    .word              (read_a_word)
  );

  cdict_stream_reader u_stream_b (
    .clk               (clk),
    .reset_logic       (reset_logic),
    .scan_en           (scan_en),
    .pass_start        (pass_start),
    .pass_source       (pass_source),
    .pass_stream_words (pass_stream_words),
    .dequeue           (dequeue_b),
    .read_valid        (read_b_valid),
    .read_buffer       (read_b_buffer),
    .read_addr         (read_b_addr),
    .buffer0_word      (buffer0_bank1_word),
    .buffer1_word      (buffer1_bank1_word),
    .word_valid        (read_b_word_valid),
    .word              (read_b_word)
  );

  // prefetch
  cdict_prefetch_queue u_queue_a (
    .clk         (clk),
    .reset_logic (reset_logic),
    .scan_en     (scan_en),
    .push_valid  (read_a_word_valid),
    .push_word   (read_a_word),
    .pop         (pop_a),
    .front_valid (front_a_valid),
    .front_word  (front_a_word),
    .front_key   (front_a_key)
  );

  cdict_prefetch_queue u_queue_b (
    .clk         (clk),
    .reset_logic (reset_logic),
    .scan_en     (scan_en),
    .push_valid  (read_b_word_valid),
    .push_word   (read_b_word),
    .pop         (pop_b),
    .front_valid (front_b_valid),
    .front_word  (front_b_word),
    .front_key   (front_b_key)
  );

  // select loop
  cdict_select u_select (
    .clk               (clk),
    .reset_logic       (reset_logic),
    .pass_start        (pass_start),
    .pass_last         (pass_last),
    .pass_dest         (~pass_source),
    .pass_run_words    (pass_run_words),
    .pass_stream_words (pass_stream_words),
    .hold              (hold),
    .front_a_valid     (front_a_valid),
    .front_a_word      (front_a_word),
    .front_a_key       (front_a_key),
    .pop_a             (pop_a),
    .front_b_valid     (front_b_valid),
    .front_b_word      (front_b_word),
    .front_b_key       (front_b_key),
    .pop_b             (pop_b),
    .dequeue_a         (dequeue_a),
    .dequeue_b         (dequeue_b),
    .chosen_valid      (chosen_valid),
    .chosen_word       (chosen_word),
    .chosen_first      (chosen_first),
    .chosen_end        (chosen_end),
    .chosen_to_dedup   (chosen_to_dedup),
    .chosen_dest       (chosen_dest)
  );

  // feedback loop
  cdict_feedback_merge u_feedback (
    .clk             (clk),
    .reset_logic     (reset_logic),
    .chosen_valid    (chosen_valid),
    .chosen_word     (chosen_word),
    .chosen_first    (chosen_first),
    .chosen_end      (chosen_end),
    .chosen_to_dedup (chosen_to_dedup),
    .chosen_dest     (chosen_dest),
    .out_valid       (out_valid),
    .out_word        (out_word),
    .out_merge_end   (out_merge_end),
    .out_pass_end    (out_pass_end),
    .out_to_dedup    (out_to_dedup),
    .out_dest        (out_dest),
    .pass_done       (pass_done)
  );

  // destination
  cdict_dest_writer u_dest_writer (
    .clk           (clk),
    .reset_logic   (reset_logic),
    .out_valid     (out_valid),
    .out_word      (out_word),
    .out_merge_end (out_merge_end),
    .out_pass_end  (out_pass_end),
    .out_to_dedup  (out_to_dedup),
    .out_dest      (out_dest),
    .write_valid   (write_valid),
    .write_buffer  (write_buffer),
    .write_bank    (write_bank),
    .write_addr    (write_addr),
    .write_word    (write_word),
    .merged_valid  (merged_valid),
    .merged_word   (merged_word),
    .merged_last   (merged_last)
  );

  // load
  cdict_load_writer #(
    .RUN_LENGTH (RUN_LENGTH)
  ) u_load_writer (
    .clk          (clk),
    .reset_logic  (reset_logic),
    .load_target  (load_target),
    .load_valid   (load_valid),
    .load_word    (load_word),
    .load_last    (load_last),
    .write_valid  (load_write_valid),
    .write_buffer (load_write_buffer),
    .write_bank   (load_write_bank),
    .write_addr   (load_write_addr),
    .write_word   (load_write_word),
    .load_done    (load_done)
  );

endmodule
