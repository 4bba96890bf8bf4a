// Beaminster-SF shared types
package sf_pkg;

  // Line address and index fields
  localparam int LINE_W = 34;
  localparam int PTAG_W = 26;
  localparam int GTAG_W = 24;
  localparam int SET_W = 8;
  localparam int TID_W = 6;

  // Link slot types, outbound
  localparam logic [1:0] SLOT_EMPTY = 2'b00;
  localparam logic [1:0] SLOT_READ_ANS = 2'b01;
  localparam logic [1:0] SLOT_EVICT_ANS = 2'b10;
  localparam logic [1:0] SLOT_SNOOP_ANS = 2'b11;

  // Link slot types, inbound
  localparam logic [1:0] SLOT_SNOOP_INV = 2'b01;
  localparam logic [1:0] SLOT_SNOOP_QUERY = 2'b10;

  // Answer results
  localparam logic [1:0] RES_PRIVATE_HIT = 2'b00;
  localparam logic [1:0] RES_REFETCHED = 2'b01;
  localparam logic [1:0] RES_NEW = 2'b10;
  localparam logic [1:0] RES_EVICT_HIT = 2'b00;
  localparam logic [1:0] RES_EVICT_MISS = 2'b10;

  // Bank message kinds
  localparam logic [1:0] MSG_QUERY = 2'b00;
  localparam logic [1:0] MSG_SPILL = 2'b01;
  localparam logic [1:0] MSG_SNOOP = 2'b10;

  // Bank result kinds, addressed to a tracker entry
  localparam logic [1:0] DONE_NOCOPY = 2'b00;
  localparam logic [1:0] DONE_REFETCH = 2'b01;
  localparam logic [1:0] DONE_SPILL = 2'b10;

  // Cluster request after the port
  typedef struct packed {
    logic [LINE_W-1:0] line;
    logic [1:0] core;
    logic evict;
  } request_t;

  // Pipe or snoop controller to bank
  typedef struct packed {
    logic [1:0] kind;
    logic [LINE_W-1:0] line;
    logic [1:0] cluster;
    logic [1:0] core;
    logic invalidate;
    logic [TID_W-1:0] tag;
  } bank_msg_t;

  // Bank to tracker
  typedef struct packed {
    logic [1:0] kind;
    logic [TID_W-1:0] tid;
  } bank_done_t;

  // Bank to snoop controller
  typedef struct packed {
    logic [2:0] id;
    logic [3:0] presence;
  } bank_snoop_t;

  // Snoop sent to a cluster
  typedef struct packed {
    logic [LINE_W-1:0] line;
    logic invalidate;
    logic [4:0] id;
  } cluster_snoop_t;

  // Snoop response from a cluster
  typedef struct packed {
    logic [4:0] id;
    logic held;
    logic dirty;
  } cluster_response_t;

  // Private tier entry
  typedef struct packed {
    logic parity;
    logic nru;
    logic [3:0] presence;
    logic [PTAG_W-1:0] tag;
  } private_entry_t;

  // Global tier entry
  typedef struct packed {
    logic [1:0] spare;
    logic [1:0] state;
    logic [3:0] presence;
    logic [GTAG_W-1:0] tag;
  } global_entry_t;

endpackage
