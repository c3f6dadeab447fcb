// Shared sizes, codes and the metadata entry of the page-translation unit.
package ptu_pkg;

  // GEOMETRY
  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int WAYS = 2;
  localparam int SETS = 256;
  localparam int SET_W = 8;
  localparam int TAG_W = 24;
  localparam int PAGE_W = 34;
  localparam int INDEX_W = 6;
  localparam int REQ_ADDR_W = 46;
  localparam int PIN_TAG_W = 8;
  localparam int REQ_TAG_W = PIN_TAG_W + 1;      // the pins' tag and the drain generation
  localparam int OP_W = 2;
  localparam int DRAM_ADDR_W = 40;
  localparam int BASE_W = 31;
  localparam int ID_W = 7;
  localparam int OUT_SLOTS = 12;
  localparam int LOCKS = 4;

  // REQUEST CODES
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;

  // TRANSLATION STATUS
  localparam logic [1:0] ST_OK = 2'd0;
  localparam logic [1:0] ST_RETRY = 2'd1;
  localparam logic [1:0] ST_FAULT = 2'd2;

  // METADATA ENTRY, ONE 128-BIT WORD
  typedef struct packed {
    logic spare;
    logic [63:0] bitmap;
    logic [3:0] ovf_cap;
    logic [2:0] code;
    logic [BASE_W-1:0] base;
    logic [TAG_W-1:0] tag;
    logic valid;
  } md_entry_t;

endpackage
