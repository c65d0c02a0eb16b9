// Encodings, records and helpers of the bisha_ksg testbench
package ksg_tb_pkg;

  // sizes
  localparam int HANDLES = 2048;
  localparam int ACCOUNTS = 4096;
  localparam int NODE_SPACE = 16384;
  localparam int COUNTERS = 16;
  localparam int VERDICT_LATENCY = 5;

  // kill levels, operations and acknowledgement status
  localparam int FIRM = 0;
  localparam int DESK = 1;
  localparam int ACCOUNT = 2;
  localparam int SYMBOL = 3;
  localparam int SESSION = 4;

  localparam int OP_KILL = 0;
  localparam int OP_RELEASE = 1;
  localparam int OP_DROP = 2;
  localparam int OP_INVALID = 3;

  localparam int ST_DONE = 0;
  localparam int ST_SUPERSEDED = 1;
  localparam int ST_INVALID = 2;

  // acknowledgement bounds with the kill manager idle
  localparam int ACK_FLOP_BOUND = 4;
  localparam int ACK_TABLE_BOUND = 12;

  // verdict bits
  localparam int V_ACCEPT = 0;
  localparam int V_HANDLE = 6;
  localparam int V_RACE = 7;

  // ring registers
  localparam int R_ID = 'h000;
  localparam int R_SCRATCH = 'h001;
  localparam int R_STATUS = 'h002;
  localparam int R_ERROR = 'h003;
  localparam int R_ACCT_INDEX = 'h004;
  localparam int R_ACCT_VALUE = 'h005;
  localparam int R_CONFIG = 'h006;
  localparam int R_SNAP = 'h008;
  localparam int R_COUNT = 'h010;
  localparam logic [15:0] RING_ID = 16'h4B53;

  // clock pins of the fourteen macro models (the register files have two)
  localparam int MACRO_CLOCK_PINS = 18;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [31:0] IDCODE = 32'h1B15_0001;

  // counters
  localparam int C_ORDERS = 0;
  localparam int C_ACCEPTED = 1;
  localparam int C_REJECTED = 2;
  localparam int C_KILLS = 3;
  localparam int C_RELEASES = 4;
  localparam int C_DROPS = 5;
  localparam int C_CANCELS = 6;
  localparam int C_RETIRES = 10;
  localparam int C_HANDLE_BUSY = 11;
  localparam int C_PASSES = 12;
  localparam int C_FLUSHES = 13;
  localparam int C_STALE = 14;
  localparam int C_QUEUE_FULL = 15;

  // case file steps, one 128-bit word each, opcode in bits 127:120
  localparam int K_END = 'h00;
  localparam int K_ORDER = 'h01;
  localparam int K_KILL = 'h02;
  localparam int K_RETIRE = 'h03;
  localparam int K_CREDIT = 'h04;
  localparam int K_WAIT = 'h05;
  localparam int K_SYNC = 'h06;
  localparam int K_DRAIN = 'h07;
  localparam int K_CANCEL = 'h08;
  localparam int K_CANCEL_CHECK = 'h09;
  localparam int K_ACCOUNT = 'h0A;
  localparam int K_RING_WRITE = 'h0B;
  localparam int K_RING_READ = 'h0C;
  localparam int K_COUNT = 'h0D;
  localparam int K_SNAP_CHECK = 'h0E;
  localparam int K_MARK = 'h0F;
  localparam int K_CREDIT_AUTO = 'h10;
  localparam int K_ACCOUNT_WAIT = 'h11;
  localparam int K_READY_CHECK = 'h12;
  localparam int K_PRINT = 'h13;

  // one order from its transfer to its retire
  typedef struct {
    logic [127:0] data;
    int n;
    int v;
    bit done;
    bit accepted;
    logic [7:0] verdict;
    int handle;
    int port;
    int firm;
    int desk;
    int account;
    int symbol;
    int session;
    int retired;
    int cancels;
    int cancel_at;
    bit has_expect;
    logic [7:0] expect_verdict;
    logic [7:0] expect_care;
  } order_t;

  // one command from its transfer to its acknowledgement
  typedef struct {
    logic [31:0] data;
    int c;
    int a;
    bit acked;
    int status;
    bit invalid;
    int op;
    int level;
    int node;
    bit bounded;
    int expect_status;
    int min_latency;
    int max_latency;
    int ready_at;
  } command_t;

  // queued stimulus of the core ports
  typedef struct {
    logic [127:0] data;
    bit has_expect;
    logic [7:0] expect_verdict;
    logic [7:0] expect_care;
  } order_item_t;

  typedef struct {
    logic [31:0] data;
    int expect_status;
    int min_latency;
    int max_latency;
  } command_item_t;

  function automatic int node_key(int level, int node);
    return level * NODE_SPACE + node;
  endfunction

  function automatic int node_limit(int level);
    case (level)
      FIRM: return 64;
      DESK: return 256;
      ACCOUNT: return 4096;
      SYMBOL: return 16384;
      SESSION: return 256;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] kill_word(int op, int level, int node, int tag);
    logic [31:0] word;
    word = '0;
    word[1:0] = op[1:0];
    word[4:2] = level[2:0];
    word[18:5] = node[13:0];
    word[26:19] = tag[7:0];
    return word;
  endfunction

  // INVALID by the command's own fields
  function automatic bit kill_invalid(logic [31:0] word);
    int op;
    int level;
    int node;
    op = word[1:0];
    level = word[4:2];
    node = word[18:5];
    if (op == OP_INVALID) return 1;
    if (op == OP_DROP) return node >= 256;
    if (level > SESSION) return 1;
    return node >= node_limit(level);
  endfunction

  // the level whose flag a valid command changes
  function automatic int kill_level(logic [31:0] word);
    return (word[1:0] == OP_DROP) ? SESSION : int'(word[4:2]);
  endfunction

  function automatic logic [127:0] order_word(int handle, int session, int account, int symbol, int port, int side,
                                              logic [79:0] payload);
    logic [127:0] word;
    word = '0;
    word[10:0] = handle[10:0];
    word[18:11] = session[7:0];
    word[30:19] = account[11:0];
    word[44:31] = symbol[13:0];
    word[46:45] = port[1:0];
    word[47] = side[0];
    word[127:48] = payload;
    return word;
  endfunction

  // a case step's payload seed spread over the 80 payload bits
  function automatic logic [79:0] payload_of(logic [15:0] seed);
    return {seed, ~seed, seed ^ 16'h5AC3, {seed[7:0], seed[15:8]}, seed + 16'h1234};
  endfunction

  function automatic logic [15:0] ring_header(int address, int hops, bit write, bit served);
    logic [15:0] word;
    word[9:0] = address[9:0];
    word[13:10] = hops[3:0];
    word[14] = write;
    word[15] = served;
    return word;
  endfunction

  function automatic string level_name(int level);
    case (level)
      FIRM: return "firm";
      DESK: return "desk";
      ACCOUNT: return "account";
      SYMBOL: return "symbol";
      SESSION: return "session";
      default: return "level?";
    endcase
  endfunction

  function automatic string status_name(int status);
    case (status)
      ST_DONE: return "DONE";
      ST_SUPERSEDED: return "SUPERSEDED";
      ST_INVALID: return "INVALID";
      default: return "status?";
    endcase
  endfunction

endpackage
