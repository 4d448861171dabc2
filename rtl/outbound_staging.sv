// Outbound data staging

module outbound_staging
  import bluebell_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [4:0] stop_id,

  // entries from the tracker
  input  logic [NUMBERS-1:0] data_expected,
  input  logic [NUMBERS-1:0][4:0] entry_dest,
  input  logic [NUMBERS-1:0] entry_dest_east,
  input  logic [NUMBERS-1:0][5:0] entry_txn,

  // cluster data ejection
  input  logic cw_eject_v,
  input  logic [DAT_W-1:0] cw_eject,
  output logic cw_eject_ready,
  input  logic ccw_eject_v,
  input  logic [DAT_W-1:0] ccw_eject,
  output logic ccw_eject_ready,

  // global data injection
  output logic eb_inject_v,
  output logic [DAT_W-1:0] eb_inject,
  input  logic eb_inject_grant,
  output logic wb_inject_v,
  output logic [DAT_W-1:0] wb_inject,
  input  logic wb_inject_grant,

  // sent flits
  output logic [1:0] flit_sent_v,
  output logic [1:0][5:0] flit_sent_entry,

  // errors
  output logic error_v,
  output logic [3:0] error_code,
  output logic [19:0] error_info
);

  localparam int TAGS_PER_CORE = (TRACKER_ENTRIES - RESERVED_ENTRIES) / CORES;
  localparam int SLOTS = 8;
  localparam int SHARE = SLOTS - 2;
  localparam int TAG_SLOTS = 16;
  localparam int GATE_GROUPS = DATA_W / 64;

  // find the first set slot at or after a start
  function automatic logic [2:0] first_slot(input logic [SLOTS-1:0] slots, input logic [2:0] start);
    logic [2:0] result;
    logic found;
    logic [2:0] slot;
    result = start;
    found = 1'b0;
    for (int step = 0; step < SLOTS; step++) begin
      slot = start + 3'(step);
      if (slots[slot] && !found) begin
        result = slot;
        found = 1'b1;
      end
    end
    return result;
  endfunction

  // Mark every slot that has a set slot below it. A parallel prefix keeps
  // the eject ready at log2(SLOTS) levels, where the increment would ripple.
  function automatic logic [SLOTS-1:0] below(input logic [SLOTS-1:0] slots);
    logic [SLOTS-1:0] prefix;
    prefix = slots << 1;
    for (int distance = 1; distance < SLOTS; distance = distance * 2) begin
      prefix = prefix | (prefix << distance);
    end
    return prefix;
  endfunction

  logic [CORES*TAG_SLOTS-1:0] data_expected_tag;
  logic [CORES*TAG_SLOTS-1:0] east_tag;
  logic [SNOOP_ENTRIES-1:0] snoop_east;
  logic [BACKINV_RECORDS-1:0] record_east;

  // slot state
  logic [SLOTS-1:0] full;
  logic [SLOTS-1:0] slot_load;
  logic [SLOTS-1:0] slot_granted;
  logic [DATA_W-1:0] slot_data [SLOTS];
  logic [5:0] slot_entry [SLOTS];
  logic [4:0] slot_dest [SLOTS];
  logic [5:0] slot_txn [SLOTS];
  logic [SLOTS-1:0] slot_half;
  logic [SLOTS-1:0] slot_snoop;
  logic [SLOTS-1:0] slot_east;

  // Cluster sources are indexed 0 clockwise, 1 counterclockwise.
  logic [1:0] eject_v;
  logic [1:0][DAT_W-1:0] eject_message;
  logic [1:0][4:0] eject_source;
  logic [1:0][5:0] eject_txn;
  logic [1:0] eject_wbdat;
  logic [1:0][5:0] eject_entry;
  logic [1:0][5:0] invalidation_number;
  logic [SNOOP_ENTRIES-1:0] snoop_data_expected;
  logic [BACKINV_RECORDS-1:0] record_data_expected;
  logic [1:0] snoop_expected;
  logic [1:0] core_expected;
  logic [1:0] expected;
  logic [1:0][4:0] source_dest;
  logic [1:0][5:0] source_txn;
  logic [1:0] source_east;
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] free_above;
  logic [SLOTS-1:0] lowest_free;
  logic [SLOTS-1:0] next_free;
  logic [1:0][3:0] held;
  logic [1:0] share_open;
  logic [1:0] share_last;
  logic [1:0] source_open;
  logic both_fit;
  logic contest;
  logic ccw_first;
  logic [1:0] take;
  logic [1:0] drop;

  // Global directions are indexed 0 eastbound, 1 westbound.
  logic [1:0] present_v;
  logic [1:0][2:0] present_slot;
  logic [1:0][2:0] pick_start;
  logic [1:0][SLOTS-1:0] candidate;
  logic [1:0][2:0] pick;
  logic [1:0] grant;
  logic [1:0] sending;
  logic [1:0][DAT_W-1:0] inject_message;

  // map data_expected and the global direction onto core and tag
  for (genvar core = 0; core < CORES; core++) begin : gen_expected_core
    for (genvar tag = 0; tag < TAG_SLOTS; tag++) begin : gen_expected_tag
      if (tag < TAGS_PER_CORE) begin : gen_tag
        assign data_expected_tag[core * TAG_SLOTS + tag] = data_expected[RESERVED_ENTRIES + core * TAGS_PER_CORE + tag];
        assign east_tag[core * TAG_SLOTS + tag] = entry_dest_east[RESERVED_ENTRIES + core * TAGS_PER_CORE + tag];
      end else begin : gen_unused_tag
        assign data_expected_tag[core * TAG_SLOTS + tag] = 1'b0;
        assign east_tag[core * TAG_SLOTS + tag] = 1'b0;
      end
    end
  end

  // data_expected and direction of the snoop entries and records
  assign snoop_data_expected = data_expected[SNOOP_ENTRIES-1:0];
  assign record_data_expected = data_expected[RECORD_FIRST_NUMBER +: BACKINV_RECORDS];

  assign snoop_east = entry_dest_east[SNOOP_ENTRIES-1:0];
  assign record_east = entry_dest_east[RECORD_FIRST_NUMBER +: BACKINV_RECORDS];

  // decode cluster ejects
  assign eject_v = {ccw_eject_v, cw_eject_v};
  assign eject_message = {ccw_eject, cw_eject};

  for (genvar c = 0; c < 2; c++) begin : gen_eject
    assign eject_source[c] = eject_message[c][SRC_HI:SRC_LO];
    assign eject_txn[c] = eject_message[c][TXN_HI:TXN_LO];
    assign eject_wbdat[c] = eject_message[c][OP_HI:OP_LO] == OP_WBDAT && eject_source[c] < 5'(CORES);

    // Number 48 + record answers a back-invalidation and 32 + entry a snoop.
    // A number below 32 is the core's tag.
    assign invalidation_number[c] = eject_txn[c][4] ? eject_txn[c] : 6'(eject_txn[c][SNOOP_W-1:0]);

    always_comb begin
      if (eject_txn[c][5]) begin
        eject_entry[c] = invalidation_number[c];
      end else begin
        eject_entry[c] = 6'(RESERVED_ENTRIES) + 6'(eject_source[c][1:0]) * 6'(TAGS_PER_CORE) + eject_txn[c];
      end
    end

    // Look up data_expected by the flit's own fields, which keeps entry arithmetic off the ready path.
    // Snoop and record numbers select only among their own bits, so the
    // cluster entries' allocate never reaches the ready through them.
    assign snoop_expected[c] = eject_txn[c][4] ? record_data_expected[eject_txn[c][RECORD_W-1:0]] : (eject_txn[c][3:SNOOP_W] == '0 && snoop_data_expected[eject_txn[c][SNOOP_W-1:0]]);
    assign core_expected[c] = eject_txn[c][4] == 1'b0 && data_expected_tag[{eject_source[c][1:0], eject_txn[c][3:0]}];
    assign expected[c] = eject_wbdat[c] && (eject_txn[c][5] ? snoop_expected[c] : core_expected[c]);
    assign source_dest[c] = entry_dest[eject_entry[c]];
    assign source_txn[c] = entry_txn[eject_entry[c]];

    // Look up the global direction the same way, because it decides the ready.
    always_comb begin
      if (!eject_txn[c][5]) begin
        source_east[c] = east_tag[{eject_source[c][1:0], eject_txn[c][3:0]}];
      end else if (eject_txn[c][4]) begin
        source_east[c] = record_east[eject_txn[c][RECORD_W-1:0]];
      end else begin
        source_east[c] = snoop_east[eject_txn[c][SNOOP_W-1:0]];
      end
    end
  end

  // find the two lowest free slots
  assign free = ~full;
  assign free_above = free & below(free);
  assign lowest_free = free & ~below(free);
  assign next_free = free_above & ~below(free_above);

  // count the slots of each global direction
  always_comb begin
    held = '0;
    for (int s = 0; s < SLOTS; s++) begin
      held[0] = held[0] + 4'(full[s] && slot_east[s]);
      held[1] = held[1] + 4'(full[s] && !slot_east[s]);
    end
  end

  for (genvar y = 0; y < 2; y++) begin : gen_share
    assign share_open[y] = held[y] < 4'(SHARE);
    assign share_last[y] = held[y] == 4'(SHARE - 1);
  end

  // A global direction holds at most SHARE slots, so a slow lane never shuts out the other one.
  for (genvar c = 0; c < 2; c++) begin : gen_open
    assign source_open[c] = eject_v[c] & expected[c] & (|free) & share_open[!source_east[c]];
  end

  // Let both flits in when two slots are free and their shares allow two.
  // Otherwise the two sources take turns, the loser of the last contest going first.
  assign both_fit = (|free_above) & ~(source_east[0] == source_east[1] & share_last[!source_east[0]]);
  assign contest = &source_open & ~both_fit;
  assign take[0] = source_open[0] & ~(contest & ccw_first);
  assign take[1] = source_open[1] & ~(contest & ~ccw_first);

  always_ff @(posedge clk) begin
    if (rst) begin
      ccw_first <= 1'b0;
    end else if (contest) begin
      ccw_first <= ~ccw_first;
    end
  end

  // Take and drop an unexpected flit. Hold back an expected flit with no slot open to it, so it circulates.
  assign cw_eject_ready = take[0] | ~expected[0];
  assign ccw_eject_ready = take[1] | ~expected[1];
  assign drop = eject_v & ~expected;

  // staging slots
  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic [DATA_W-1:0] arriving;
    logic from_ccw;

    // Clock every free slot when a flit is offered, because full marks the real one.
    // The clockwise flit takes the lowest free slot, and the counterclockwise one the next, or
    // the lowest when the clockwise one is not taken.
    assign slot_load[s] = !full[s] && (eject_v[0] || eject_v[1]);
    assign from_ccw = take[0] ? next_free[s] : lowest_free[s];
    assign arriving = from_ccw ? eject_message[1][DAT_W-1:DAT_DATA_LO] : eject_message[0][DAT_W-1:DAT_DATA_LO];

    for (genvar group = 0; group < GATE_GROUPS; group++) begin : gen_group
      logic gated_clk;
      logic [63:0] bits;

      clock_gate u_gate (
        .clk(clk),
        .enable(slot_load[s]),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        bits <= arriving[group*64 +: 64];
      end

      assign slot_data[s][group*64 +: 64] = bits;
    end

    // record where the flit goes
    always_ff @(posedge clk) begin
      if ((take[0] && lowest_free[s]) || (take[1] && from_ccw)) begin
        slot_entry[s] <= eject_entry[from_ccw];
        slot_dest[s] <= from_ccw ? source_dest[1] : source_dest[0];
        slot_txn[s] <= from_ccw ? source_txn[1] : source_txn[0];
        slot_half[s] <= from_ccw ? eject_message[1][DAT_HALF] : eject_message[0][DAT_HALF];
        slot_snoop[s] <= eject_entry[from_ccw] < 6'(SNOOP_ENTRIES);
        slot_east[s] <= from_ccw ? source_east[1] : source_east[0];
      end
    end

    // fill and empty
    always_ff @(posedge clk) begin
      if (rst) begin
        full[s] <= 1'b0;
      end else if (slot_granted[s]) begin
        full[s] <= 1'b0;
      end else if ((take[0] && lowest_free[s]) || (take[1] && from_ccw)) begin
        full[s] <= 1'b1;
      end
    end
  end

  // present one slot per global direction
  assign grant = {wb_inject_grant, eb_inject_grant};
  assign sending = present_v & grant;

  for (genvar y = 0; y < 2; y++) begin : gen_present
    for (genvar s = 0; s < SLOTS; s++) begin : gen_candidate
      assign candidate[y][s] = full[s] & (slot_east[s] == (y == 0)) & ~(present_v[y] & (present_slot[y] == 3'(s)));
    end

    assign pick[y] = first_slot(candidate[y], pick_start[y]);

    // Switch to the next slot in the cycle of the grant, so a direction sends every cycle.
    always_ff @(posedge clk) begin
      if (rst) begin
        present_v[y] <= 1'b0;
        pick_start[y] <= 3'd0;
      end else if (!present_v[y] || grant[y]) begin
        present_v[y] <= |candidate[y];
        if (|candidate[y]) begin
          present_slot[y] <= pick[y];
          pick_start[y] <= pick[y] + 3'd1;
        end
      end
    end

    // build the WBDAT flit
    assign inject_message[y] = {slot_data[present_slot[y]], 1'b0, slot_snoop[present_slot[y]], 1'b0,
        slot_half[present_slot[y]], slot_txn[present_slot[y]], OP_WBDAT, stop_id, slot_dest[present_slot[y]]};
  end

  assign eb_inject_v = present_v[0];
  assign wb_inject_v = present_v[1];
  assign eb_inject = inject_message[0];
  assign wb_inject = inject_message[1];

  // free granted slots
  for (genvar s = 0; s < SLOTS; s++) begin : gen_granted
    assign slot_granted[s] = (sending[0] & (present_slot[0] == 3'(s))) | (sending[1] & (present_slot[1] == 3'(s)));
  end

  // report sent flits
  always_ff @(posedge clk) begin
    if (rst) begin
      flit_sent_v <= 2'b00;
    end else begin
      flit_sent_v <= sending;
    end
  end

  always_ff @(posedge clk) begin
    flit_sent_entry <= {slot_entry[present_slot[1]], slot_entry[present_slot[0]]};
  end

  // report dropped flits, clockwise first
  always_ff @(posedge clk) begin
    if (rst) begin
      error_v <= 1'b0;
    end else begin
      error_v <= |drop;
    end
  end

  always_ff @(posedge clk) begin
    error_info <= drop[0] ? eject_message[0][19:0] : eject_message[1][19:0];
  end

  assign error_code = 4'd4;

endmodule
