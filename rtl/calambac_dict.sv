// Calambac-DICT top: input slice and run former, two work buffers and the
// merger, dedup and rank with the scatter and index banks, the encoder, the
// output slice, and the APB registers with their crossings.
module calambac_dict
  import cdict_pkg::element_t;
  import cdict_pkg::page_context_t;
  import cdict_pkg::COUNT_BITS;
  import cdict_pkg::POS_BITS;
  import cdict_pkg::RANK_BITS;
  import cdict_pkg::SCAN_CHAINS;
#(
  parameter int RUN_LENGTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         prst_n,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic clk_reset_pins;
  logic clk_reset_logic;
  logic pclk_reset_pins;
  logic pclk_reset_logic;

  // configuration and status
  logic                  ctrl_signed;
  logic                  cfg_order_signed;
  logic                  status_req;
  logic                  status_ack;
  logic                  status_busy;
  logic [3:0]            status_events;
  logic [31:0]           status_pages;
  logic [31:0]           status_last_page;
  logic [31:0]           status_entries;
  logic                  page_complete;
  page_context_t         complete_ctx;
  logic [COUNT_BITS-1:0] complete_dict_count;
  logic                  page_busy;

  // load
  logic           load_grant;
  logic           page_receiving;
  logic           load_target;
  logic           pair_valid;
  element_t [1:0] pair;
  logic           pair_last;
  logic           page_ctx_valid;
  page_context_t  page_ctx;
  logic           load_valid;
  element_t [1:0] load_word;
  logic           load_last;
  logic           load_done;

  // passes
  logic       pass_start;
  logic       pass_source;
  logic       pass_last;
  logic [8:0] pass_run_words;
  logic [8:0] pass_stream_words;
  logic       pass_done;
  logic       merge_hold;

  // bank requests and read words
  logic           read_a_valid;
  logic           read_a_buffer;
  logic [7:0]     read_a_addr;
  logic           read_b_valid;
  logic           read_b_buffer;
  logic [7:0]     read_b_addr;
  logic           write_valid;
  logic           write_buffer;
  logic           write_bank;
  logic [7:0]     write_addr;
  element_t [1:0] write_word;
  logic           load_write_valid;
  logic           load_write_buffer;
  logic           load_write_bank;
  logic [7:0]     load_write_addr;
  element_t [1:0] load_write_word;
  element_t [1:0] buffer0_bank0_word;
  element_t [1:0] buffer0_bank1_word;
  element_t [1:0] buffer1_bank0_word;
  element_t [1:0] buffer1_bank1_word;

  // last pass
  logic                      merged_valid;
  element_t [1:0]            merged_word;
  logic                      merged_last;
  logic                      last_pass_start;
  logic                      order_signed;
  logic [1:0]                rank_valid;
  logic [1:0][POS_BITS-1:0]  rank_pos;
  logic [1:0][RANK_BITS-1:0] rank_value;
  logic [1:0][1:0]           rank_bank;
  logic                      scatter_hold;
  logic                      scatter_idle;
  logic                      dict_valid;
  logic                      dict_ready;
  logic [127:0]              dict_data;
  logic [15:0]               dict_keep;
  logic                      dict_last;
  logic                      dict_hold;
  logic                      dict_count_valid;
  logic [COUNT_BITS-1:0]     dict_count;

  // index banks and encoder
  logic [3:0]                bank_wr_en;
  logic [3:0][7:0]           bank_wr_addr;
  logic [3:0][RANK_BITS-1:0] bank_wr_rank;
  logic                      index_rd_en;
  logic [7:0]                index_rd_addr;
  logic [3:0][RANK_BITS-1:0] index_rd_rank;
  logic                      encode_start;
  logic [COUNT_BITS-1:0]     encode_count;
  logic [COUNT_BITS-1:0]     encode_dict_count;
  logic                      encode_busy;
  logic                      index_valid;
  logic                      index_ready;
  logic [127:0]              index_data;
  logic [15:0]               index_keep;
  logic                      index_last;
  logic                      index_page_sent;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // reset synchronizers
  cdict_reset_sync u_clk_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .reset_pins  (clk_reset_pins),
    .reset_logic (clk_reset_logic)
  );

  cdict_reset_sync u_pclk_reset (
    .clk         (pclk),
    .rst_n       (prst_n),
    .scan_mode   (scan_mode),
    .reset_pins  (pclk_reset_pins),
    .reset_logic (pclk_reset_logic)
  );

  // APB side
  cdict_apb_regs u_apb_regs (
    .pclk             (pclk),
    .reset_pins       (pclk_reset_pins),
    .reset_logic      (pclk_reset_logic),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .ctrl_signed      (ctrl_signed),
    .cfg_order_signed (cfg_order_signed),
    .status_req       (status_req),
    .status_ack       (status_ack),
    .status_busy      (status_busy),
    .status_events    (status_events),
    .status_pages     (status_pages),
    .status_last_page (status_last_page),
    .status_entries   (status_entries)
  );

  cdict_status_cdc u_status_cdc (
    .clk                 (clk),
    .reset_logic         (clk_reset_logic),
    .scan_en             (scan_en),
    .ctrl_signed         (ctrl_signed),
    .cfg_order_signed    (cfg_order_signed),
    .page_complete       (page_complete),
    .complete_ctx        (complete_ctx),
    .complete_dict_count (complete_dict_count),
    .page_busy           (page_busy),
    .status_req          (status_req),
    .status_ack          (status_ack),
    .status_busy         (status_busy),
    .status_events       (status_events),
    .status_pages        (status_pages),
    .status_last_page    (status_last_page),
    .status_entries      (status_entries)
  );

  // input and runs
  cdict_input_slice #(
    .RUN_LENGTH (RUN_LENGTH)
  ) u_input_slice (
    .clk              (clk),
    .reset_pins       (clk_reset_pins),
    .reset_logic      (clk_reset_logic),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .cfg_order_signed (cfg_order_signed),
    .load_grant       (load_grant),
    .pair_valid       (pair_valid),
    .pair             (pair),
    .pair_last        (pair_last),
    .page_ctx_valid   (page_ctx_valid),
    .page_ctx         (page_ctx),
    .page_receiving   (page_receiving)
  );

  cdict_run_former #(
    .RUN_LENGTH (RUN_LENGTH)
  ) u_run_former (
    .clk         (clk),
    .reset_logic (clk_reset_logic),
    .scan_en     (scan_en),
    .pair_valid  (pair_valid),
    .pair        (pair),
    .pair_last   (pair_last),
    .load_valid  (load_valid),
    .load_word   (load_word),
    .load_last   (load_last)
  );

  // schedule
  cdict_sequencer #(
    .RUN_LENGTH (RUN_LENGTH)
  ) u_sequencer (
    .clk                 (clk),
    .reset_logic         (clk_reset_logic),
    .scan_en             (scan_en),
    .page_receiving      (page_receiving),
    .load_grant          (load_grant),
    .load_target         (load_target),
    .pair_valid          (pair_valid),
    .page_ctx_valid      (page_ctx_valid),
    .page_ctx            (page_ctx),
    .load_done           (load_done),
    .pass_start          (pass_start),
    .pass_source         (pass_source),
    .pass_last           (pass_last),
    .pass_run_words      (pass_run_words),
    .pass_stream_words   (pass_stream_words),
    .pass_done           (pass_done),
    .order_signed        (order_signed),
    .dict_count_valid    (dict_count_valid),
    .dict_count          (dict_count),
    .scatter_idle        (scatter_idle),
    .encode_start        (encode_start),
    .encode_count        (encode_count),
    .encode_dict_count   (encode_dict_count),
    .encode_busy         (encode_busy),
    .index_page_sent     (index_page_sent),
    .page_complete       (page_complete),
    .complete_ctx        (complete_ctx),
    .complete_dict_count (complete_dict_count),
    .page_busy           (page_busy)
  );

  // merge passes
  assign merge_hold = scatter_hold | dict_hold;

  cdict_merger #(
    .RUN_LENGTH (RUN_LENGTH)
  ) u_merger (
    .clk                (clk),
    .reset_logic        (clk_reset_logic),
    .scan_en            (scan_en),
    .pass_start         (pass_start),
    .pass_source        (pass_source),
    .pass_last          (pass_last),
    .pass_run_words     (pass_run_words),
    .pass_stream_words  (pass_stream_words),
    .pass_done          (pass_done),
    .hold               (merge_hold),
    .load_target        (load_target),
    .load_valid         (load_valid),
    .load_word          (load_word),
    .load_last          (load_last),
    .load_done          (load_done),
    .read_a_valid       (read_a_valid),
    .read_a_buffer      (read_a_buffer),
    .read_a_addr        (read_a_addr),
    .read_b_valid       (read_b_valid),
    .read_b_buffer      (read_b_buffer),
    .read_b_addr        (read_b_addr),
    .write_valid        (write_valid),
    .write_buffer       (write_buffer),
    .write_bank         (write_bank),
    .write_addr         (write_addr),
    .write_word         (write_word),
    .load_write_valid   (load_write_valid),
    .load_write_buffer  (load_write_buffer),
    .load_write_bank    (load_write_bank),
    .load_write_addr    (load_write_addr),
    .load_write_word    (load_write_word),
    .buffer0_bank0_word (buffer0_bank0_word),
    .buffer0_bank1_word (buffer0_bank1_word),
    .buffer1_bank0_word (buffer1_bank0_word),
    .buffer1_bank1_word (buffer1_bank1_word),
    .merged_valid       (merged_valid),
    .merged_word        (merged_word),
    .merged_last        (merged_last)
  );

  cdict_work_buffer #(
    .BUFFER_INDEX (1'b0)
  ) u_work_buffer0 (
    .clk           (clk),
    .reset_logic   (clk_reset_logic),
    .scan_en       (scan_en),
    .read_a_valid  (read_a_valid),
    .read_a_buffer (read_a_buffer),
    .read_a_addr   (read_a_addr),
    .read_b_valid  (read_b_valid),
    .read_b_buffer (read_b_buffer),
    .read_b_addr   (read_b_addr),
    .write_valid   (write_valid),
    .write_buffer  (write_buffer),
    .write_bank    (write_bank),
    .write_addr    (write_addr),
    .write_word    (write_word),
    .load_valid    (load_write_valid),
    .load_buffer   (load_write_buffer),
    .load_bank     (load_write_bank),
    .load_addr     (load_write_addr),
    .load_word     (load_write_word),
    .bank0_word    (buffer0_bank0_word),
    .bank1_word    (buffer0_bank1_word)
  );

  cdict_work_buffer #(
    .BUFFER_INDEX (1'b1)
  ) u_work_buffer1 (
    .clk           (clk),
    .reset_logic   (clk_reset_logic),
    .scan_en       (scan_en),
    .read_a_valid  (read_a_valid),
    .read_a_buffer (read_a_buffer),
    .read_a_addr   (read_a_addr),
    .read_b_valid  (read_b_valid),
    .read_b_buffer (read_b_buffer),
    .read_b_addr   (read_b_addr),
    .write_valid   (write_valid),
    .write_buffer  (write_buffer),
    .write_bank    (write_bank),
    .write_addr    (write_addr),
    .write_word    (write_word),
    .load_valid    (load_write_valid),
    .load_buffer   (load_write_buffer),
    .load_bank     (load_write_bank),
    .load_addr     (load_write_addr),
    .load_word     (load_write_word),
    .bank0_word    (buffer1_bank0_word),
    .bank1_word    (buffer1_bank1_word)
  );

  // dedup, rank and the index banks
  assign last_pass_start = pass_start & pass_last;

  cdict_dedup_rank u_dedup (
    .clk              (clk),
    .reset_logic      (clk_reset_logic),
    .scan_en          (scan_en),
    .start            (last_pass_start),
    .order_signed     (order_signed),
    .merged_valid     (merged_valid),
    .merged_word      (merged_word),
    .merged_last      (merged_last),
    .rank_valid       (rank_valid),
    .rank_pos         (rank_pos),
    .rank_value       (rank_value),
    .rank_bank        (rank_bank),
    .dict_valid       (dict_valid),
    .dict_ready       (dict_ready),
    .dict_data        (dict_data),
    .dict_keep        (dict_keep),
    .dict_last        (dict_last),
    .dict_hold        (dict_hold),
    .dict_count_valid (dict_count_valid),
    .dict_count       (dict_count)
  );

  cdict_scatter u_scatter (
    .clk          (clk),
    .reset_logic  (clk_reset_logic),
    .scan_en      (scan_en),
    .rank_valid   (rank_valid),
    .rank_pos     (rank_pos),
    .rank_value   (rank_value),
    .rank_bank    (rank_bank),
    .scatter_hold (scatter_hold),
    .scatter_idle (scatter_idle),
    .bank_wr_en   (bank_wr_en),
    .bank_wr_addr (bank_wr_addr),
    .bank_wr_rank (bank_wr_rank)
  );

  cdict_index_store u_index_store (
    .clk           (clk),
    .reset_logic   (clk_reset_logic),
    .bank_wr_en    (bank_wr_en),
    .bank_wr_addr  (bank_wr_addr),
    .bank_wr_rank  (bank_wr_rank),
    .index_rd_en   (index_rd_en),
    .index_rd_addr (index_rd_addr),
    .index_rd_rank (index_rd_rank)
  );

  // index page
  cdict_encoder u_encoder (
    .clk               (clk),
    .reset_logic       (clk_reset_logic),
    .scan_en           (scan_en),
    .encode_start      (encode_start),
    .encode_count      (encode_count),
    .encode_dict_count (encode_dict_count),
    .encode_busy       (encode_busy),
    .index_rd_en       (index_rd_en),
    .index_rd_addr     (index_rd_addr),
    .index_rd_rank     (index_rd_rank),
    .index_valid       (index_valid),
    .index_ready       (index_ready),
    .index_data        (index_data),
    .index_keep        (index_keep),
    .index_last        (index_last)
  );

  // output stream
  cdict_output_slice u_output_slice (
    .clk             (clk),
    .reset_pins      (clk_reset_pins),
    .reset_logic     (clk_reset_logic),
    .scan_en         (scan_en),
    .dict_valid      (dict_valid),
    .dict_ready      (dict_ready),
    .dict_data       (dict_data),
    .dict_keep       (dict_keep),
    .dict_last       (dict_last),
    .index_valid     (index_valid),
    .index_ready     (index_ready),
    .index_data      (index_data),
    .index_keep      (index_keep),
    .index_last      (index_last),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .index_page_sent (index_page_sent)
  );

endmodule
