// Types and codes shared by the index file and its groups of eight SRQs.
package index_defs;

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_EMPTY = 3'd1;
  localparam logic [2:0] STATUS_MISS = 3'd2;
  localparam logic [2:0] STATUS_NOMAP = 3'd3;
  localparam logic [2:0] STATUS_ERROR = 3'd4;

  localparam logic [1:0] SELECT_CTRL = 2'd0;
  localparam logic [1:0] SELECT_LIMIT = 2'd1;
  localparam logic [1:0] SELECT_INDEX = 2'd2;
  localparam logic [1:0] SELECT_FETCH = 2'd3;

  // the few bits of an srq that a grant reads
  typedef struct packed {
    logic       enable;
    logic       error;
    logic [3:0] landed_over;
    logic [3:0] posted_over;
    logic [4:0] slot;
  } grant_view_t;

  // the wide reads take the held registers and the grants not yet folded in,
  // so that no adder stands in front of a select
  typedef struct packed {
    logic        enable;
    logic        error;
    logic [2:0]  landed_cap;
    logic [2:0]  granted;
    logic [15:0] consumer;
  } doorbell_view_t;

  typedef struct packed {
    logic        enable;
    logic        error;
    logic        armed;
    logic [5:0]  watermark;
    logic [15:0] limit;
    logic [2:0]  granted;
    logic [15:0] consumer;
    logic [15:0] posted;
    logic [5:0]  fetch;
    logic [5:0]  landed;
  } read_view_t;

endpackage
