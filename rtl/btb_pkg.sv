package btb_pkg;

  localparam int ADDRESS_WIDTH = 48;
  localparam int SETS = 256;
  localparam int SET_WIDTH = 8;
  localparam int TAG_WIDTH = 20;
  localparam int CTX_WIDTH = 5;
  localparam int CONTEXTS = 32;
  localparam int OFFSET_WIDTH = 4;
  localparam int OFFSETS = 16;
  localparam int TYPE_WIDTH = 2;
  localparam int TARGET_WIDTH = 32;
  localparam int WORD_WIDTH = 32;
  localparam int MACRO_WIDTH = 128;
  localparam int WAYS_PER_MACRO = 4;

  // bank tag word
  typedef struct packed {
    logic                    valid;
    logic [CTX_WIDTH-1:0]    ctx;
    logic [TAG_WIDTH-1:0]    tag;
    logic [TYPE_WIDTH-1:0]   branch_type;
    logic [OFFSET_WIDTH-1:0] offset;
  } tag_word_t;

  // partial tag fold of address bits 47 to 15
  function automatic logic [TAG_WIDTH-1:0] partial_tag(input logic [ADDRESS_WIDTH-1:15] address);
    return address[34:15] ^ {7'b0, address[47:35]};
  endfunction

endpackage
