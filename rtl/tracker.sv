// Transaction tracker

module tracker
  import bluebell_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [4:0] stop_id,
  input  logic [TAG_W-1:0] hash_mask,

  // cluster ring clockwise ejects
  input  logic [REQ_W-1:0] cr_cw_eject_req,
  input  logic cr_cw_eject_req_v,
  output logic cr_cw_eject_req_ready,
  input  logic [SNP_W-1:0] cr_cw_eject_snp,
  input  logic cr_cw_eject_snp_v,
  output logic cr_cw_eject_snp_ready,
  input  logic [ACK_W-1:0] cr_cw_eject_ack,
  input  logic cr_cw_eject_ack_v,
  output logic cr_cw_eject_ack_ready,

  // cluster ring counterclockwise ejects
  input  logic [REQ_W-1:0] cr_ccw_eject_req,
  input  logic cr_ccw_eject_req_v,
  output logic cr_ccw_eject_req_ready,
  input  logic [SNP_W-1:0] cr_ccw_eject_snp,
  input  logic cr_ccw_eject_snp_v,
  output logic cr_ccw_eject_snp_ready,
  input  logic [ACK_W-1:0] cr_ccw_eject_ack,
  input  logic cr_ccw_eject_ack_v,
  output logic cr_ccw_eject_ack_ready,

  // global ring eastbound ejects
  input  logic [REQ_W-1:0] gr_eb_eject_req,
  input  logic gr_eb_eject_req_v,
  output logic gr_eb_eject_req_ready,
  input  logic [SNP_W-1:0] gr_eb_eject_snp,
  input  logic gr_eb_eject_snp_v,
  output logic gr_eb_eject_snp_ready,
  input  logic [ACK_W-1:0] gr_eb_eject_ack,
  input  logic gr_eb_eject_ack_v,
  output logic gr_eb_eject_ack_ready,

  // global ring westbound ejects
  input  logic [REQ_W-1:0] gr_wb_eject_req,
  input  logic gr_wb_eject_req_v,
  output logic gr_wb_eject_req_ready,
  input  logic [SNP_W-1:0] gr_wb_eject_snp,
  input  logic gr_wb_eject_snp_v,
  output logic gr_wb_eject_snp_ready,
  input  logic [ACK_W-1:0] gr_wb_eject_ack,
  input  logic gr_wb_eject_ack_v,
  output logic gr_wb_eject_ack_ready,

  // global ring injection
  output logic [REQ_W-1:0] gr_eb_inject_req,
  output logic gr_eb_inject_req_v,
  input  logic gr_eb_inject_req_grant,
  output logic [ACK_W-1:0] gr_eb_inject_ack,
  output logic gr_eb_inject_ack_v,
  input  logic gr_eb_inject_ack_grant,
  output logic [REQ_W-1:0] gr_wb_inject_req,
  output logic gr_wb_inject_req_v,
  input  logic gr_wb_inject_req_grant,
  output logic [ACK_W-1:0] gr_wb_inject_ack,
  output logic gr_wb_inject_ack_v,
  input  logic gr_wb_inject_ack_grant,

  // cluster ring injection
  output logic [SNP_W-1:0] cr_cw_inject_snp,
  output logic cr_cw_inject_snp_v,
  input  logic cr_cw_inject_snp_grant,
  output logic [ACK_W-1:0] cr_cw_inject_ack,
  output logic cr_cw_inject_ack_v,
  input  logic cr_cw_inject_ack_grant,
  output logic [SNP_W-1:0] cr_ccw_inject_snp,
  output logic cr_ccw_inject_snp_v,
  input  logic cr_ccw_inject_snp_grant,
  output logic [ACK_W-1:0] cr_ccw_inject_ack,
  output logic cr_ccw_inject_ack_v,
  input  logic cr_ccw_inject_ack_grant,

  // filter bank issue
  input  logic [BANKS-1:0] bank_ready,
  output logic issue_v,
  output logic [2:0] issue_bank,
  output logic [1:0] issue_kind,
  output logic [LINE_W-1:0] issue_line,
  output logic [1:0] issue_core,
  output logic issue_unique,
  output logic [WAYS-1:0] issue_busy_ways,
  output logic [5:0] issue_id,

  // filter bank results
  input  logic [BANKS-1:0] result_v,
  input  logic [BANKS-1:0][1:0] result_kind,
  input  logic [BANKS-1:0][5:0] result_id,
  input  logic [BANKS-1:0] result_replay,
  input  logic [BANKS-1:0] result_hit,
  input  logic [BANKS-1:0][2:0] result_way,
  input  logic [BANKS-1:0][3:0] result_presence,
  input  logic [BANKS-1:0] result_unique,
  input  logic [BANKS-1:0] result_victim_v,
  input  logic [BANKS-1:0][LINE_W-1:0] result_victim_line,
  input  logic [BANKS-1:0][3:0] result_victim_presence,
  input  logic [BANKS-1:0] result_victim_unique,
  output logic backinv_available,
  output logic snoop_available,

  // inbound buffer
  input  logic [1:0] fill_arrived_v,
  input  logic [1:0][5:0] fill_arrived_entry,
  input  logic [1:0] fill_arrived_unique,
  input  logic [1:0] fill_refused_v,
  input  logic [1:0][5:0] fill_refused_entry,
  input  logic [1:0] fill_sent_v,
  input  logic [1:0][5:0] fill_sent_entry,
  input  logic [1:0] slots_freed,
  output logic [TRACKER_ENTRIES-1:0] read_open,
  output logic fill_done_v,
  output logic [5:0] fill_done_entry,

  // outbound staging
  input  logic [1:0] flit_sent_v,
  input  logic [1:0][5:0] flit_sent_entry,
  output logic [NUMBERS-1:0] data_expected,
  output logic [NUMBERS-1:0][4:0] entry_dest,
  output logic [NUMBERS-1:0] entry_dest_east,
  output logic [NUMBERS-1:0][5:0] entry_txn,

  // status, events and errors
  output logic tracker_empty,
  output logic [5:0] open_entries,
  output logic event_lookup,
  output logic event_replay,
  output logic [1:0] event_backinv,
  output logic event_snoop_hit,
  output logic event_snoop_miss,
  output logic error_v,
  output logic [3:0] error_code,
  output logic [19:0] error_info
);

  localparam int T = TRACKER_ENTRIES;
  localparam int K = (T - RESERVED_ENTRIES) / CORES;
  localparam int TAG_BITS = $clog2(K);
  localparam int CLUSTER_SIDE = 2 * K;
  localparam int REQUEST_SLOT_W = 1 + 6 + LINE_W;
  localparam int INVALIDATIONS = SNOOP_ENTRIES + BACKINV_RECORDS;
  localparam int HOME_OFFERS = T + 1;
  localparam int SNOOP_SLOT_W = 2 + 6 + LINE_W;
  localparam int CORE_OFFERS = 2 * INVALIDATIONS;
  localparam int SRSP_SLOT_W = 5 + 6 + 1 + 1;
  localparam int ANSWER_SLOT_W = 2 + 1 + TAG_BITS;
  localparam int ERROR_SOURCES = 12;
  localparam logic [3:0] ERROR_UNEXPECTED = 4'd4;
  localparam logic [3:0] ERROR_DIRTY = 4'd5;

  // Directions are indexed 0 for eastbound or clockwise, 1 for westbound or
  // counterclockwise. Cores 0 and 1 reach the bridge counterclockwise.

  // eject lanes as arrays
  logic [1:0] cluster_req_v;
  logic [1:0][REQ_W-1:0] cluster_req;
  logic [1:0] cluster_snp_v;
  logic [1:0][SNP_W-1:0] cluster_snp;
  logic [1:0] cluster_ack_v;
  logic [1:0][ACK_W-1:0] cluster_ack;
  logic [1:0] global_req_v;
  logic [1:0][REQ_W-1:0] global_req;
  logic [1:0] global_snp_v;
  logic [1:0][SNP_W-1:0] global_snp;
  logic [1:0] global_ack_v;
  logic [1:0][ACK_W-1:0] global_ack;

  // cluster requests, one cycle after ejection
  logic [1:0] request_v;
  logic [1:0][4:0] request_source;
  logic [1:0][3:0] request_opcode;
  logic [1:0][5:0] request_txn;
  logic [1:0][LINE_W-1:0] request_line;
  logic [1:0][2:0] request_bank;
  logic [1:0] request_east;
  logic [1:0] request_taken;
  logic [1:0] arriving_form;
  logic [1:0] request_writeback;

  // entries
  logic [T-1:0] entry_busy;
  logic [T-1:0][LINE_W-1:0] entry_line;
  logic [T-1:0][2:0] entry_bank;
  logic [T-1:0][2:0] entry_way;
  logic [T-1:0] entry_east;
  logic [T-1:RESERVED_ENTRIES] number_east;
  logic [T-1:0] entry_read;
  logic [T-1:0] entry_clean_evict;
  logic [T-1:0] entry_unique;
  logic [T-1:0] allocate;
  logic [T-1:0] lookup_request;
  logic [T-1:0] snoop_block;
  logic [T-1:0] fill_block;
  logic [T-1:0] fill_in_flight;
  logic [T-1:0] way_busy;
  logic [T-1:0] request_want;
  logic [T-1:0] request_sent;
  logic [T-1:0] answer_want;
  logic [T-1:0] answer_sent;
  logic [T-1:0] lookup_started;

  // snoop entries and back-invalidation records, in that order
  logic [INVALIDATIONS-1:0] invalidation_allocate;
  logic [INVALIDATIONS-1:0] invalidation_busy;
  logic [INVALIDATIONS-1:0][LINE_W-1:0] invalidation_line;
  logic [INVALIDATIONS-1:0] invalidation_unique;
  logic [INVALIDATIONS-1:0] invalidation_east;
  logic [INVALIDATIONS-1:0] invalidation_dirty;
  logic [INVALIDATIONS-1:0][3:0] message_want;
  logic [INVALIDATIONS-1:0][3:0] message_sent;
  logic [INVALIDATIONS-1:0][3:0] sack_expected;
  logic [INVALIDATIONS-1:0][3:0] sack_v;
  logic [INVALIDATIONS-1:0][3:0] sack_dirty;
  logic [INVALIDATIONS-1:0] response_want;
  logic [INVALIDATIONS-1:0] response_sent;
  logic [BACKINV_RECORDS-1:0] record_busy;
  logic [BACKINV_RECORDS-1:0][RECORD_MATCH_W-1:0] record_match_line;
  logic [BACKINV_RECORDS-1:0] record_request_sent;
  logic [BACKINV_RECORDS-1:0] record_want;
  logic [BACKINV_RECORDS-1:0] record_pick;
  logic [LINE_W-1:0] record_pick_line;
  logic [RECORD_W-1:0] record_pick_index;
  logic record_pick_east;

  // views by number: entries 0 to T - 1, records 48 to 63
  logic [NUMBERS-1:0] number_data_expected;
  logic [NUMBERS-1:0][4:0] number_dest;
  logic [NUMBERS-1:0][5:0] number_txn;
  logic [NUMBERS-1:0] writeback_granted_number;

  // snoop queues
  logic [1:0] queue_push;
  logic [1:0] queue_full;
  logic [1:0] queue_empty;
  logic [1:0] queue_request;
  logic [1:0][LINE_W-1:0] queue_line;
  logic [1:0][2:0] queue_bank;
  logic [1:0][4:0] queue_source;
  logic [1:0][5:0] queue_txn;
  logic [1:0] queue_east;
  logic [1:0] queue_ended;
  logic [1:0] queue_pop;

  // merged lookup result
  logic any_v;
  logic [1:0] any_kind;
  logic [5:0] any_id;
  logic any_replay;
  logic any_hit;
  logic [2:0] any_way;
  logic [3:0] any_presence;
  logic any_unique;
  logic any_victim_v;
  logic [LINE_W-1:0] any_victim_line;
  logic [3:0] any_victim_presence;
  logic any_victim_unique;
  logic [BACKINV_RECORDS-1:0] backinv_free;
  logic [BACKINV_RECORDS-1:0] backinv_first;
  logic [SNOOP_ENTRIES-1:0] snoop_free;
  logic [SNOOP_ENTRIES-1:0] snoop_first;
  logic result_fill_due;
  logic result_snoop_due;
  logic snoop_hit;
  logic snoop_miss;
  logic miss_loaded;
  logic victim_taken;
  logic victim_east;
  logic head_queue;
  logic [LINE_W-1:0] head_line;
  logic [4:0] head_source;
  logic [5:0] head_txn;
  logic head_east;

  // injection
  logic [1:0][HOME_OFFERS-1:0] home_offer;
  logic [1:0][HOME_OFFERS-1:0] home_pick;
  logic [1:0][REQUEST_SLOT_W-1:0] home_data;
  logic [1:0] home_loaded;
  logic [1:0] home_v;
  logic [1:0][REQUEST_SLOT_W-1:0] home_message;
  logic [1:0] home_grant;
  logic [1:0] home_is_read;
  logic [1:0] reads_sent;
  logic [5:0] credits_taken;
  logic [5:0] credits_taken_next;
  logic credits_two_free;
  logic [1:0] writeback_registered;
  logic [1:0] writeback_granted;
  logic [1:0][5:0] writeback_granted_slot;
  logic [T-1:0] writeback_unsent;
  logic [SNOOP_ENTRIES-1:0] srsp_blocked;
  logic [1:0][CORE_OFFERS-1:0] core_offer;
  logic [1:0][CORE_OFFERS-1:0] core_pick;
  logic [1:0][SNOOP_SLOT_W-2:0] core_data;
  logic [1:0][SNOOP_SLOT_W-2:0] core_queued;
  logic [1:0] core_loaded;
  logic [1:0] core_v;
  logic [1:0][SNOOP_SLOT_W-1:0] core_message;
  logic [1:0] core_grant;
  logic [1:0][SNOOP_ENTRIES-1:0] srsp_offer;
  logic [1:0][SNOOP_ENTRIES-1:0] srsp_pick;
  logic [1:0] srsp_entry_offer;
  logic [1:0] srsp_miss_offer;
  logic [1:0][SRSP_SLOT_W-1:0] srsp_data;
  logic [1:0] srsp_loaded;
  logic [1:0] srsp_v;
  logic [1:0][SRSP_SLOT_W-1:0] srsp_message;
  logic [1:0] srsp_grant;
  logic [1:0][CLUSTER_SIDE-1:0] answer_offer;
  logic [1:0][CLUSTER_SIDE-1:0] answer_pick;
  logic [1:0][ANSWER_SLOT_W-1:0] answer_data;
  logic [1:0] answer_loaded;
  logic [1:0] answer_v;
  logic [1:0][ANSWER_SLOT_W-1:0] answer_message;
  logic [1:0] answer_grant;
  logic [1:0] core_backinv;

  // entry decoders
  logic [1:0][T-1:0] arrived_select;
  logic [1:0][T-1:0] refused_select;
  logic [1:0][T-1:0] fill_sent_select;
  logic [1:0][NUMBERS-1:0] flit_sent_select;
  logic [T-1:0] result_select;

  // errors
  logic [1:0] ack_form;
  logic [1:0] ack_taken;
  logic [1:0] ack_dirty_refused;
  logic [ERROR_SOURCES-1:0] error_flag;
  logic [ERROR_SOURCES-1:0][3:0] error_code_of;
  logic [ERROR_SOURCES-1:0][19:0] error_info_of;
  logic [3:0] error_code_next;
  logic [19:0] error_info_next;

  // status
  logic [5:0] busy_count;

  // Core of a cluster entry
  function automatic logic [1:0] core_of(input int e);
    return 2'((e - RESERVED_ENTRIES) / K);
  endfunction

  // Tag of a cluster entry
  function automatic logic [5:0] tag_of(input int e);
    return 6'((e - RESERVED_ENTRIES) % K);
  endfunction

  // Number of a snoop entry or record in the views by number
  function automatic int number_of(input int v);
    return (v < SNOOP_ENTRIES) ? v : RECORD_FIRST_NUMBER + v - SNOOP_ENTRIES;
  endfunction

  // Number of a SINV (32 + entry) or BINV (48 + record)
  function automatic logic [5:0] message_number_of(input int v);
    return (v < SNOOP_ENTRIES) ? {SINV_PREFIX, SNOOP_W'(v)} : {BINV_PREFIX, RECORD_W'(v - SNOOP_ENTRIES)};
  endfunction

  // Direction on which a core reaches the bridge
  function automatic int arrival_of(input logic [1:0] core);
    return (core < 2) ? 1 : 0;
  endfunction

  // gather eject lanes
  assign cluster_req_v = {cr_ccw_eject_req_v, cr_cw_eject_req_v};
  assign cluster_req = {cr_ccw_eject_req, cr_cw_eject_req};
  assign cluster_snp_v = {cr_ccw_eject_snp_v, cr_cw_eject_snp_v};
  assign cluster_snp = {cr_ccw_eject_snp, cr_cw_eject_snp};
  assign cluster_ack_v = {cr_ccw_eject_ack_v, cr_cw_eject_ack_v};
  assign cluster_ack = {cr_ccw_eject_ack, cr_cw_eject_ack};
  assign global_req_v = {gr_wb_eject_req_v, gr_eb_eject_req_v};
  assign global_req = {gr_wb_eject_req, gr_eb_eject_req};
  assign global_snp_v = {gr_wb_eject_snp_v, gr_eb_eject_snp_v};
  assign global_snp = {gr_wb_eject_snp, gr_eb_eject_snp};
  assign global_ack_v = {gr_wb_eject_ack_v, gr_eb_eject_ack_v};
  assign global_ack = {gr_wb_eject_ack, gr_eb_eject_ack};

  // Take every message on these lanes and drop unexpected ones
  assign cr_cw_eject_req_ready = 1'b1;
  assign cr_ccw_eject_req_ready = 1'b1;
  assign cr_cw_eject_snp_ready = 1'b1;
  assign cr_ccw_eject_snp_ready = 1'b1;
  assign cr_cw_eject_ack_ready = 1'b1;
  assign cr_ccw_eject_ack_ready = 1'b1;
  assign gr_eb_eject_req_ready = 1'b1;
  assign gr_wb_eject_req_ready = 1'b1;
  assign gr_eb_eject_ack_ready = 1'b1;
  assign gr_wb_eject_ack_ready = 1'b1;

  // register cluster requests
  always_ff @(posedge clk) begin
    if (rst) begin
      request_v <= '0;
    end else begin
      request_v <= cluster_req_v;
    end
  end

  always_ff @(posedge clk) begin
    request_source[0] <= cluster_req[0][SRC_HI:SRC_LO];
    request_opcode[0] <= cluster_req[0][OP_HI:OP_LO];
    request_txn[0] <= cluster_req[0][TXN_HI:TXN_LO];
    request_line[0] <= cluster_req[0][ADDR_HI:ADDR_LO];
    request_source[1] <= cluster_req[1][SRC_HI:SRC_LO];
    request_opcode[1] <= cluster_req[1][OP_HI:OP_LO];
    request_txn[1] <= cluster_req[1][TXN_HI:TXN_LO];
    request_line[1] <= cluster_req[1][ADDR_HI:ADDR_LO];
    request_writeback[0] <= cluster_req[0][OP_HI:OP_LO] == OP_WB;
    request_writeback[1] <= cluster_req[1][OP_HI:OP_LO] == OP_WB;
    request_east[0] <= go_east(stop_id, home_stop(cluster_req[0][ADDR_HI:ADDR_LO]));
    request_east[1] <= go_east(stop_id, home_stop(cluster_req[1][ADDR_HI:ADDR_LO]));
  end

  // Check the form of an ejected request before its register, so that each
  // entry registers whether the request is its own.
  for (genvar d = 0; d < 2; d++) begin : arriving_decode
    logic [4:0] source;
    logic [3:0] opcode;
    logic [5:0] txn;
    logic source_ok;
    logic opcode_ok;
    logic tag_ok;

    assign source = cluster_req[d][SRC_HI:SRC_LO];
    assign opcode = cluster_req[d][OP_HI:OP_LO];
    assign txn = cluster_req[d][TXN_HI:TXN_LO];
    assign source_ok = source[4:2] == 3'd0 && source[1] == (d == 0);
    assign opcode_ok = opcode == OP_RD || opcode == OP_WB || opcode == OP_CE;
    assign tag_ok = txn < 6'(K);
    assign arriving_form[d] = cluster_req_v[d] && source_ok && opcode_ok && tag_ok;
  end

  // precompute bank
  for (genvar d = 0; d < 2; d++) begin : request_decode
    assign request_bank[d] = bank_of(request_line[d], hash_mask);
  end

  // Decode entry numbers once for all entries
  for (genvar k = 0; k < 2; k++) begin : event_decode
    assign arrived_select[k] = fill_arrived_v[k] ? (T'(1) << fill_arrived_entry[k]) : '0;
    assign refused_select[k] = fill_refused_v[k] ? (T'(1) << fill_refused_entry[k]) : '0;
    assign fill_sent_select[k] = fill_sent_v[k] ? (T'(1) << fill_sent_entry[k]) : '0;
    assign flit_sent_select[k] = flit_sent_v[k] ? (NUMBERS'(1) << flit_sent_entry[k]) : '0;
  end

  assign result_select = (any_v && any_kind != LOOKUP_SNOOP) ? (T'(1) << any_id) : '0;

  // Snoop entries at 0 to 3, then the back-invalidation records
  for (genvar v = 0; v < INVALIDATIONS; v++) begin : invalidation
    localparam bit BACKINV = v >= SNOOP_ENTRIES;
    localparam int N = number_of(v);
    logic [1:0] flits;

    assign flits = 2'(flit_sent_select[0][N]) + 2'(flit_sent_select[1][N]);

    invalidation_entry #(
      .NUMBER(N),
      .BACKINV(BACKINV)
    ) entry (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .allocate(invalidation_allocate[v]),
      .allocate_line(BACKINV ? any_victim_line : head_line),
      .allocate_presence(BACKINV ? any_victim_presence : any_presence),
      .allocate_unique(BACKINV ? any_victim_unique : any_unique),
      .allocate_source(head_source),
      .allocate_txn(head_txn),
      .allocate_east(BACKINV ? victim_east : head_east),
      .message_sent(message_sent[v]),
      .sack_v(sack_v[v]),
      .sack_dirty(sack_dirty[v]),
      .flit_sent(flits),
      .response_sent(response_sent[v]),
      .writeback_granted(writeback_granted_number[N]),
      .busy(invalidation_busy[v]),
      .line(invalidation_line[v]),
      .line_unique(invalidation_unique[v]),
      .east(invalidation_east[v]),
      .destination(number_dest[N]),
      .txn(number_txn[N]),
      .dirty(invalidation_dirty[v]),
      .message_want(message_want[v]),
      .sack_expected(sack_expected[v]),
      .response_want(response_want[v]),
      .data_expected(number_data_expected[N])
    );
  end

  // snoop entries as tracker entries, and the two entries not built
  for (genvar r = 0; r < RESERVED_ENTRIES; r++) begin : reserved
    if (r < SNOOP_ENTRIES) begin : snoop
      assign allocate[r] = invalidation_allocate[r];
      assign entry_busy[r] = invalidation_busy[r];
      assign entry_line[r] = invalidation_line[r];
      assign entry_unique[r] = invalidation_unique[r];
      assign entry_east[r] = invalidation_east[r];
      assign response_sent[r] = (srsp_loaded[0] && srsp_entry_offer[0] && srsp_pick[0][r]) || (srsp_loaded[1] && srsp_entry_offer[1] && srsp_pick[1][r]);
    end else begin : unused
      assign allocate[r] = 1'b0;
      assign entry_busy[r] = 1'b0;
      assign entry_line[r] = '0;
      assign entry_unique[r] = 1'b0;
      assign entry_east[r] = 1'b0;
      assign number_data_expected[r] = 1'b0;
      assign number_dest[r] = '0;
      assign number_txn[r] = '0;
    end

    assign entry_bank[r] = '0;
    assign entry_way[r] = '0;
    assign entry_read[r] = 1'b0;
    assign entry_clean_evict[r] = 1'b0;
    assign lookup_request[r] = (r < 2) ? queue_request[r % 2] : 1'b0;
    assign snoop_block[r] = entry_busy[r];
    assign fill_block[r] = entry_busy[r];
    assign fill_in_flight[r] = 1'b0;
    assign way_busy[r] = 1'b0;
    assign request_want[r] = 1'b0;
    assign answer_want[r] = 1'b0;
    assign read_open[r] = 1'b0;
  end

  // back-invalidation records
  for (genvar r = 0; r < BACKINV_RECORDS; r++) begin : records
    assign record_busy[r] = invalidation_busy[SNOOP_ENTRIES + r];
    assign record_match_line[r] = invalidation_line[SNOOP_ENTRIES + r][RECORD_MATCH_LO +: RECORD_MATCH_W];
    assign response_sent[SNOOP_ENTRIES + r] = record_request_sent[r];
  end

  // tie off numbers between the entries and the records
  for (genvar n = T; n < RECORD_FIRST_NUMBER; n++) begin : unused_numbers
    assign number_data_expected[n] = 1'b0;
    assign number_dest[n] = '0;
    assign number_txn[n] = '0;
  end

  // Cluster entries: core c, tag t at 4 + c*K + t
  for (genvar e = RESERVED_ENTRIES; e < T; e++) begin : cluster
    localparam int D = arrival_of(core_of(e));
    logic target_next;
    logic target;
    logic [1:0] arrived;
    logic arrived_unique;
    logic [1:0] fills;
    logic [1:0] flits;
    logic ended;

    // Register whether the arriving request is aimed at this entry, so that
    // allocation is that bit and the live busy bit.
    assign target_next = arriving_form[D] && cluster_req[D][SRC_LO +: 2] == core_of(e) && cluster_req[D][TXN_HI:TXN_LO] == tag_of(e);

    always_ff @(posedge clk) begin
      if (rst) begin
        target <= 1'b0;
      end else begin
        target <= target_next;
      end
    end

    assign allocate[e] = target && !entry_busy[e];

    // count data flits for this entry
    assign arrived = 2'(arrived_select[0][e]) + 2'(arrived_select[1][e]);
    assign arrived_unique = (arrived_select[0][e] && fill_arrived_unique[0]) || (arrived_select[1][e] && fill_arrived_unique[1]);
    assign fills = 2'(fill_sent_select[0][e]) + 2'(fill_sent_select[1][e]);
    assign flits = 2'(flit_sent_select[0][e]) + 2'(flit_sent_select[1][e]);

    // lookup results for this entry
    assign ended = result_select[e];

    cluster_entry entry (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .allocate(allocate[e]),
      .allocate_opcode(request_opcode[D]),
      .allocate_line(request_line[D]),
      .allocate_bank(request_bank[D]),
      .allocate_east(request_east[D]),
      .writeback_arriving(target_next && cluster_req[D][OP_HI:OP_LO] == OP_WB),
      .fill_arrived(arrived),
      .fill_arrived_unique(arrived_unique),
      .fill_refused(refused_select[0][e] || refused_select[1][e]),
      .fill_sent(fills),
      .flit_sent(flits),
      .lookup_started(lookup_started[e]),
      .lookup_ended(ended),
      .lookup_completed(ended && !any_replay),
      .lookup_way(any_way),
      .request_sent(request_sent[e]),
      .writeback_granted(writeback_granted_number[e]),
      .answer_sent(answer_sent[e]),
      .busy(entry_busy[e]),
      .is_read(entry_read[e]),
      .is_clean_evict(entry_clean_evict[e]),
      .line(entry_line[e]),
      .bank(entry_bank[e]),
      .east(entry_east[e]),
      .fill_unique(entry_unique[e]),
      .way(entry_way[e]),
      .lookup_request(lookup_request[e]),
      .request_want(request_want[e]),
      .answer_want(answer_want[e]),
      .read_open(read_open[e]),
      .data_expected(number_data_expected[e]),
      .snoop_block(snoop_block[e]),
      .fill_block(fill_block[e]),
      .way_busy(way_busy[e]),
      .fill_in_flight(fill_in_flight[e]),
      .writeback_unsent(writeback_unsent[e])
    );

    // Take the home from the request register until the entry holds the line
    assign number_dest[e] = entry_busy[e] ? home_stop(entry_line[e]) : home_stop(request_line[D]);
    assign number_east[e] = entry_busy[e] ? entry_east[e] : request_east[D];
    assign number_txn[e] = 6'(e);
  end

  // note requests taken
  for (genvar d = 0; d < 2; d++) begin : request_accept
    always_comb begin
      request_taken[d] = 1'b0;
      for (int e = RESERVED_ENTRIES; e < T; e++) begin
        if (arrival_of(core_of(e)) == d) begin
          request_taken[d] = request_taken[d] | allocate[e];
        end
      end
    end
  end

  assign data_expected = number_data_expected;
  assign entry_dest = number_dest;

  // Give the global direction of each number's destination as number_dest gives the stop.
  for (genvar n = 0; n < NUMBERS; n++) begin : gen_dest_east
    if (n < RESERVED_ENTRIES) begin : reserved
      assign entry_dest_east[n] = entry_east[n];
    end else if (n < T) begin : entry
      assign entry_dest_east[n] = number_east[n];
    end else if (n >= RECORD_FIRST_NUMBER && n < RECORD_FIRST_NUMBER + BACKINV_RECORDS) begin : record
      assign entry_dest_east[n] = invalidation_east[SNOOP_ENTRIES + n - RECORD_FIRST_NUMBER];
    end else begin : none
      assign entry_dest_east[n] = 1'b0;
    end
  end
  assign entry_txn = number_txn;

  // Global snoop queues
  for (genvar q = 0; q < 2; q++) begin : snoops
    logic is_snoop;

    assign is_snoop = global_snp[q][OP_HI:OP_LO] == OP_SNP;
    assign queue_push[q] = global_snp_v[q] && is_snoop && !queue_full[q];

    snoop_queue queue (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .stop_id(stop_id),
      .hash_mask(hash_mask),
      .push(queue_push[q]),
      .push_message(global_snp[q]),
      .full(queue_full[q]),
      .empty(queue_empty[q]),
      .head_request(queue_request[q]),
      .head_line(queue_line[q]),
      .head_bank(queue_bank[q]),
      .head_source(queue_source[q]),
      .head_txn(queue_txn[q]),
      .head_east(queue_east[q]),
      .lookup_started(lookup_started[q]),
      .lookup_ended(queue_ended[q]),
      .pop(queue_pop[q])
    );
  end

  // Hold back a snoop only when its queue is full
  assign gr_eb_eject_snp_ready = gr_eb_eject_snp[OP_HI:OP_LO] != OP_SNP || !queue_full[0];
  assign gr_wb_eject_snp_ready = gr_wb_eject_snp[OP_HI:OP_LO] != OP_SNP || !queue_full[1];

  // Lookup arbiter and address match
  lookup_arbiter #(
    .TRACKER_ENTRIES(T)
  ) arbiter (
    .clk(clk),
    .rst(rst),
    .lookup_request(lookup_request),
    .lookup_fill(entry_read),
    .lookup_unique(entry_unique),
    .queue_line(queue_line),
    .queue_bank(queue_bank),
    .entry_line(entry_line),
    .entry_bank(entry_bank),
    .entry_way(entry_way),
    .snoop_block(snoop_block),
    .fill_block(fill_block),
    .fill_in_flight(fill_in_flight),
    .way_busy(way_busy),
    .record_busy(record_busy),
    .record_line(record_match_line),
    .bank_ready(bank_ready),
    .issue_v(issue_v),
    .issue_bank(issue_bank),
    .issue_kind(issue_kind),
    .issue_line(issue_line),
    .issue_core(issue_core),
    .issue_unique(issue_unique),
    .issue_busy_ways(issue_busy_ways),
    .issue_id(issue_id),
    .lookup_started(lookup_started),
    .result_fill_due(result_fill_due),
    .result_snoop_due(result_snoop_due)
  );

  // Merge bank results. A bank drives zeros when its result is not valid.
  always_comb begin
    any_v = 1'b0;
    any_kind = '0;
    any_id = '0;
    any_replay = 1'b0;
    any_hit = 1'b0;
    any_way = '0;
    any_presence = '0;
    any_unique = 1'b0;
    any_victim_v = 1'b0;
    any_victim_line = '0;
    any_victim_presence = '0;
    any_victim_unique = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      any_v = any_v | result_v[b];
      any_kind = any_kind | result_kind[b];
      any_id = any_id | result_id[b];
      any_replay = any_replay | result_replay[b];
      any_hit = any_hit | result_hit[b];
      any_way = any_way | result_way[b];
      any_presence = any_presence | result_presence[b];
      any_unique = any_unique | result_unique[b];
      any_victim_v = any_victim_v | result_victim_v[b];
      any_victim_line = any_victim_line | result_victim_line[b];
      any_victim_presence = any_victim_presence | result_victim_presence[b];
      any_victim_unique = any_victim_unique | result_victim_unique[b];
    end
  end

  // route snoop results
  assign head_queue = any_id[0];
  assign head_line = queue_line[head_queue];
  assign head_source = queue_source[head_queue];
  assign head_txn = queue_txn[head_queue];
  assign head_east = queue_east[head_queue];
  assign snoop_hit = any_v && any_kind == LOOKUP_SNOOP && !any_replay && any_hit;
  assign snoop_miss = any_v && any_kind == LOOKUP_SNOOP && !any_replay && !any_hit;
  assign miss_loaded = (srsp_loaded[0] && !srsp_entry_offer[0]) || (srsp_loaded[1] && !srsp_entry_offer[1]);

  // A miss whose SRSP finds no room stays at the queue head and is looked up
  // again, since the bank changed nothing for it.
  for (genvar q = 0; q < 2; q++) begin : snoop_results
    assign queue_ended[q] = any_v && any_kind == LOOKUP_SNOOP && head_queue == 1'(q);
    assign queue_pop[q] = queue_ended[q] && (snoop_hit || miss_loaded);
  end

  // mark fill lookups done for the inbound buffer
  assign fill_done_v = any_v && any_kind == LOOKUP_FILL && !any_replay;
  assign fill_done_entry = any_id;

  // give a snoop hit the lowest free snoop entry and a victim the lowest free record
  assign victim_taken = any_v && any_kind == LOOKUP_FILL && !any_replay && any_victim_v;
  assign victim_east = go_east(stop_id, home_stop(any_victim_line));
  assign snoop_free = ~invalidation_busy[SNOOP_ENTRIES-1:0];
  assign snoop_first = snoop_free & (~snoop_free + SNOOP_ENTRIES'(1));
  assign backinv_free = ~record_busy;
  assign backinv_first = backinv_free & (~backinv_free + BACKINV_RECORDS'(1));
  assign invalidation_allocate[SNOOP_ENTRIES-1:0] = snoop_hit ? snoop_first : '0;
  assign invalidation_allocate[INVALIDATIONS-1:SNOOP_ENTRIES] = victim_taken ? backinv_first : '0;

  // Report room for a result two cycles ahead. Counting the lookup now in
  // cycle 6 as taking an entry, whatever its outcome, keeps this on flops.
  assign backinv_available = (backinv_free & ~backinv_first) != '0 || (backinv_free != '0 && !result_fill_due);
  assign snoop_available = (snoop_free & ~snoop_first) != '0 || (snoop_free != '0 && !result_snoop_due);

  // Collect SACKs from the cores
  for (genvar d = 0; d < 2; d++) begin : sack_decode
    assign ack_form[d] = cluster_ack[d][OP_HI:OP_LO] == OP_SACK && cluster_ack[d][TXN_HI] && cluster_ack[d][SRC_HI:SRC_LO + 2] == 3'd0 && cluster_ack[d][SRC_LO + 1] == (d == 0);
  end

  for (genvar v = 0; v < INVALIDATIONS; v++) begin : sack_entries
    for (genvar c = 0; c < CORES; c++) begin : sack_cores
      localparam int D = arrival_of(c);

      assign sack_v[v][c] = cluster_ack_v[D] && ack_form[D] && cluster_ack[D][SRC_LO +: 2] == 2'(c) && cluster_ack[D][TXN_HI:TXN_LO] == message_number_of(v) && sack_expected[v][c];
      assign sack_dirty[v][c] = cluster_ack[D][ACK_DIRTY] && invalidation_unique[v];
    end
  end

  for (genvar d = 0; d < 2; d++) begin : sack_check
    logic [INVALIDATIONS-1:0] taken_by;

    // Clockwise SACKs come from cores 2 and 3
    for (genvar v = 0; v < INVALIDATIONS; v++) begin : sack_taken
      assign taken_by[v] = sack_v[v][2 * (1 - d)] | sack_v[v][2 * (1 - d) + 1];
    end

    assign ack_taken[d] = |taken_by;
    assign ack_dirty_refused[d] = ack_taken[d] && cluster_ack[d][ACK_DIRTY] && (taken_by & invalidation_unique) == '0;
  end

  // Offer the WB of one dirty record at a time, the lowest first. Both
  // directions share its line select.
  assign record_want = response_want[INVALIDATIONS-1:SNOOP_ENTRIES];
  assign record_pick = record_want & (~record_want + BACKINV_RECORDS'(1));

  always_comb begin
    record_pick_line = '0;
    record_pick_index = '0;
    record_pick_east = 1'b0;
    for (int r = 0; r < BACKINV_RECORDS; r++) begin
      record_pick_line = record_pick_line | ({LINE_W{record_pick[r]}} & invalidation_line[SNOOP_ENTRIES + r]);
      record_pick_index = record_pick_index | ({RECORD_W{record_pick[r]}} & RECORD_W'(r));
      record_pick_east = record_pick_east | (record_pick[r] & invalidation_east[SNOOP_ENTRIES + r]);
    end
  end

  // Requests to the home: RD and WB of the entries, and a record's WB at offer T
  for (genvar d = 0; d < 2; d++) begin : home_inject
    logic is_read;
    logic [5:0] txn;
    logic [LINE_W-1:0] line;

    assign home_offer[d][T-1:0] = request_want & ((d == 0) ? entry_east : ~entry_east) & (~entry_read | {T{credits_two_free}});
    assign home_offer[d][T] = record_want != '0 && record_pick_east == (d == 0);

    round_robin_arbiter #(
      .WIDTH(HOME_OFFERS)
    ) picker (
      .clk(clk),
      .rst(rst),
      .request(home_offer[d]),
      .advance(home_loaded[d]),
      .grant(home_pick[d])
    );

    always_comb begin
      is_read = 1'b0;
      txn = {6{home_pick[d][T]}} & {BINV_PREFIX, record_pick_index};
      line = {LINE_W{home_pick[d][T]}} & record_pick_line;
      for (int e = 0; e < T; e++) begin
        is_read = is_read | (home_pick[d][e] & entry_read[e]);
        txn = txn | ({6{home_pick[d][e]}} & 6'(e));
        line = line | ({LINE_W{home_pick[d][e]}} & entry_line[e]);
      end
    end

    assign home_data[d] = {is_read, txn, line};
    assign home_is_read[d] = is_read;

    inject_queue #(
      .WIDTH(REQUEST_SLOT_W),
      .GATED(1'b1)
    ) injection (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .offer(|home_offer[d]),
      .offer_data(home_data[d]),
      .grant(home_grant[d]),
      .loaded(home_loaded[d]),
      .message_v(home_v[d]),
      .message(home_message[d])
    );
  end

  assign request_sent = ({T{home_loaded[0]}} & home_pick[0][T-1:0]) | ({T{home_loaded[1]}} & home_pick[1][T-1:0]);
  assign record_request_sent = ((home_loaded[0] && home_pick[0][T]) || (home_loaded[1] && home_pick[1][T])) ? record_pick : '0;

  // Count line-slot credits. A read takes one as its RD loads and returns it
  // a cycle after its slot frees. Reads go only with two credits free, so
  // both directions may load an RD in the same cycle and the inbound buffer
  // always has a slot for every first FILL flit.
  assign reads_sent = home_loaded & home_is_read;
  assign credits_taken_next = credits_taken + 6'(reads_sent[0]) + 6'(reads_sent[1]) - 6'(slots_freed);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_taken <= '0;
      credits_two_free <= 1'b1;
    end else begin
      credits_taken <= credits_taken_next;
      credits_two_free <= credits_taken_next <= 6'(BUFFER_LINES - 2);
    end
  end

  // spot WB requests in the request register and at their grant
  for (genvar d = 0; d < 2; d++) begin : writeback_track
    assign writeback_registered[d] = request_v[d] && request_writeback[d];
    assign writeback_granted[d] = home_grant[d] && !home_message[d][REQUEST_SLOT_W-1];
    assign writeback_granted_slot[d] = home_message[d][REQUEST_SLOT_W-2 -: 6];
  end

  assign writeback_unsent[RESERVED_ENTRIES-1:0] = '0;

  // name the entry or record whose WB request the ring takes
  always_comb begin
    writeback_granted_number = '0;
    for (int d = 0; d < 2; d++) begin
      if (writeback_granted[d]) begin
        writeback_granted_number[writeback_granted_slot[d]] = 1'b1;
      end
    end
  end

  // An ending snoop entry holds its SRSP while a WB of its line has not left.
  // The compare uses the low 16 line bits, so a false match only delays it.
  for (genvar r = 0; r < SNOOP_ENTRIES; r++) begin : srsp_block
    logic [T-1:0] same_line;
    logic [1:0] same_request;

    for (genvar e = 0; e < T; e++) begin : compare
      assign same_line[e] = writeback_unsent[e] && entry_line[e][15:0] == entry_line[r][15:0];
    end

    for (genvar d = 0; d < 2; d++) begin : compare_request
      assign same_request[d] = writeback_registered[d] && request_line[d][15:0] == entry_line[r][15:0];
    end

    assign srsp_blocked[r] = |same_line || |same_request;
  end

  // SINV and BINV to the cores. Snoop entry or record v, core c is offer bit
  // 2v + c % 2.
  for (genvar d = 0; d < 2; d++) begin : core_inject
    logic [1:0] core;
    logic [5:0] number;
    logic [LINE_W-1:0] line;

    for (genvar v = 0; v < INVALIDATIONS; v++) begin : offers
      assign core_offer[d][2*v +: 2] = message_want[v][2*d +: 2];
      assign message_sent[v][2*d +: 2] = core_loaded[d] ? core_pick[d][2*v +: 2] : 2'b00;
    end

    round_robin_arbiter #(
      .WIDTH(CORE_OFFERS)
    ) picker (
      .clk(clk),
      .rst(rst),
      .request(core_offer[d]),
      .advance(core_loaded[d]),
      .grant(core_pick[d])
    );

    always_comb begin
      core = '0;
      number = '0;
      line = '0;
      for (int v = 0; v < INVALIDATIONS; v++) begin
        core = core | ({2{core_pick[d][2*v + 1]}} & 2'd1);
        number = number | ({6{core_pick[d][2*v] | core_pick[d][2*v + 1]}} & message_number_of(v));
        line = line | ({LINE_W{core_pick[d][2*v] | core_pick[d][2*v + 1]}} & invalidation_line[v]);
      end
      core[1] = d == 1;
    end

    // The core number's high bit is the direction's constant: it stays out of
    // the queue and is added at its output, so that no slot flop holds a
    // constant that synthesis would replace and the RTL would leave free.
    assign core_data[d] = {core[0], number, line};
    assign core_message[d] = {d == 1, core_queued[d]};

    inject_queue #(
      .WIDTH(SNOOP_SLOT_W - 1),
      .GATED(1'b1)
    ) injection (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .offer(|core_offer[d]),
      .offer_data(core_data[d]),
      .grant(core_grant[d]),
      .loaded(core_loaded[d]),
      .message_v(core_v[d]),
      .message(core_queued[d])
    );
  end

  // SRSP to the home. An ending snoop entry goes before a new miss, so that
  // a stream of misses cannot hold an entry open. A miss that cannot load
  // replays.
  for (genvar d = 0; d < 2; d++) begin : srsp_inject
    logic [4:0] entry_dest_picked;
    logic [5:0] entry_txn_picked;
    logic entry_dirty_picked;

    assign srsp_offer[d] = response_want[SNOOP_ENTRIES-1:0] & ~srsp_blocked & ((d == 0) ? entry_east[SNOOP_ENTRIES-1:0] : ~entry_east[SNOOP_ENTRIES-1:0]);
    assign srsp_entry_offer[d] = |srsp_offer[d];
    assign srsp_miss_offer[d] = snoop_miss && head_east == (d == 0);

    round_robin_arbiter #(
      .WIDTH(SNOOP_ENTRIES)
    ) picker (
      .clk(clk),
      .rst(rst),
      .request(srsp_offer[d]),
      .advance(srsp_loaded[d] && srsp_entry_offer[d]),
      .grant(srsp_pick[d])
    );

    always_comb begin
      entry_dest_picked = '0;
      entry_txn_picked = '0;
      entry_dirty_picked = 1'b0;
      for (int r = 0; r < SNOOP_ENTRIES; r++) begin
        entry_dest_picked = entry_dest_picked | ({5{srsp_pick[d][r]}} & number_dest[r]);
        entry_txn_picked = entry_txn_picked | ({6{srsp_pick[d][r]}} & number_txn[r]);
        entry_dirty_picked = entry_dirty_picked | (srsp_pick[d][r] & invalidation_dirty[r]);
      end
    end

    assign srsp_data[d] = srsp_entry_offer[d] ? {entry_dest_picked, entry_txn_picked, 1'b1, entry_dirty_picked} : {head_source, head_txn, 1'b0, 1'b0};

    inject_queue #(
      .WIDTH(SRSP_SLOT_W),
      .GATED(1'b0)
    ) injection (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .offer(srsp_entry_offer[d] || srsp_miss_offer[d]),
      .offer_data(srsp_data[d]),
      .grant(srsp_grant[d]),
      .loaded(srsp_loaded[d]),
      .message_v(srsp_v[d]),
      .message(srsp_message[d])
    );
  end

  // WBACK and CEACK to the cores. Clockwise serves cores 0 and 1.
  for (genvar d = 0; d < 2; d++) begin : answer_inject
    localparam int FIRST = RESERVED_ENTRIES + d * CLUSTER_SIDE;
    logic [1:0] core;
    logic clean_evict;
    logic [TAG_BITS-1:0] tag;

    assign answer_offer[d] = answer_want[FIRST +: CLUSTER_SIDE];

    round_robin_arbiter #(
      .WIDTH(CLUSTER_SIDE)
    ) picker (
      .clk(clk),
      .rst(rst),
      .request(answer_offer[d]),
      .advance(answer_loaded[d]),
      .grant(answer_pick[d])
    );

    always_comb begin
      core = '0;
      clean_evict = 1'b0;
      tag = '0;
      for (int i = 0; i < CLUSTER_SIDE; i++) begin
        core = core | ({2{answer_pick[d][i]}} & core_of(FIRST + i));
        clean_evict = clean_evict | (answer_pick[d][i] & entry_clean_evict[FIRST + i]);
        tag = tag | ({TAG_BITS{answer_pick[d][i]}} & TAG_BITS'(tag_of(FIRST + i)));
      end
    end

    assign answer_data[d] = {core, clean_evict, tag};

    inject_queue #(
      .WIDTH(ANSWER_SLOT_W),
      .GATED(1'b0)
    ) injection (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .offer(|answer_offer[d]),
      .offer_data(answer_data[d]),
      .grant(answer_grant[d]),
      .loaded(answer_loaded[d]),
      .message_v(answer_v[d]),
      .message(answer_message[d])
    );

    assign answer_sent[FIRST +: CLUSTER_SIDE] = answer_loaded[d] ? answer_pick[d] : '0;
  end

  assign answer_sent[RESERVED_ENTRIES-1:0] = '0;

  // connect grants
  assign home_grant = {gr_wb_inject_req_grant, gr_eb_inject_req_grant};
  assign srsp_grant = {gr_wb_inject_ack_grant, gr_eb_inject_ack_grant};
  assign core_grant = {cr_ccw_inject_snp_grant, cr_cw_inject_snp_grant};
  assign answer_grant = {cr_ccw_inject_ack_grant, cr_cw_inject_ack_grant};

  // build messages
  for (genvar d = 0; d < 2; d++) begin : messages
    logic [REQ_W-1:0] home;
    logic [SNP_W-1:0] snoop;
    logic [ACK_W-1:0] srsp;
    logic [ACK_W-1:0] answer;
    logic home_read;
    logic [5:0] home_txn;
    logic [LINE_W-1:0] home_line;
    logic [1:0] snoop_core;
    logic [5:0] snoop_number;
    logic [LINE_W-1:0] snoop_line;
    logic [4:0] srsp_dest;
    logic [5:0] srsp_txn;
    logic srsp_hit;
    logic srsp_dirty;
    logic [1:0] answer_core;
    logic answer_clean_evict;
    logic [TAG_BITS-1:0] answer_tag;

    assign {home_read, home_txn, home_line} = home_message[d];
    assign {snoop_core, snoop_number, snoop_line} = core_message[d];
    assign {srsp_dest, srsp_txn, srsp_hit, srsp_dirty} = srsp_message[d];
    assign {answer_core, answer_clean_evict, answer_tag} = answer_message[d];
    // BINV numbers (48 to 63) have bit 4 set, SINV numbers (32 to 35) do not
    assign core_backinv[d] = snoop_number[4];

    assign home = {14'd0, home_line, home_txn, home_read ? OP_RD : OP_WB, stop_id, home_stop(home_line)};
    assign snoop = {14'd0, snoop_line, snoop_number, core_backinv[d] ? OP_BINV : OP_SINV, BRIDGE_CLUSTER_STOP, 3'd0, snoop_core};
    assign srsp = {2'd0, srsp_hit, srsp_dirty, srsp_txn, OP_SRSP, stop_id, srsp_dest};
    assign answer = {4'd0, 6'(answer_tag), answer_clean_evict ? OP_CEACK : OP_WBACK, BRIDGE_CLUSTER_STOP, 3'd0, answer_core};

    if (d == 0) begin : eastbound
      assign gr_eb_inject_req = home;
      assign gr_eb_inject_ack = srsp;
      assign cr_cw_inject_snp = snoop;
      assign cr_cw_inject_ack = answer;
    end else begin : westbound
      assign gr_wb_inject_req = home;
      assign gr_wb_inject_ack = srsp;
      assign cr_ccw_inject_snp = snoop;
      assign cr_ccw_inject_ack = answer;
    end
  end

  assign {gr_wb_inject_req_v, gr_eb_inject_req_v} = home_v;
  assign {gr_wb_inject_ack_v, gr_eb_inject_ack_v} = srsp_v;
  assign {cr_ccw_inject_snp_v, cr_cw_inject_snp_v} = core_v;
  assign {cr_ccw_inject_ack_v, cr_cw_inject_ack_v} = answer_v;

  // Errors: take the first of this cycle in a fixed order
  for (genvar d = 0; d < 2; d++) begin : error_sources
    assign error_flag[d] = request_v[d] && !request_taken[d];
    assign error_code_of[d] = ERROR_UNEXPECTED;
    assign error_info_of[d] = {request_txn[d], request_opcode[d], request_source[d], BRIDGE_CLUSTER_STOP};

    assign error_flag[2 + d] = cluster_ack_v[d] && (!ack_taken[d] || ack_dirty_refused[d]);
    assign error_code_of[2 + d] = ack_taken[d] ? ERROR_DIRTY : ERROR_UNEXPECTED;
    assign error_info_of[2 + d] = cluster_ack[d][19:0];

    assign error_flag[4 + d] = cluster_snp_v[d];
    assign error_code_of[4 + d] = ERROR_UNEXPECTED;
    assign error_info_of[4 + d] = cluster_snp[d][19:0];

    assign error_flag[6 + d] = global_req_v[d];
    assign error_code_of[6 + d] = ERROR_UNEXPECTED;
    assign error_info_of[6 + d] = global_req[d][19:0];

    assign error_flag[8 + d] = global_snp_v[d] && global_snp[d][OP_HI:OP_LO] != OP_SNP;
    assign error_code_of[8 + d] = ERROR_UNEXPECTED;
    assign error_info_of[8 + d] = global_snp[d][19:0];

    assign error_flag[10 + d] = global_ack_v[d] && global_ack[d][OP_HI:OP_LO] != OP_WBACK;
    assign error_code_of[10 + d] = ERROR_UNEXPECTED;
    assign error_info_of[10 + d] = global_ack[d][19:0];
  end

  always_comb begin
    error_code_next = '0;
    error_info_next = '0;
    for (int i = ERROR_SOURCES - 1; i >= 0; i--) begin
      if (error_flag[i]) begin
        error_code_next = error_code_of[i];
        error_info_next = error_info_of[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_v <= 1'b0;
    end else begin
      error_v <= |error_flag;
    end
  end

  always_ff @(posedge clk) begin
    error_code <= error_code_next;
    error_info <= error_info_next;
  end

  // register events
  always_ff @(posedge clk) begin
    if (rst) begin
      event_lookup <= 1'b0;
      event_replay <= 1'b0;
      event_backinv <= '0;
      event_snoop_hit <= 1'b0;
      event_snoop_miss <= 1'b0;
    end else begin
      event_lookup <= any_v && !any_replay && !(snoop_miss && !miss_loaded);
      event_replay <= any_v && (any_replay || (snoop_miss && !miss_loaded));
      event_backinv <= 2'(core_v[0] && core_grant[0] && core_backinv[0]) + 2'(core_v[1] && core_grant[1] && core_backinv[1]);
      event_snoop_hit <= snoop_hit;
      event_snoop_miss <= snoop_miss && miss_loaded;
    end
  end

  // count busy entries by a tree of adders
  always_comb begin
    logic [T-1:0][5:0] partial;
    for (int e = 0; e < T; e++) begin
      partial[e] = 6'(entry_busy[e]);
    end
    for (int width = 1; width < T; width = width * 2) begin
      for (int e = 0; e + width < T; e = e + 2 * width) begin
        partial[e] = partial[e] + partial[e + width];
      end
    end
    busy_count = partial[0];
  end

  // register status
  always_ff @(posedge clk) begin
    if (rst) begin
      tracker_empty <= 1'b1;
      open_entries <= '0;
    end else begin
      tracker_empty <= entry_busy == '0 && record_busy == '0 && queue_empty == 2'b11 && request_v == 2'b00;
      open_entries <= busy_count;
    end
  end

endmodule
