package cdict_pkg;

  // page and element sizes
  localparam int VALUE_BITS = 64;
  localparam int POS_BITS = 10;
  localparam int RANK_BITS = 10;
  localparam int COUNT_BITS = 11;
  localparam int PAGE_VALUES = 1024;
  localparam int SCAN_CHAINS = 16;

  // one value in flight; the compare key is {pad, key}
  typedef struct packed {
    logic                  pad;
    logic [VALUE_BITS-1:0] key;
    logic [POS_BITS-1:0]   pos;
  } element_t;

  localparam int ELEMENT_BITS = $bits(element_t);

  // settings and results of one page, latched as it is loaded
  typedef struct packed {
    logic                  order_signed;
    logic [COUNT_BITS-1:0] value_count;
    logic [3:0]            pass_count;
    logic                  keep_error;
    logic                  overlong;
    logic                  empty;
  } page_context_t;

endpackage
