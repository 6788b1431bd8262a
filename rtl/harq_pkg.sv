// Shared widths, codes and records of newbridge-harq
package harq_pkg;

  // Sizes
  localparam int LANE_WORDS   = 2048;
  localparam int BANKS        = 8;
  localparam int BANK_ROWS    = 256;
  localparam int SLOTS        = 16;
  localparam int MAX_ROWS     = 8;
  localparam int LANE_CHAINS  = 8;
  localparam int SPINE_CHAINS = 8;

  // Codeblock kinds, as {restore, new_data} of the descriptor
  localparam logic [1:0] KIND_COMBINE  = 2'd0;
  localparam logic [1:0] KIND_NEW_DATA = 2'd1;
  localparam logic [1:0] KIND_RESTORE  = 2'd2;
  localparam logic [1:0] KIND_CLEAR    = 2'd3;

  // Descriptor fields
  typedef struct packed {
    logic [1:0]  reserved;
    logic [10:0] base;
    logic [16:0] e;
    logic [14:0] filler_count;
    logic [14:0] filler_start;
    logic [14:0] ncb;
    logic [8:0]  zc;
    logic        bg2;
    logic [3:0]  qm;
    logic [1:0]  rv;
    logic        restore;
    logic        new_data;
    logic [2:0]  lane;
  } desc_t;

  // Lane command, sent by the spine once the setup unit is done
  typedef struct packed {
    logic [16:0]      e;
    logic [16:0]      row_len;
    logic [7:0][14:0] row_start;
    logic [10:0]      base;
    logic [14:0]      filler_count;
    logic [14:0]      filler_start;
    logic [14:0]      ncb;
    logic [3:0]       qm;
    logic             clear_first;
    logic [1:0]       kind;
  } lane_cmd_t;

  localparam int LANE_CMD_W = $bits(lane_cmd_t);

  // Status word
  typedef struct packed {
    logic [13:0] erased;
    logic [11:0] saturated;
    logic        error;
    logic [1:0]  kind;
    logic [2:0]  lane;
  } status_t;

endpackage
