// Filter lookup arbiter

module lookup_arbiter
  import bluebell_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic clk,
  input  logic rst,

  // candidates by entry number, with the snoop queue heads at 0 and 1
  input  logic [TRACKER_ENTRIES-1:0] lookup_request,
  input  logic [TRACKER_ENTRIES-1:0] lookup_fill,
  input  logic [TRACKER_ENTRIES-1:0] lookup_unique,
  input  logic [1:0][LINE_W-1:0] queue_line,
  input  logic [1:0][2:0] queue_bank,

  // entries seen by the address match
  input  logic [TRACKER_ENTRIES-1:0][LINE_W-1:0] entry_line,
  input  logic [TRACKER_ENTRIES-1:0][2:0] entry_bank,
  input  logic [TRACKER_ENTRIES-1:0][2:0] entry_way,
  input  logic [TRACKER_ENTRIES-1:0] snoop_block,
  input  logic [TRACKER_ENTRIES-1:0] fill_block,
  input  logic [TRACKER_ENTRIES-1:0] fill_in_flight,
  input  logic [TRACKER_ENTRIES-1:0] way_busy,

  // back-invalidation records, by part of their line
  input  logic [BACKINV_RECORDS-1:0] record_busy,
  input  logic [BACKINV_RECORDS-1:0][RECORD_MATCH_W-1:0] record_line,

  // filter banks
  input  logic [BANKS-1:0] bank_ready,
  output logic issue_v,
  output logic [2:0] issue_bank,
  output logic [1:0] issue_kind,
  output logic [LINE_W-1:0] issue_line,
  output logic [1:0] issue_core,
  output logic issue_unique,
  output logic [WAYS-1:0] issue_busy_ways,
  output logic [5:0] issue_id,

  // lookups in flight
  output logic [TRACKER_ENTRIES-1:0] lookup_started,
  output logic result_fill_due,
  output logic result_snoop_due
);

  localparam int T = TRACKER_ENTRIES;
  localparam int K = (T - RESERVED_ENTRIES) / CORES;

  logic [T-1:0] offer;
  logic [T-1:0] pick;
  logic pick_v;
  logic [T-1:0][LINE_W-1:0] source_line;
  logic [T-1:0][2:0] source_bank;
  logic [T-1:0][1:0] source_kind;
  logic [T-1:0][1:0] source_core;
  logic [LINE_W-1:0] pick_line;
  logic [2:0] pick_bank;
  logic [1:0] pick_kind;
  logic [1:0] pick_core;
  logic pick_unique;
  logic [5:0] pick_id;

  logic candidate_v;
  logic [T-1:0] candidate_onehot;
  logic [LINE_W-1:0] candidate_line;
  logic [2:0] candidate_bank;
  logic [1:0] candidate_kind;
  logic [1:0] candidate_core;
  logic candidate_unique;
  logic [5:0] candidate_id;

  logic candidate_snoop;
  logic candidate_fill;
  logic [T-1:0] line_equal;
  logic [T-1:0] set_equal;
  logic [T-1:0] block;
  logic [BACKINV_RECORDS-1:0] record_equal;
  logic record_stall;
  logic [T-1:0] fill_pending;
  logic address_stall;
  logic set_stall;

  logic cycle3_v;
  logic cycle4_v;
  logic cycle5_v;
  logic cycle6_v;
  logic [T-1:0] cycle3_onehot;
  logic [1:0] cycle3_kind;
  logic [1:0] cycle4_kind;
  logic [1:0] cycle5_kind;
  logic [1:0] cycle6_kind;

  // Cycle 1: pick the candidate for the next cycle. The candidate now in
  // cycle 2 and the lookup now in cycle 3 have no in-flight flag yet, so they
  // are masked here.
  assign offer = lookup_request & ~candidate_onehot & ~lookup_started;
  assign pick_v = |offer;

  round_robin_arbiter #(
    .WIDTH(T)
  ) picker (
    .clk(clk),
    .rst(rst),
    .request(offer),
    .advance(pick_v),
    .grant(pick)
  );

  // line up candidate fields by entry number
  for (genvar e = 0; e < T; e++) begin : sources
    if (e < 2) begin : queue_head
      assign source_line[e] = queue_line[e];
      assign source_bank[e] = queue_bank[e];
      assign source_kind[e] = LOOKUP_SNOOP;
      assign source_core[e] = 2'd0;
    end else if (e < RESERVED_ENTRIES) begin : reserved
      assign source_line[e] = '0;
      assign source_bank[e] = '0;
      assign source_kind[e] = '0;
      assign source_core[e] = '0;
    end else begin : cluster
      assign source_line[e] = entry_line[e];
      assign source_bank[e] = entry_bank[e];
      assign source_kind[e] = lookup_fill[e] ? LOOKUP_FILL : LOOKUP_CLEAR;
      assign source_core[e] = 2'((e - RESERVED_ENTRIES) / K);
    end
  end

  // select the picked fields
  always_comb begin
    pick_line = '0;
    pick_bank = '0;
    pick_kind = '0;
    pick_core = '0;
    pick_unique = 1'b0;
    pick_id = '0;
    for (int e = 0; e < T; e++) begin
      pick_line = pick_line | ({LINE_W{pick[e]}} & source_line[e]);
      pick_bank = pick_bank | ({3{pick[e]}} & source_bank[e]);
      pick_kind = pick_kind | ({2{pick[e]}} & source_kind[e]);
      pick_core = pick_core | ({2{pick[e]}} & source_core[e]);
      pick_unique = pick_unique | (pick[e] & lookup_unique[e]);
      pick_id = pick_id | ({6{pick[e]}} & 6'(e));
    end
  end

  // register the candidate
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_v <= 1'b0;
      candidate_onehot <= '0;
    end else begin
      candidate_v <= pick_v;
      candidate_onehot <= pick;
    end
  end

  always_ff @(posedge clk) begin
    candidate_line <= pick_line;
    candidate_bank <= pick_bank;
    candidate_kind <= pick_kind;
    candidate_core <= pick_core;
    candidate_unique <= pick_unique;
    candidate_id <= pick_id;
  end

  // Cycle 2: match the candidate against every entry
  assign candidate_snoop = candidate_kind == LOOKUP_SNOOP;
  assign candidate_fill = candidate_kind == LOOKUP_FILL;

  for (genvar e = 0; e < T; e++) begin : match
    assign line_equal[e] = entry_line[e] == candidate_line;
    assign set_equal[e] = entry_bank[e] == candidate_bank && entry_line[e][7:0] == candidate_line[7:0];
  end

  // choose the stall rule of the candidate's kind
  assign block = candidate_snoop ? snoop_block : (candidate_fill ? fill_block : '0);
  assign address_stall = |(line_equal & block);

  // A false match on part of the line only delays the lookup until the record ends.
  for (genvar r = 0; r < BACKINV_RECORDS; r++) begin : record_match
    assign record_equal[r] = record_line[r] == candidate_line[RECORD_MATCH_LO +: RECORD_MATCH_W];
  end

  assign record_stall = (candidate_snoop || candidate_fill) && |(record_equal & record_busy);

  // A fill still in flight has no way recorded yet, so a second fill to the
  // same set waits for its result rather than risk evicting that way.
  assign fill_pending = fill_in_flight | ((cycle3_kind == LOOKUP_FILL) ? lookup_started : '0);
  assign set_stall = candidate_fill && |(set_equal & fill_pending);

  // collect busy ways of open reads in the same set
  always_comb begin
    issue_busy_ways = '0;
    for (int e = 0; e < T; e++) begin
      issue_busy_ways = issue_busy_ways | ({WAYS{set_equal[e] & way_busy[e]}} & (WAYS'(1) << entry_way[e]));
    end
  end

  // drive the issue bus
  assign issue_v = candidate_v && !address_stall && !record_stall && !set_stall && bank_ready[candidate_bank];
  assign issue_bank = candidate_bank;
  assign issue_kind = candidate_kind;
  assign issue_line = candidate_line;
  assign issue_core = candidate_core;
  assign issue_unique = candidate_unique;
  assign issue_id = candidate_id;

  // Cycles 3 to 6: track what is in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle3_v <= 1'b0;
      cycle4_v <= 1'b0;
      cycle5_v <= 1'b0;
      cycle6_v <= 1'b0;
    end else begin
      cycle3_v <= issue_v;
      cycle4_v <= cycle3_v;
      cycle5_v <= cycle4_v;
      cycle6_v <= cycle5_v;
    end
  end

  always_ff @(posedge clk) begin
    cycle3_onehot <= candidate_onehot;
    cycle3_kind <= candidate_kind;
    cycle4_kind <= cycle3_kind;
    cycle5_kind <= cycle4_kind;
    cycle6_kind <= cycle5_kind;
  end

  assign lookup_started = cycle3_v ? cycle3_onehot : '0;
  assign result_fill_due = cycle6_v && cycle6_kind == LOOKUP_FILL;
  assign result_snoop_due = cycle6_v && cycle6_kind == LOOKUP_SNOOP;

endmodule
