// Bench definitions

package bench_pkg;

  // sizes under test
  localparam int TRACKER_ENTRIES = 48;
  localparam int SNOOP_ENTRIES = 2;
  localparam int RESERVED_ENTRIES = 4;
  localparam int TAGS_PER_CORE = (TRACKER_ENTRIES - RESERVED_ENTRIES) / 4;
  localparam int RECORDS = 16;
  localparam int RECORD_FIRST = 48;
  localparam int LINE_SLOTS = 32;
  localparam int CORES = 4;
  localparam int GLOBAL_STOPS = 32;
  localparam int CLUSTER_STOPS = 5;
  localparam int BRIDGE_CLUSTER_STOP = 4;
  localparam int WAYS = 8;
  localparam int FILTER_ENTRIES = 16384;

  // lines of one core's 256 KB L2 cache
  localparam int CACHE_LINES = 4096;

  // lanes in ring order
  localparam int LANES = 4;
  localparam int LANE_REQ = 0;
  localparam int LANE_SNP = 1;
  localparam int LANE_ACK = 2;
  localparam int LANE_DAT = 3;

  // directions
  localparam int DIRECTIONS = 4;
  localparam int DIR_EB = 0;
  localparam int DIR_WB = 1;
  localparam int DIR_CW = 2;
  localparam int DIR_CCW = 3;

  // opcodes
  localparam bit [3:0] OP_RD = 4'd1;
  localparam bit [3:0] OP_WB = 4'd2;
  localparam bit [3:0] OP_CE = 4'd3;
  localparam bit [3:0] OP_SNP = 4'd4;
  localparam bit [3:0] OP_SINV = 4'd5;
  localparam bit [3:0] OP_BINV = 4'd6;
  localparam bit [3:0] OP_SACK = 4'd7;
  localparam bit [3:0] OP_SRSP = 4'd8;
  localparam bit [3:0] OP_WBACK = 4'd9;
  localparam bit [3:0] OP_CEACK = 4'd10;
  localparam bit [3:0] OP_FILL = 4'd11;
  localparam bit [3:0] OP_WBDAT = 4'd12;

  // Background traffic between other stops uses an opcode that the bridge never sees addressed to it.
  localparam bit [3:0] OP_FILLER = 4'd15;

  // register offsets
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h04;
  localparam bit [7:0] REG_HASH = 8'h08;
  localparam bit [7:0] REG_STATUS = 8'h0C;
  localparam bit [7:0] REG_ERROR_LOG = 8'h10;
  localparam bit [7:0] REG_ERROR_INFO = 8'h14;
  localparam bit [7:0] REG_ERROR_CLEAR = 8'h18;
  localparam bit [7:0] REG_COUNTER0 = 8'h20;
  localparam bit [31:0] ID_VALUE = 32'hB1BE_0001;

  // counters
  localparam int CNT_LOOKUP = 0;
  localparam int CNT_INBOUND = 1;
  localparam int CNT_OUTBOUND = 2;
  localparam int CNT_REPLAY = 3;
  localparam int CNT_BINV = 4;
  localparam int CNT_SNOOP_HIT = 5;
  localparam int CNT_SNOOP_MISS = 6;
  localparam int CNT_CIRCULATION = 7;

  // error codes
  localparam int ERR_HASH = 1;
  localparam int ERR_UNMAPPED = 2;
  localparam int ERR_READ_ONLY = 3;
  localparam int ERR_MESSAGE = 4;
  localparam int ERR_DIRTY_SACK = 5;

  // bench state shared by every class
  int error_count;
  string first_error;
  longint cycle;

  function automatic void report_error(string text);
    error_count++;
    if (error_count == 1) begin
      first_error = text;
    end
    if (error_count <= 20) begin
      $display("BENCH ERROR at cycle %0d: %s", cycle, text);
    end
  endfunction

  typedef bit [279:0] payload_t;
  typedef bit [37:0] line_t;

  typedef struct packed {
    bit v;
    payload_t p;
  } slot_t;

  typedef slot_t [LANES-1:0] ring_port_t;

  // message fields
  function automatic bit [4:0] msg_dest(payload_t p);
    return p[4:0];
  endfunction

  function automatic bit [4:0] msg_src(payload_t p);
    return p[9:5];
  endfunction

  function automatic bit [3:0] msg_op(payload_t p);
    return p[13:10];
  endfunction

  function automatic bit [5:0] msg_txn(payload_t p);
    return p[19:14];
  endfunction

  function automatic line_t msg_line(payload_t p);
    return p[57:20];
  endfunction

  function automatic bit msg_bit20(payload_t p);
    return p[20];
  endfunction

  function automatic bit msg_bit21(payload_t p);
    return p[21];
  endfunction

  function automatic bit [255:0] msg_data(payload_t p);
    return p[279:24];
  endfunction

  // message builders
  function automatic payload_t make_request(bit [4:0] dest, bit [4:0] src, bit [3:0] op, bit [5:0] txn,
                                            line_t line);
    payload_t p;
    p = '0;
    p[4:0] = dest;
    p[9:5] = src;
    p[13:10] = op;
    p[19:14] = txn;
    p[57:20] = line;
    return p;
  endfunction

  function automatic payload_t make_ack(bit [4:0] dest, bit [4:0] src, bit [3:0] op, bit [5:0] txn,
                                        bit hit, bit dirty);
    payload_t p;
    p = '0;
    p[4:0] = dest;
    p[9:5] = src;
    p[13:10] = op;
    p[19:14] = txn;
    p[20] = dirty;
    p[21] = hit;
    return p;
  endfunction

  function automatic payload_t make_data(bit [4:0] dest, bit [4:0] src, bit [3:0] op, bit [5:0] txn,
                                         bit half, bit is_unique, bit [255:0] data);
    payload_t p;
    p = '0;
    p[4:0] = dest;
    p[9:5] = src;
    p[13:10] = op;
    p[19:14] = txn;
    p[20] = half;
    p[21] = is_unique;
    p[279:24] = data;
    return p;
  endfunction

  // Keep only the bits that a lane carries, so that payloads compare equal across the ports.
  function automatic payload_t lane_mask(int lane, payload_t p);
    payload_t m;
    m = p;
    if (lane == LANE_REQ || lane == LANE_SNP) begin
      m[279:72] = '0;
    end else if (lane == LANE_ACK) begin
      m[279:24] = '0;
    end
    return m;
  endfunction

  function automatic int lane_of_op(bit [3:0] op);
    case (op)
      OP_RD, OP_WB, OP_CE: return LANE_REQ;
      OP_SNP, OP_SINV, OP_BINV: return LANE_SNP;
      OP_SACK, OP_SRSP, OP_WBACK, OP_CEACK: return LANE_ACK;
      OP_FILL, OP_WBDAT: return LANE_DAT;
      default: return -1;
    endcase
  endfunction

  // Mix a word so that every data bit depends on line, version and half.
  function automatic bit [31:0] mix_word(line_t line, int unsigned version, bit half, int index);
    bit [31:0] h;
    h = line[31:0] ^ {line[37:32], 26'h0} ^ (version * 32'h9E37_79B1) ^ (index * 32'h85EB_CA6B);
    h = h ^ {31'h0, half} ^ 32'h5bd1_e995;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // Make a half line as the homes and cores see it: version and line in clear, the rest mixed.
  function automatic bit [255:0] line_data(line_t line, int unsigned version, bit half);
    bit [255:0] d;
    d[31:0] = version;
    d[63:32] = line[31:0];
    d[95:64] = {half, 25'h0, line[37:32]};
    for (int i = 3; i < 8; i++) begin
      d[i*32 +: 32] = mix_word(line, version, half, i);
    end
    return d;
  endfunction

  function automatic int unsigned data_version(bit [255:0] d);
    return d[31:0];
  endfunction

  // line placement
  function automatic bit [4:0] home_of(line_t line);
    return {line[15:12], 1'b1};
  endfunction

  function automatic bit [2:0] bank_of(line_t line, bit [26:0] hash);
    bit [26:0] masked;
    bit [2:0] fold;
    masked = line[37:11] & hash;
    fold = '0;
    for (int group = 0; group < 9; group++) begin
      fold = fold ^ masked[group*3 +: 3];
    end
    return line[10:8] ^ fold;
  endfunction

  function automatic bit [10:0] set_key(line_t line, bit [26:0] hash);
    return {bank_of(line, hash), line[7:0]};
  endfunction

  // Build a line with a given tag that lands in a given bank and set.
  function automatic line_t line_in_set(bit [2:0] bank, bit [7:0] set, bit [26:0] tag, bit [26:0] hash);
    line_t line;
    line = {tag, 3'b000, set};
    line[10:8] = bank ^ bank_of(line, hash);
    return line;
  endfunction

  // routing
  function automatic bit goes_east(bit [4:0] here, bit [4:0] dest);
    bit [4:0] distance;
    distance = dest - here;
    return distance <= 5'd16;
  endfunction

  function automatic int hops_between(bit [4:0] from, bit [4:0] to);
    bit [4:0] east;
    east = to - from;
    if (east <= 5'd16) begin
      return int'(east);
    end
    return 32 - int'(east);
  endfunction

  function automatic int cluster_direction_to_core(int core);
    return (core < 2) ? DIR_CW : DIR_CCW;
  endfunction

  function automatic int cluster_direction_from_core(int core);
    return (core < 2) ? DIR_CCW : DIR_CW;
  endfunction

  // tracker entry of a core's tag
  function automatic int entry_of(int core, int tag);
    return RESERVED_ENTRIES + core * TAGS_PER_CORE + tag;
  endfunction

  // SINV numbers (32 + snoop entry) and back-invalidation record numbers
  function automatic bit is_snoop_number(int txn);
    return txn >= 32 && txn < 32 + SNOOP_ENTRIES;
  endfunction

  function automatic bit is_record_number(int txn);
    return txn >= RECORD_FIRST && txn < RECORD_FIRST + RECORDS;
  endfunction

  function automatic string op_name(bit [3:0] op);
    case (op)
      OP_RD: return "RD";
      OP_WB: return "WB";
      OP_CE: return "CE";
      OP_SNP: return "SNP";
      OP_SINV: return "SINV";
      OP_BINV: return "BINV";
      OP_SACK: return "SACK";
      OP_SRSP: return "SRSP";
      OP_WBACK: return "WBACK";
      OP_CEACK: return "CEACK";
      OP_FILL: return "FILL";
      OP_WBDAT: return "WBDAT";
      OP_FILLER: return "FILLER";
      default: return $sformatf("OP%0d", op);
    endcase
  endfunction

  function automatic string direction_name(int direction);
    case (direction)
      DIR_EB: return "gr_eb";
      DIR_WB: return "gr_wb";
      DIR_CW: return "cr_cw";
      default: return "cr_ccw";
    endcase
  endfunction

  function automatic string lane_name(int lane);
    case (lane)
      LANE_REQ: return "req";
      LANE_SNP: return "snp";
      LANE_ACK: return "ack";
      default: return "dat";
    endcase
  endfunction

  function automatic string describe(payload_t p);
    return $sformatf("%s dest %0d src %0d txn %0d line %h b20 %0d b21 %0d", op_name(msg_op(p)), msg_dest(p),
                     msg_src(p), msg_txn(p), msg_line(p), p[20], p[21]);
  endfunction

endpackage
