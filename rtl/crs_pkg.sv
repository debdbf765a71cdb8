// Shared widths, field positions and codes of the release scheduler.
package crs_pkg;

  // SIZES
  localparam int MAX_BANKS = 8;
  localparam int INSTRUMENTS_PER_BANK = 32;
  localparam int LEVELS = 32;
  localparam int HANDLES_PER_BANK = 256;            // local 255 is the null handle
  localparam int BANK_SCAN_CHAINS = 3;             // per bank
  localparam int TOP_SCAN_CHAINS = 7;              // the top's own, the register domain's last
  localparam int SCAN_CHAINS = BANK_SCAN_CHAINS * MAX_BANKS + TOP_SCAN_CHAINS;
  localparam int INIT_CYCLES = 300;
  localparam logic [7:0] NULL_LOCAL = 8'hFF;
  localparam logic [10:0] NULL_HANDLE = 11'h7FF;

  // REQUEST FIELDS
  localparam logic [1:0] OP_ADD = 2'b01;
  localparam logic [1:0] OP_CANCEL = 2'b10;

  localparam logic [1:0] KIND_STOP = 2'd0;
  localparam logic [1:0] KIND_GAT = 2'd1;
  localparam logic [1:0] KIND_MOC = 2'd2;

  typedef struct packed {
    logic [1:0] opcode;        // 127:126
    logic [1:0] kind;          // 125:124
    logic side;                // 123
    logic has_price;           // 122
    logic has_time;            // 121
    logic [7:0] instrument;    // 120:113
    logic [31:0] price;        // 112:81
    logic [31:0] release_tick; // 80:49
    logic [15:0] quantity;     // 48:33
    logic reserved;            // 32
    logic [31:0] client_tag;   // 31:0
  } add_req_t;

  typedef struct packed {
    logic [1:0] opcode;        // 127:126
    logic [4:0] ignored_high;  // 125:121
    logic [10:0] handle;       // 120:110
    logic [11:0] generation;   // 109:98
    logic [65:0] ignored_low;  // 97:32
    logic [31:0] client_tag;   // 31:0
  } cancel_req_t;

  // ACK FIELDS
  localparam logic [1:0] ACK_ADD = 2'b01;
  localparam logic [1:0] ACK_CANCEL = 2'b10;
  localparam logic [1:0] ACK_REJECT = 2'b11;

  typedef struct packed {
    logic [1:0] ack_type;      // 47:46
    logic [3:0] code;          // 45:42
    logic [10:0] handle;       // 41:31
    logic [11:0] generation;   // 30:19
    logic [18:0] client_tag;   // 18:0
  } ack_t;

  localparam logic [3:0] REJ_NONE = 4'd0;
  localparam logic [3:0] REJ_BAD_OPCODE = 4'd1;
  localparam logic [3:0] REJ_BAD_KIND = 4'd2;
  localparam logic [3:0] REJ_BAD_BANK = 4'd3;
  localparam logic [3:0] REJ_BAND_OFF = 4'd4;
  localparam logic [3:0] REJ_BAD_PRICE = 4'd5;
  localparam logic [3:0] REJ_BAD_TIME = 4'd6;
  localparam logic [3:0] REJ_FULL = 4'd7;
  localparam logic [3:0] REJ_NOT_LIVE = 4'd8;
  localparam logic [3:0] REJ_STALE = 4'd9;
  localparam logic [3:0] REJ_CLOSE_CUTOFF = 4'd10;  // reserved for the close cutoff

  // RELEASE FIELDS
  localparam logic [1:0] REASON_PRICE = 2'b01;
  localparam logic [1:0] REASON_TIME = 2'b10;

  typedef struct packed {
    logic [1:0] reason;        // 127:126
    logic [1:0] kind;          // 125:124
    logic side;                // 123
    logic [7:0] instrument;    // 122:115
    logic [10:0] handle;       // 114:104
    logic [11:0] generation;   // 103:92
    logic [31:0] price;        // 91:60
    logic [15:0] quantity;     // 59:44
    logic [11:0] zero;         // 43:32
    logic [31:0] client_tag;   // 31:0
  } release_t;

  // MARKET DATA
  typedef struct packed {
    logic [7:0] instrument;    // 63:56
    logic [23:0] ignored;      // 55:32
    logic [31:0] price;        // 31:0
  } md_t;

  // RECORD RAM WORD (256x128 per bank)
  typedef struct packed {
    logic [4:0] spare;
    logic [7:0] prev;          // price list links, circular per level
    logic [7:0] next;
    logic [4:0] level;
    logic side;
    logic [1:0] kind;
    logic has_price;
    logic has_time;
    logic [4:0] index;         // instrument within the bank
    logic [31:0] release_tick;
    logic [11:0] generation;
    logic [15:0] quantity;
    logic [31:0] client_tag;
  } record_t;

  // WHEEL LINK WORD (256x32 per bank); a handle in no wheel list points to itself
  typedef struct packed {
    logic [10:0] prev;
    logic [10:0] next;
    logic [1:0] level;
    logic [7:0] slot;
  } link_t;

  // WHEEL SLOT WORD (256x32 per level); bits 31:22 are zero
  typedef struct packed {
    logic [9:0] zero;
    logic [10:0] head;
    logic [10:0] tail;
  } slot_t;

  // BANK TO WHEEL REQUESTS
  localparam logic WHEEL_INSERT = 1'b0;
  localparam logic WHEEL_UNLINK = 1'b1;

  typedef struct packed {
    logic op;                  // WHEEL_INSERT or WHEEL_UNLINK
    logic reinsert;            // insert that answers a WHEEL_CASCADE
    logic [7:0] local_handle;
    logic [31:0] release_tick; // insert only
  } wheel_req_t;

  // WHEEL TO BANK COMPLETIONS (always accepted)
  localparam logic [1:0] WHEEL_UNLINKED = 2'd0;    // removed from its slot list
  localparam logic [1:0] WHEEL_NOT_LINKED = 2'd1;  // already taken out for a time release
  localparam logic [1:0] WHEEL_TIME_RELEASE = 2'd2; // its tick has come; it is out of the wheel
  localparam logic [1:0] WHEEL_CASCADE = 2'd3;      // taken out of a higher level; the bank inserts it again

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] local_handle;
  } wheel_cpl_t;

  // BAND WRITE FROM THE REGISTER FILE
  typedef struct packed {
    logic [4:0] index;
    logic [31:0] base;
    logic [3:0] shift;
    logic enable;
  } band_write_t;

endpackage
