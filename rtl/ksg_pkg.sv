// Field layouts and encodings shared by the BISHA-KSG units
package ksg_pkg;

  // sizes
  localparam int HANDLES = 2048;
  localparam int BANKS = 8;
  localparam int ROWS = 256;
  localparam int PORTS = 4;
  localparam int RETIRE_PORTS = 4;

  // order record on ord_in_data and ord_out_data
  localparam int ORD_HANDLE_LSB = 0;
  localparam int ORD_SESSION_LSB = 11;
  localparam int ORD_ACCOUNT_LSB = 19;
  localparam int ORD_SYMBOL_LSB = 31;
  localparam int ORD_PORT_LSB = 45;
  localparam int ORD_SIDE_BIT = 47;

  // live-order entry in a bank word
  localparam int ENT_FIRM_LSB = 0;
  localparam int ENT_DESK_LSB = 6;
  localparam int ENT_ACCOUNT_LSB = 14;
  localparam int ENT_SYMBOL_LSB = 26;
  localparam int ENT_SESSION_LSB = 40;
  localparam int ENT_PORT_LSB = 48;
  localparam int ENT_SIDE_BIT = 50;

  // account table word: 16 slots of 16 bits
  localparam int ACCT_DESK_LSB = 0;
  localparam int ACCT_FIRM_LSB = 8;
  localparam int ACCT_KILL_BIT = 14;

  // kill command on kill_data
  localparam int KILL_OP_LSB = 0;
  localparam int KILL_LEVEL_LSB = 2;
  localparam int KILL_NODE_LSB = 5;
  localparam int KILL_TAG_LSB = 19;

  typedef enum logic [1:0] {
    OP_KILL = 2'd0,
    OP_RELEASE = 2'd1,
    OP_SESSION_DROP = 2'd2,
    OP_RESERVED = 2'd3
  } kill_op_t;

  typedef enum logic [2:0] {
    LEVEL_FIRM = 3'd0,
    LEVEL_DESK = 3'd1,
    LEVEL_ACCOUNT = 3'd2,
    LEVEL_SYMBOL = 3'd3,
    LEVEL_SESSION = 3'd4
  } kill_level_t;

  // acknowledgement status in kill_ack_data[29:27]
  typedef enum logic [2:0] {
    ACK_DONE = 3'd0,
    ACK_SUPERSEDED = 3'd1,
    ACK_INVALID = 3'd2
  } ack_status_t;

  // handle state, two bits per handle
  typedef enum logic [1:0] {
    HANDLE_FREE = 2'd0,
    HANDLE_LIVE = 2'd1,
    HANDLE_OWED = 2'd2,
    HANDLE_SENT = 2'd3
  } handle_state_t;

  // verdict bits on ord_out_verdict
  localparam int VERDICT_ACCEPT = 0;
  localparam int VERDICT_FIRM = 1;
  localparam int VERDICT_DESK = 2;
  localparam int VERDICT_ACCOUNT = 3;
  localparam int VERDICT_SYMBOL = 4;
  localparam int VERDICT_SESSION = 5;
  localparam int VERDICT_HANDLE = 6;
  localparam int VERDICT_RACE = 7;

endpackage
