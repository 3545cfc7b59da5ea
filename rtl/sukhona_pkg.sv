// Sizes, codes and field positions shared by the top and the walkers.
package sukhona_pkg;

  // SIZING
  localparam int CONTEXTS = 12;
  localparam int WALKERS = 6;
  localparam int CONTEXT_W = $clog2(CONTEXTS);
  localparam int INFLIGHT_W = $clog2(WALKERS * CONTEXTS + 1);
  localparam int CREDIT_W = $clog2(CONTEXTS + 1);

  // MEMORY GEOMETRY
  localparam int NODES = 512;
  localparam int NODE_ADDR_W = 9;
  localparam int RULE_ROWS = 256;
  localparam int RULE_ROW_W = 8;
  localparam int RULE_INDEX_W = 10;
  localparam int DEPTH_LIMIT = 16;
  localparam int SWEEP_CYCLES = 256;

  // FLIT AND WORD WIDTHS
  localparam int RX_W = 128;
  localparam int TX_W = 64;
  localparam int KEY_W = 112;
  localparam int TAG_W = 16;
  localparam logic [TAG_W-1:0] CONFIG_TAG = 16'hFFFF;

  // CONFIGURATION OPCODES
  localparam logic [3:0] OP_NODE_WRITE = 4'd1;
  localparam logic [3:0] OP_RULE_WRITE = 4'd2;
  localparam logic [3:0] OP_NODE_READ = 4'd3;
  localparam logic [3:0] OP_RULE_READ = 4'd4;

  // RESPONSE STATUS
  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_BAD_OPCODE = 4'd1;
  localparam logic [3:0] STATUS_BAD_ADDRESS = 4'd2;
  localparam logic [3:0] STATUS_ORDER = 4'd3;

  // WALKER REQUEST KINDS
  localparam logic [2:0] REQ_KEY = 3'd0;
  localparam logic [2:0] REQ_NODE_WRITE = 3'd1;
  localparam logic [2:0] REQ_RULE_WRITE = 3'd2;
  localparam logic [2:0] REQ_NODE_READ = 3'd3;
  localparam logic [2:0] REQ_RULE_READ = 3'd4;

  // KEY FIELDS, BIT 0 OF EACH
  localparam int KEY_SRC_IP = 80;
  localparam int KEY_DST_IP = 48;
  localparam int KEY_SRC_PORT = 32;
  localparam int KEY_DST_PORT = 16;
  localparam int KEY_PROTOCOL = 8;
  localparam int KEY_VPORT = 0;

endpackage
