// Inbound data buffer

module inbound_buffer
  import bluebell_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // global data ejection
  input  logic eb_eject_v,
  input  logic [DAT_W-1:0] eb_eject,
  output logic eb_eject_ready,
  input  logic wb_eject_v,
  input  logic [DAT_W-1:0] wb_eject,
  output logic wb_eject_ready,

  // cluster data injection
  output logic cw_inject_v,
  output logic [DAT_W-1:0] cw_inject,
  input  logic cw_inject_grant,
  input  logic cw_inject_grant_held,
  input  logic cw_inject_grant_taken,
  input  logic cw_eject_ready,
  output logic ccw_inject_v,
  output logic [DAT_W-1:0] ccw_inject,
  input  logic ccw_inject_grant,
  input  logic ccw_inject_grant_held,
  input  logic ccw_inject_grant_taken,
  input  logic ccw_eject_ready,

  // tracker
  input  logic [TRACKER_ENTRIES-1:0] read_open,
  input  logic fill_done_v,
  input  logic [5:0] fill_done_entry,
  output logic [1:0] fill_arrived_v,
  output logic [1:0][5:0] fill_arrived_entry,
  output logic [1:0] fill_arrived_unique,
  output logic [1:0] fill_refused_v,
  output logic [1:0][5:0] fill_refused_entry,
  output logic [1:0] fill_sent_v,
  output logic [1:0][5:0] fill_sent_entry,
  output logic [1:0] slots_freed,

  // errors
  output logic error_v,
  output logic [3:0] error_code,
  output logic [19:0] error_info
);

  localparam int TAGS_PER_CORE = (TRACKER_ENTRIES - RESERVED_ENTRIES) / CORES;
  localparam int SLOTS = BUFFER_LINES;
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_POINTER_W = $clog2(QUEUE_DEPTH);
  localparam int ROWS = 2 * BUFFER_LINES;
  localparam int FLIT_W = DATA_W + 13;
  localparam int GATE_GROUPS = (FLIT_W + 63) / 64;
  localparam int SRAM_BANKS = DATA_W / 64;

  // Stored flit: slot in 4:0, core in 6:5, tag in 10:7, half in 11, unique
  // in 12, data above.
  localparam int FLIT_CORE_LO = 5;
  localparam int FLIT_TAG_LO = 7;
  localparam int FLIT_HALF = 11;
  localparam int FLIT_UNIQUE = 12;
  localparam int FLIT_DATA_LO = 13;

  // split a cluster entry into its core and tag
  function automatic logic [5:0] core_tag_of(input logic [5:0] entry);
    logic [1:0] core;
    logic [3:0] tag;
    core = '0;
    tag = 4'(entry - 6'(RESERVED_ENTRIES));
    for (int c = 1; c < CORES; c++) begin
      if (entry >= 6'(RESERVED_ENTRIES + c * TAGS_PER_CORE)) begin
        core = 2'(c);
        tag = 4'(entry - 6'(RESERVED_ENTRIES + c * TAGS_PER_CORE));
      end
    end
    return {tag, core};
  endfunction

  // join a core and tag into their cluster entry
  function automatic logic [5:0] entry_of(input logic [1:0] core, input logic [3:0] tag);
    return 6'(RESERVED_ENTRIES) + 6'(core) * 6'(TAGS_PER_CORE) + 6'(tag);
  endfunction

  // keep the highest set bit of a slot vector
  function automatic logic [SLOTS-1:0] highest_slot(input logic [SLOTS-1:0] slots);
    logic [SLOTS-1:0] seen;
    seen = slots;
    for (int shift = 1; shift < SLOTS; shift = shift * 2) begin
      seen = seen | (seen >> shift);
    end
    return slots & ~(seen >> 1);
  endfunction

  // keep the lowest set row, with prefix ORs for a short path
  function automatic logic [ROWS-1:0] lowest_row(input logic [ROWS-1:0] rows);
    logic [ROWS-1:0] seen;
    seen = rows;
    for (int shift = 1; shift < ROWS; shift = shift * 2) begin
      seen = seen | (seen << shift);
    end
    return rows & ~(seen << 1);
  endfunction

  // encode a one-hot row or slot
  function automatic logic [5:0] row_index(input logic [ROWS-1:0] onehot);
    logic [5:0] index;
    for (int b = 0; b < 6; b++) begin
      logic [ROWS-1:0] mask;
      for (int row = 0; row < ROWS; row++) begin
        mask[row] = row[b];
      end
      index[b] = |(onehot & mask);
    end
    return index;
  endfunction

  // mark rows at or above a pointer
  function automatic logic [ROWS-1:0] rows_from(input logic [5:0] pointer);
    logic [ROWS-1:0] rows;
    for (int row = 0; row < ROWS; row++) begin
      rows[row] = 6'(row) >= pointer;
    end
    return rows;
  endfunction

  // keep the first set row at or after a pointer, wrapping round
  function automatic logic [ROWS-1:0] first_row(input logic [ROWS-1:0] rows, input logic [5:0] pointer);
    logic [ROWS-1:0] upper;
    upper = rows & rows_from(pointer);
    return (|upper) ? lowest_row(upper) : lowest_row(rows);
  endfunction

  // build the cluster FILL flit
  function automatic logic [DAT_W-1:0] fill_flit(input logic [FLIT_W-1:0] flit);
    logic [DAT_W-1:0] result;
    result = '0;
    result[DEST_HI:DEST_LO] = {3'b000, flit[FLIT_CORE_LO +: 2]};
    result[SRC_HI:SRC_LO] = BRIDGE_CLUSTER_STOP;
    result[OP_HI:OP_LO] = OP_FILL;
    result[TXN_HI:TXN_LO] = {2'b00, flit[FLIT_TAG_LO +: 4]};
    result[DAT_HALF] = flit[FLIT_HALF];
    result[DAT_UNIQUE] = flit[FLIT_UNIQUE];
    result[DAT_W-1:DAT_DATA_LO] = flit[FLIT_W-1:FLIT_DATA_LO];
    return result;
  endfunction

  logic [63:0] read_open_wide;
  logic [63:0] holds_slot_wide;

  // line slots
  logic [SLOTS-1:0] slot_busy;
  logic [5:0] slot_entry [SLOTS];
  logic [SLOTS-1:0] slot_done;
  logic [SLOTS-1:0] slot_west;
  logic [SLOTS-1:0] free_lowest;
  logic [SLOTS-1:0] free_highest;
  logic [1:0][SLOTS-1:0] slot_match;
  logic [1:0] slot_known;
  logic [1:0][SLOTS-1:0] chosen_slot;
  logic [1:0] allocate;
  logic [SLOTS-1:0] leaving;
  logic [TRACKER_ENTRIES-1:0] holds_slot;
  logic [TRACKER_ENTRIES-1:0] slot_taken_by;
  logic [TRACKER_ENTRIES-1:0] slot_given_up_by;
  logic [5:0] read_entry;
  logic [1:0][5:0] cut_entry;

  // Global directions are indexed 0 eastbound, 1 westbound.
  logic [1:0] eject_v;
  logic [1:0][DAT_W-1:0] eject_message;
  logic [1:0][5:0] eject_entry;
  logic [1:0][4:0] eject_slot;
  logic [1:0][5:0] eject_core_tag;
  logic [1:0][FLIT_W-1:0] arriving_flit;
  logic [1:0] expected;
  logic [1:0] queue_room;
  logic [1:0] accept;
  logic [1:0] refuse;
  logic [1:0] drop;

  logic [1:0][QUEUE_DEPTH-1:0] queue_valid;
  logic [1:0][QUEUE_POINTER_W-1:0] queue_write_pointer;
  logic [1:0][QUEUE_POINTER_W-1:0] queue_read_pointer;
  logic [1:0][QUEUE_DEPTH-1:0] queue_load;
  logic [FLIT_W-1:0] queue_flit [2][QUEUE_DEPTH];

  logic [1:0] head_v;
  logic [1:0][FLIT_W-1:0] head_flit;
  logic [1:0][4:0] head_slot;
  logic [1:0] head_direction;
  logic [1:0] head_eligible;
  logic [1:0] want_cut;
  logic [1:0] cut;
  logic [1:0] want_write;
  logic [1:0] write;
  logic [1:0] pop;
  logic write_priority;

  logic [ROWS-1:0] stored;
  logic [ROWS-1:0] row_unique;
  logic [SLOTS-1:0] one_out;
  logic [SLOTS-1:0] eligible;

  logic sram_write;
  logic [5:0] sram_write_row;
  logic [DATA_W-1:0] sram_write_data;
  logic [DATA_W-1:0] sram_read_data;

  logic [ROWS-1:0] row_west;
  logic [1:0][ROWS-1:0] side_rows;
  logic [1:0][ROWS-1:0] side_pick;
  logic [1:0][5:0] side_row;
  logic [ROWS-1:0] both_pick;
  logic [ROWS-1:0] read_pick;
  logic [SLOTS-1:0] read_slot;
  logic [ROWS-1:0] row_ready;
  logic [1:0] direction_waiting;
  logic both_west;
  logic [5:0] read_pointer;
  logic read_issue;
  logic [5:0] read_row;
  logic read_direction;

  logic written_v;
  logic [5:0] written_row;
  logic written_unique;

  logic inflight_v;
  logic inflight_frees;
  logic inflight_direction;
  logic [5:0] inflight_row;
  logic [5:0] inflight_entry;

  // Cluster directions are indexed 0 clockwise (cores 0, 1), 1 counterclockwise.
  logic [1:0][1:0] inject_valid;
  logic [1:0] inject_write_pointer;
  logic [1:0] inject_read_pointer;
  logic [1:0][1:0] reserved;
  logic [1:0] inflight_to;
  logic [1:0] read_room_held;
  logic [1:0] leaving_held;
  logic [1:0] leaving_taken;
  logic [1:0][1:0] read_room;
  logic [3:0][1:0] outcome_open;
  logic [3:0] outcome_issue;
  logic [3:0] outcome_direction;
  logic [1:0] outcome;
  logic [1:0][5:0] side_entry;
  logic [1:0][5:0] side_next;
  logic [1:0][SLOTS-1:0] side_slot;
  logic [1:0] side_frees;
  logic read_frees;
  logic [1:0] read_open_held;
  logic read_issue_held;
  logic read_direction_held;
  logic [1:0] read_to_held;
  logic [1:0] queue_pressed;
  logic [1:0] cut_room;
  logic [1:0] cut_to;
  logic [1:0] head_for;
  logic [1:0][FLIT_W-1:0] cut_flit;
  logic [FLIT_W-1:0] returning_flit;
  logic [1:0][1:0] inject_load;
  logic [1:0][1:0] push;
  logic [1:0][1:0][FLIT_W-1:0] loading_flit;
  logic [FLIT_W-1:0] inject_flit [2][2];
  logic [1:0][FLIT_W-1:0] presented_flit;
  logic [1:0] inject_v;
  logic [1:0] grant;

  // widen entry state for lookup by entry
  assign read_open_wide = 64'(read_open);
  assign holds_slot_wide = 64'(holds_slot);

  // Find each flit's line slot. A second flit matches the slot of its entry.
  // A first flit takes the lowest free slot eastbound and the highest
  // westbound. The tracker's credits keep a free slot for every read whose
  // first flit is still out, so two first flits always find two.
  assign free_lowest = ~slot_busy & (slot_busy + SLOTS'(1));
  assign free_highest = highest_slot(~slot_busy);

  // decode global ejects
  assign eject_v = {wb_eject_v, eb_eject_v};
  assign eject_message = {wb_eject, eb_eject};

  for (genvar g = 0; g < 2; g++) begin : gen_eject
    for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_match
      assign slot_match[g][slot] = slot_busy[slot] & (slot_entry[slot] == eject_entry[g]);
    end

    assign eject_entry[g] = eject_message[g][TXN_HI:TXN_LO];
    assign eject_core_tag[g] = core_tag_of(eject_entry[g]);
    assign expected[g] = eject_message[g][OP_HI:OP_LO] == OP_FILL && read_open_wide[eject_entry[g]];
    assign queue_room[g] = ~&queue_valid[g];
    assign slot_known[g] = holds_slot_wide[eject_entry[g]];
    assign accept[g] = eject_v[g] & expected[g] & queue_room[g];
    assign refuse[g] = eject_v[g] & expected[g] & ~queue_room[g];
    assign drop[g] = eject_v[g] & ~expected[g];
    assign allocate[g] = accept[g] & ~slot_known[g];
    assign chosen_slot[g] = slot_known[g] ? slot_match[g] : ((g == 0) ? free_lowest : free_highest);
    assign eject_slot[g] = 5'(row_index(ROWS'(chosen_slot[g])));

    assign arriving_flit[g][4:0] = eject_slot[g];
    assign arriving_flit[g][FLIT_CORE_LO +: 2] = eject_core_tag[g][1:0];
    assign arriving_flit[g][FLIT_TAG_LO +: 4] = eject_core_tag[g][5:2];
    assign arriving_flit[g][FLIT_HALF] = eject_message[g][DAT_HALF];
    assign arriving_flit[g][FLIT_UNIQUE] = eject_message[g][DAT_UNIQUE];
    assign arriving_flit[g][FLIT_W-1:FLIT_DATA_LO] = eject_message[g][DAT_W-1:DAT_DATA_LO];
  end

  // Take an unexpected message and drop it, so it never circulates
  assign eb_eject_ready = eb_eject[OP_HI:OP_LO] != OP_FILL || !read_open_wide[eject_entry[0]] || queue_room[0];
  assign wb_eject_ready = wb_eject[OP_HI:OP_LO] != OP_FILL || !read_open_wide[eject_entry[1]] || queue_room[1];

  // Take, finish and free line slots. A slot frees when its second flit
  // leaves, by a read of its row or by cutting through.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    logic taken_east;
    logic taken_west;

    assign taken_east = allocate[0] & free_lowest[slot];
    assign taken_west = allocate[1] & free_highest[slot];
    assign leaving[slot] = read_slot[slot] || (cut[0] && head_slot[0] == 5'(slot)) || (cut[1] && head_slot[1] == 5'(slot));

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_busy[slot] <= 1'b0;
        slot_done[slot] <= 1'b0;
      end else if (taken_east || taken_west) begin
        slot_busy[slot] <= 1'b1;
        slot_done[slot] <= 1'b0;
      end else begin
        if (leaving[slot] && one_out[slot]) begin
          slot_busy[slot] <= 1'b0;
        end
        if (fill_done_v && slot_busy[slot] && slot_entry[slot] == fill_done_entry) begin
          slot_done[slot] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (taken_east || taken_west) begin
        slot_entry[slot] <= taken_east ? eject_entry[0] : eject_entry[1];
        slot_west[slot] <= taken_east ? eject_core_tag[0][1] : eject_core_tag[1][1];
      end
    end
  end

  // Keep a bit for each entry that holds a slot. A select by the ejected
  // entry then tells a second flit from a first without the 32 slot compares.
  // A read gives the bit up a cycle late, from the read in flight, to keep
  // the row pick and the slot's entry select off this path. No FILL for the
  // entry is taken in that cycle, because its second flit was taken at least
  // three cycles before, and read_open falls two cycles after that.
  assign cut_entry[0] = entry_of(head_flit[0][FLIT_CORE_LO +: 2], head_flit[0][FLIT_TAG_LO +: 4]);
  assign cut_entry[1] = entry_of(head_flit[1][FLIT_CORE_LO +: 2], head_flit[1][FLIT_TAG_LO +: 4]);

  for (genvar e = 0; e < TRACKER_ENTRIES; e++) begin : gen_holds
    assign slot_taken_by[e] = (allocate[0] && eject_entry[0] == 6'(e)) || (allocate[1] && eject_entry[1] == 6'(e));
    assign slot_given_up_by[e] = (inflight_frees && inflight_entry == 6'(e)) || (cut[0] && one_out[head_slot[0]] && cut_entry[0] == 6'(e)) || (cut[1] && one_out[head_slot[1]] && cut_entry[1] == 6'(e));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      holds_slot <= '0;
    end else begin
      holds_slot <= (holds_slot & ~slot_given_up_by) | slot_taken_by;
    end
  end

  // ejection queues
  for (genvar g = 0; g < 2; g++) begin : gen_queue
    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : gen_entry
      // Clock any offered flit into a free entry, because valid marks the real ones.
      assign queue_load[g][e] = eject_v[g] & (queue_write_pointer[g] == QUEUE_POINTER_W'(e)) & ~queue_valid[g][e];

      for (genvar group = 0; group < GATE_GROUPS; group++) begin : gen_group
        localparam int LO = group * 64;
        localparam int HI = (LO + 64 < FLIT_W ? LO + 64 : FLIT_W) - 1;
        logic gated_clk;
        logic [HI-LO:0] bits;

        clock_gate gate (
          .clk(clk),
          .enable(queue_load[g][e]),
          .test_enable(scan_en),
          .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          bits <= arriving_flit[g][HI:LO];
        end

        assign queue_flit[g][e][HI:LO] = bits;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_valid[g] <= '0;
        queue_write_pointer[g] <= '0;
        queue_read_pointer[g] <= '0;
      end else begin
        if (accept[g]) begin
          queue_valid[g][queue_write_pointer[g]] <= 1'b1;
          queue_write_pointer[g] <= queue_write_pointer[g] + QUEUE_POINTER_W'(1);
        end
        if (pop[g]) begin
          queue_valid[g][queue_read_pointer[g]] <= 1'b0;
          queue_read_pointer[g] <= queue_read_pointer[g] + QUEUE_POINTER_W'(1);
        end
      end
    end

    assign head_v[g] = queue_valid[g][queue_read_pointer[g]];
    assign head_flit[g] = queue_flit[g][queue_read_pointer[g]];
    assign head_slot[g] = head_flit[g][4:0];
    assign head_direction[g] = head_flit[g][FLIT_CORE_LO + 1];
  end

  // allow one flit of a line out before its fill lookup
  assign eligible = ~one_out | slot_done;

  // count injection entries held or promised
  // An entry granted in this cycle frees at this edge, before the read reaches the registers, so it
  // leaves room for a read, whether its ring slot was empty or the bridge takes the message in it.
  // The room is worked out for the grant with the slot held and for the grant with the slot taken,
  // and the cluster stop's data ready selects late, as in the stop itself.
  assign leaving_held = inject_v & {ccw_inject_grant_held, cw_inject_grant_held};
  assign leaving_taken = inject_v & {ccw_inject_grant_taken, cw_inject_grant_taken};

  for (genvar x = 0; x < 2; x++) begin : gen_room
    assign inflight_to[x] = inflight_v & (inflight_direction == 1'(x));
    assign reserved[x] = 2'(inject_valid[x][0]) + 2'(inject_valid[x][1]) + 2'(inflight_to[x]);
    assign read_room_held[x] = reserved[x] < 2'd2;
    assign read_room[0][x] = read_room_held[x] | (reserved[x] == 2'd2 & leaving_held[x]);
    assign read_room[1][x] = read_room_held[x] | (reserved[x] == 2'd2 & leaving_taken[x]);
  end

  // Hold reads off a direction that a full queue's head is waiting for, so the head can cut through.
  for (genvar x = 0; x < 2; x++) begin : gen_pressed
    assign queue_pressed[x] = (~queue_room[0] & (head_direction[0] == 1'(x))) | (~queue_room[1] & (head_direction[1] == 1'(x)));
  end

  // Pick a stored row round-robin over both cluster directions. The rows of
  // a slot for core 2 or 3 go counterclockwise.
  for (genvar row = 0; row < ROWS; row++) begin : gen_row_ready
    assign row_west[row] = slot_west[row / 2];
    assign row_ready[row] = stored[row] & eligible[row / 2];
  end

  // Pick the first row of each cluster direction from the pointer on, from the stored rows alone,
  // and let the direction of the read select. The direction waits on the ring grants.
  assign side_rows[0] = row_ready & ~row_west;
  assign side_rows[1] = row_ready & row_west;

  for (genvar x = 0; x < 2; x++) begin : gen_side
    assign side_pick[x] = first_row(side_rows[x], read_pointer);
    assign side_row[x] = row_index(side_pick[x]);
  end

  // Work out the entry, slot and next pointer of each side's row, so the direction of the read only selects.
  for (genvar x = 0; x < 2; x++) begin : gen_side_read
    assign side_entry[x] = slot_entry[side_row[x][5:1]];
    assign side_next[x] = side_row[x] + 6'd1;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
      assign side_slot[x][slot] = side_pick[x][2 * slot] | side_pick[x][2 * slot + 1];
    end

    assign side_frees[x] = |(side_slot[x] & one_out);
  end

  assign read_pick = read_issue ? side_pick[read_direction] : '0;
  assign read_row = side_row[read_direction];
  assign read_entry = side_entry[read_direction];
  assign read_slot = read_issue ? side_slot[read_direction] : '0;
  assign read_frees = read_issue & side_frees[read_direction];

  // Decide whether a row is read, and which way, in the same manner.
  // The open directions follow the queue heads, and the cut-through room waits on
  // this decision.
  // With both directions open the first row from the pointer goes first. Its own pick keeps the
  // row encoders off the cut-through room and the write port.
  assign direction_waiting[0] = |side_rows[0];
  assign direction_waiting[1] = |side_rows[1];
  assign both_pick = first_row(row_ready, read_pointer);
  assign both_west = |(both_pick & row_west);

  // Decide for each outcome of the two cluster stops' data readies, and let the readies select.
  for (genvar o = 0; o < 4; o++) begin : gen_outcome
    assign outcome_open[o][0] = read_room[o % 2][0] & ~queue_pressed[0];
    assign outcome_open[o][1] = read_room[o / 2][1] & ~queue_pressed[1];
    assign outcome_issue[o] = |(outcome_open[o] & direction_waiting);
    assign outcome_direction[o] = outcome_open[o][1] & (~outcome_open[o][0] | both_west);
  end

  assign outcome = {ccw_eject_ready, cw_eject_ready};
  assign read_issue = outcome_issue[outcome];
  assign read_direction = outcome_direction[outcome];

  // Reserve injection entries for the read first, then let queue heads cut through.
  // The cut-through room assumes no entry leaves, which keeps the ring grants off the write port.
  // A direction that a leaving entry opens had no room for a head anyway.
  assign read_open_held = read_room_held & ~queue_pressed;
  assign read_issue_held = |(read_open_held & direction_waiting);
  assign read_direction_held = read_open_held[1] & (~read_open_held[0] | both_west);

  for (genvar x = 0; x < 2; x++) begin : gen_cut_room
    assign read_to_held[x] = read_issue_held & (read_direction_held == 1'(x));
    assign cut_room[x] = (reserved[x] + 2'(read_to_held[x])) < 2'd2;
  end

  // Keep a head in the queue while its other half is stored, so one cycle never commits two flits of a slot.
  for (genvar g = 0; g < 2; g++) begin : gen_head
    assign head_eligible[g] = eligible[head_slot[g]] & ~stored[{head_slot[g], 1'b0}] & ~stored[{head_slot[g], 1'b1}];
    assign want_cut[g] = head_v[g] & head_eligible[g] & cut_room[head_direction[g]];
  end

  assign cut[0] = want_cut[0];
  assign cut[1] = want_cut[1] & ~(cut[0] & (head_direction[0] == head_direction[1]));

  // share the write port between the heads
  assign want_write = head_v & ~cut;
  assign write[0] = want_write[0] & (~want_write[1] | ~write_priority);
  assign write[1] = want_write[1] & (~want_write[0] | write_priority);
  assign pop = cut | write;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_priority <= 1'b0;
    end else if (want_write[0] & want_write[1]) begin
      write_priority <= ~write_priority;
    end
  end

  assign sram_write = |write;
  assign sram_write_row = write[0] ? {head_slot[0], head_flit[0][FLIT_HALF]} : {head_slot[1], head_flit[1][FLIT_HALF]};
  assign sram_write_data = write[0] ? head_flit[0][FLIT_W-1:FLIT_DATA_LO] : head_flit[1][FLIT_W-1:FLIT_DATA_LO];

  // buffer SRAMs
  for (genvar bank = 0; bank < SRAM_BANKS; bank++) begin : gen_sram
    buffer_sram sram (
      .clk(clk),
      .read_enable(read_issue),
      .read_address(read_row),
      .read_data(sram_read_data[bank*64 +: 64]),
      .write_enable(sram_write),
      .write_address(sram_write_row),
      .write_data(sram_write_data[bank*64 +: 64])
    );
  end

  // Mark a row stored a cycle after its write, which keeps the row decode off the write path.
  always_ff @(posedge clk) begin
    if (rst) begin
      written_v <= 1'b0;
    end else begin
      written_v <= sram_write;
    end
  end

  always_ff @(posedge clk) begin
    written_row <= sram_write_row;
    written_unique <= write[0] ? head_flit[0][FLIT_UNIQUE] : head_flit[1][FLIT_UNIQUE];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
    end else begin
      stored <= stored & ~read_pick;
      if (written_v) begin
        stored[written_row] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (written_v) begin
      row_unique[written_row] <= written_unique;
    end
  end

  // Toggle a slot's flag on each flit committed to an injection register. One cycle never commits two flits of a slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      one_out <= '0;
    end else begin
      one_out <= one_out ^ leaving;
    end
  end

  // advance the read pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (read_issue) begin
      read_pointer <= side_next[read_direction];
    end
  end

  // remember the read in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      inflight_v <= 1'b0;
      inflight_frees <= 1'b0;
    end else begin
      inflight_v <= read_issue;
      inflight_frees <= read_frees;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      inflight_direction <= read_direction;
      inflight_row <= read_row;
      inflight_entry <= read_entry;
    end
  end

  // cluster injection registers
  assign grant = {ccw_inject_grant, cw_inject_grant};

  assign returning_flit = {sram_read_data, row_unique[inflight_row], inflight_row[0], core_tag_of(inflight_entry), inflight_row[5:1]};

  // Load the returning read before a cut-through flit when both arrive together.
  for (genvar x = 0; x < 2; x++) begin : gen_inject
    assign cut_to[x] = (cut[0] & (head_direction[0] == 1'(x))) | (cut[1] & (head_direction[1] == 1'(x)));
    assign head_for[x] = (head_v[0] & (head_direction[0] == 1'(x))) | (head_v[1] & (head_direction[1] == 1'(x)));
    assign cut_flit[x] = (cut[0] & (head_direction[0] == 1'(x))) ? head_flit[0] : head_flit[1];

    for (genvar e = 0; e < 2; e++) begin : gen_entry
      logic first;

      assign first = inject_write_pointer[x] == 1'(e);
      assign loading_flit[x][e] = (first & inflight_to[x]) ? returning_flit : cut_flit[x];
      assign push[x][e] = first ? (inflight_to[x] | cut_to[x]) : (inflight_to[x] & cut_to[x]);

      // Clock a free entry whenever a flit could arrive for it, because valid marks the real one.
      assign inject_load[x][e] = (inflight_to[x] | head_for[x]) & ~inject_valid[x][e];

      for (genvar group = 0; group < GATE_GROUPS; group++) begin : gen_group
        localparam int LO = group * 64;
        localparam int HI = (LO + 64 < FLIT_W ? LO + 64 : FLIT_W) - 1;
        logic gated_clk;
        logic [HI-LO:0] bits;

        clock_gate gate (
          .clk(clk),
          .enable(inject_load[x][e]),
          .test_enable(scan_en),
          .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          bits <= loading_flit[x][e][HI:LO];
        end

        assign inject_flit[x][e][HI:LO] = bits;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        inject_valid[x] <= 2'b00;
        inject_write_pointer[x] <= 1'b0;
        inject_read_pointer[x] <= 1'b0;
      end else begin
        for (int e = 0; e < 2; e++) begin
          if (push[x][e]) begin
            inject_valid[x][e] <= 1'b1;
          end else if (inject_v[x] && grant[x] && inject_read_pointer[x] == 1'(e)) begin
            inject_valid[x][e] <= 1'b0;
          end
        end
        if (push[x][0] ^ push[x][1]) begin
          inject_write_pointer[x] <= ~inject_write_pointer[x];
        end
        if (inject_v[x] & grant[x]) begin
          inject_read_pointer[x] <= ~inject_read_pointer[x];
        end
      end
    end

    assign inject_v[x] = inject_valid[x][inject_read_pointer[x]];
    assign presented_flit[x] = inject_flit[x][inject_read_pointer[x]];
  end

  assign cw_inject_v = inject_v[0];
  assign ccw_inject_v = inject_v[1];
  assign cw_inject = fill_flit(presented_flit[0]);
  assign ccw_inject = fill_flit(presented_flit[1]);

  // report arrivals, sends and freed slots
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_arrived_v <= 2'b00;
      fill_refused_v <= 2'b00;
      fill_sent_v <= 2'b00;
      slots_freed <= 2'd0;
    end else begin
      fill_arrived_v <= accept;
      fill_refused_v <= refuse;
      fill_sent_v <= inject_v & grant;
      slots_freed <= 2'(read_frees) + 2'(cut[0] && one_out[head_slot[0]]) + 2'(cut[1] && one_out[head_slot[1]]);
    end
  end

  always_ff @(posedge clk) begin
    fill_arrived_entry <= eject_entry;
    fill_refused_entry <= eject_entry;
    fill_arrived_unique <= {eject_message[1][DAT_UNIQUE], eject_message[0][DAT_UNIQUE]};
    fill_sent_entry[0] <= entry_of(presented_flit[0][FLIT_CORE_LO +: 2], presented_flit[0][FLIT_TAG_LO +: 4]);
    fill_sent_entry[1] <= entry_of(presented_flit[1][FLIT_CORE_LO +: 2], presented_flit[1][FLIT_TAG_LO +: 4]);
  end

  // report dropped messages, eastbound first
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
