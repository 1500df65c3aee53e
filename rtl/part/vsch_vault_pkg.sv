// Vault engine field layouts

package vsch_vault_pkg;

  // Input buffer word {kind, port, id, node, key}
  localparam int IN_KIND = 171;
  localparam int IN_PORT = 168;
  localparam int IN_ID   = 152;
  localparam int IN_NODE = 128;

  // Context word of a live lookup
  localparam int CTX_PORT   = 61;
  localparam int CTX_STATE  = 58;
  localparam int CTX_OFFSET = 51;
  localparam int CTX_NODE   = 27;
  localparam int CTX_BEST   = 3;

  // State bits inside the context word
  localparam int ST_TRIE   = CTX_STATE;
  localparam int ST_BEST   = CTX_STATE + 1;
  localparam int ST_RESULT = CTX_STATE + 2;

  // Context word of a parked result, port and state as above
  localparam int RES_STATUS = 56;
  localparam int RES_VALUE  = 26;
  localparam int RES_ID     = 10;

  // Result status
  localparam logic [1:0] STATUS_HIT   = 2'd0;
  localparam logic [1:0] STATUS_MISS  = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  // Trie key offsets
  localparam logic [6:0] OFFSET_FIRST = 7'd16;
  localparam logic [6:0] OFFSET_LAST  = 7'd124;

endpackage
