// Bluebell-RB shared definitions

package bluebell_pkg;

  // lane widths
  localparam int REQ_W = 72;
  localparam int SNP_W = 72;
  localparam int ACK_W = 24;
  localparam int DAT_W = 280;
  localparam int DATA_W = 256;

  // header fields, common to every lane
  localparam int DEST_LO = 0;
  localparam int DEST_HI = 4;
  localparam int SRC_LO = 5;
  localparam int SRC_HI = 9;
  localparam int OP_LO = 10;
  localparam int OP_HI = 13;
  localparam int TXN_LO = 14;
  localparam int TXN_HI = 19;

  // request and snoop lanes
  localparam int ADDR_LO = 20;
  localparam int ADDR_HI = 57;
  localparam int LINE_W = 38;

  // acknowledge lane
  localparam int ACK_DIRTY = 20;
  localparam int ACK_HIT = 21;

  // data lane
  localparam int DAT_HALF = 20;
  localparam int DAT_UNIQUE = 21;
  localparam int DAT_DATA_LO = 24;

  // opcodes
  localparam logic [3:0] OP_RD = 4'h1;
  localparam logic [3:0] OP_WB = 4'h2;
  localparam logic [3:0] OP_CE = 4'h3;
  localparam logic [3:0] OP_SNP = 4'h4;
  localparam logic [3:0] OP_SINV = 4'h5;
  localparam logic [3:0] OP_BINV = 4'h6;
  localparam logic [3:0] OP_SACK = 4'h7;
  localparam logic [3:0] OP_SRSP = 4'h8;
  localparam logic [3:0] OP_WBACK = 4'h9;
  localparam logic [3:0] OP_CEACK = 4'hA;
  localparam logic [3:0] OP_FILL = 4'hB;
  localparam logic [3:0] OP_WBDAT = 4'hC;

  // ring geometry
  localparam int GLOBAL_STOPS = 32;
  localparam int CLUSTER_STOPS = 5;
  localparam int CORES = 4;
  localparam logic [4:0] BRIDGE_CLUSTER_STOP = 5'd4;

  // filter geometry
  localparam int BANKS = 8;
  localparam int SETS = 256;
  localparam int WAYS = 8;
  localparam int TAG_W = 27;
  localparam int ENTRY_W = 32;
  localparam int TAG_LO = 11;

  // filter entry fields within a 32-bit way
  localparam int WAY_PRESENCE_LO = 0;
  localparam int WAY_PRESENCE_HI = 3;
  localparam int WAY_UNIQUE = 4;
  localparam int WAY_TAG_LO = 5;
  localparam int WAY_TAG_HI = 31;

  // Reserved tracker entries: snoops at 0 and 1. Entries 2 and 3 are not
  // built, which keeps the tags of a core whole at every accepted size.
  localparam int SNOOP_ENTRIES = 2;
  localparam int SNOOP_W = $clog2(SNOOP_ENTRIES);
  localparam int RESERVED_ENTRIES = 4;

  // back-invalidation records, numbered 48 to 63 in messages
  localparam int BACKINV_RECORDS = 16;
  localparam int RECORD_W = $clog2(BACKINV_RECORDS);
  localparam int RECORD_FIRST_NUMBER = 48;
  localparam int NUMBERS = 64;

  // A record is matched on line bits 23:8 only. The set index bits already
  // drive every entry's line and set compares, so they are left out.
  localparam int RECORD_MATCH_LO = 8;
  localparam int RECORD_MATCH_W = 16;

  // top bits of a SINV number (32 + entry) and of a BINV number (48 + record)
  localparam logic [5-SNOOP_W:0] SINV_PREFIX = 1 << (5 - SNOOP_W);
  localparam logic [5-RECORD_W:0] BINV_PREFIX = (6 - RECORD_W)'(RECORD_FIRST_NUMBER >> RECORD_W);

  // lookup kinds
  localparam logic [1:0] LOOKUP_FILL = 2'd0;
  localparam logic [1:0] LOOKUP_CLEAR = 2'd1;
  localparam logic [1:0] LOOKUP_SNOOP = 2'd2;

  // inbound buffer
  localparam int BUFFER_LINES = 32;

  // home stop of a line: odd global stops
  function automatic logic [4:0] home_stop(input logic [LINE_W-1:0] line);
    return {line[15:12], 1'b1};
  endfunction

  // bank of a line: index bits folded with the masked tag
  function automatic logic [2:0] bank_of(input logic [LINE_W-1:0] line, input logic [TAG_W-1:0] hash_mask);
    logic [TAG_W-1:0] masked;
    logic [2:0] fold;
    masked = line[LINE_W-1:TAG_LO] & hash_mask;
    fold = 3'd0;
    for (int group = 0; group < TAG_W / 3; group++) begin
      fold = fold ^ masked[group*3 +: 3];
    end
    return line[10:8] ^ fold;
  endfunction

  // global direction: 1 for eastbound, ties go east
  function automatic logic go_east(input logic [4:0] here, input logic [4:0] dest);
    logic [4:0] distance;
    distance = dest - here;
    return distance <= 5'd16;
  endfunction

  // cluster direction toward a core: 1 for clockwise
  function automatic logic go_clockwise(input logic [1:0] core);
    return core < 2'd2;
  endfunction

endpackage
