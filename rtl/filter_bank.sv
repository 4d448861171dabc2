// Filter bank

module filter_bank
  import bluebell_pkg::*;
#(
  parameter int BANK_INDEX = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // issue from the lookup arbiter
  input  logic issue_v,
  input  logic [2:0] issue_bank,
  input  logic [1:0] issue_kind,
  input  logic [LINE_W-1:0] issue_line,
  input  logic [1:0] issue_core,
  input  logic issue_unique,
  input  logic [WAYS-1:0] issue_busy_ways,
  input  logic [5:0] issue_id,
  output logic bank_ready,
  output logic clearing,

  // tracker state and bank hash
  input  logic backinv_available,
  input  logic snoop_available,
  input  logic [TAG_W-1:0] hash_mask,

  // lookup result
  output logic result_v,
  output logic [1:0] result_kind,
  output logic [5:0] result_id,
  output logic [LINE_W-1:0] result_line,
  output logic [1:0] result_core,
  output logic result_replay,
  output logic result_hit,
  output logic [2:0] result_way,
  output logic [3:0] result_presence,
  output logic result_unique,
  output logic result_victim_v,
  output logic [LINE_W-1:0] result_victim_line,
  output logic [3:0] result_victim_presence,
  output logic result_victim_unique,

  // occupancy
  output logic [11:0] valid_count
);

  localparam int ROW_W = WAYS * ENTRY_W;
  localparam int GROUP_W = 64;
  localparam int ROW_GROUPS = ROW_W / GROUP_W;
  localparam int PRESENCE_W = WAY_PRESENCE_HI - WAY_PRESENCE_LO + 1;
  localparam int SET_W = 8;
  localparam int VICTIM_KEY_W = TAG_W + SET_W;
  localparam int BUFFER_ENTRIES = 4;
  localparam int POINTER_W = 2;
  localparam int HISTORY_DEPTH = 3;
  localparam logic [2:0] THIS_BANK = 3'(BANK_INDEX);
  localparam logic [7:0] RANDOM_SEED = 8'hA5 ^ {5'd0, THIS_BANK};

  // pipeline state
  logic stage3_valid;
  logic [1:0] stage3_kind;
  logic [LINE_W-1:SET_W] stage3_line_high;
  logic [1:0] stage3_core;
  logic stage3_unique;
  logic [WAYS-1:0] stage3_busy;
  logic [5:0] stage3_id;

  logic stage4_valid;
  logic [1:0] stage4_kind;
  logic [LINE_W-1:0] stage4_line;
  logic [1:0] stage4_core;
  logic stage4_unique;
  logic [WAYS-1:0] stage4_busy;
  logic [5:0] stage4_id;

  logic stage5_valid;
  logic [1:0] stage5_kind;
  logic [LINE_W-1:0] stage5_line;
  logic [1:0] stage5_core;
  logic stage5_unique;
  logic [5:0] stage5_id;
  logic [WAYS-1:0] stage5_victim;
  logic stage5_victim_none;
  logic [BUFFER_ENTRIES-1:0] stage5_from_entry;
  logic stage5_from_sram;

  // SRAM port
  logic [SET_W-1:0] sram_address;
  logic sram_enable;
  logic sram_write;
  logic [ROW_W-1:0] sram_write_data;
  logic [ROW_W-1:0] sram_read_data;
  logic [ROW_W-1:0] read_row;

  // write buffer
  logic [BUFFER_ENTRIES-1:0][ROW_W-1:0] buffer_row;
  logic [BUFFER_ENTRIES-1:0][SET_W-1:0] buffer_set;
  logic [BUFFER_ENTRIES-1:0] buffer_valid;
  logic [POINTER_W-1:0] buffer_tail;
  logic [POINTER_W-1:0] launch_pointer;
  logic [BUFFER_ENTRIES-1:0] drain_select;
  logic [BUFFER_ENTRIES-1:0] written_select;
  logic buffer_allocate;
  logic launch;

  // clear after reset
  logic init_active;
  logic init_done;
  logic [SET_W-1:0] init_set;

  // victim choice
  logic [7:0] random_state;

  // pending victims older than the result register
  logic [HISTORY_DEPTH-1:0] history_valid;
  logic [HISTORY_DEPTH-1:0][VICTIM_KEY_W-1:0] history_key;

  // Capture an issue for this bank
  logic capture;
  assign capture = issue_v && issue_bank == THIS_BANK && bank_ready;

  // Clear every set after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_set <= '0;
      init_done <= 1'b0;
    end else begin
      if (init_active) begin
        init_set <= init_set + 8'd1;
      end
      if (init_active && init_set == 8'hFF) begin
        init_active <= 1'b0;
      end
      init_done <= !init_active;
    end
  end

  assign clearing = init_active;

  // Choose the SRAM access: clear write, lookup read or buffer drain
  assign launch = !init_active && !capture && buffer_valid[launch_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= init_active || capture || launch;
      sram_write <= init_active || launch;
    end
  end

  always_ff @(posedge clk) begin
    if (init_active) begin
      sram_address <= init_set;
    end else if (capture) begin
      sram_address <= issue_line[SET_W-1:0];
    end else begin
      sram_address <= buffer_set[launch_pointer];
    end
  end

  // Drive write data from the draining entry, zero while clearing
  always_comb begin
    sram_write_data = '0;
    for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
      sram_write_data = sram_write_data | ({ROW_W{drain_select[entry]}} & buffer_row[entry]);
    end
  end

  filter_sram u_sram (
    .clk(clk),
    .addr_in(sram_address),
    .ce_in(sram_enable),
    .we_in(sram_write),
    .wd_in(sram_write_data),
    .rd_out(sram_read_data)
  );

  // Stage 3 payload
  // The set index is not kept here because the SRAM address flops hold it while stage 3 reads.
  always_ff @(posedge clk) begin
    stage3_kind <= issue_kind;
    stage3_line_high <= issue_line[LINE_W-1:SET_W];
    stage3_core <= issue_core;
    stage3_unique <= issue_unique;
    stage3_busy <= issue_busy_ways;
    stage3_id <= issue_id;
  end

  // Advance the valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage3_valid <= capture;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  // Stage 4 payload
  logic stage4_clk;

  clock_gate u_stage4_gate (
    .clk(clk),
    .enable(stage3_valid),
    .test_enable(scan_en),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_kind <= stage3_kind;
    stage4_line <= {stage3_line_high, sram_address};
    stage4_core <= stage3_core;
    stage4_unique <= stage3_unique;
    stage4_busy <= stage3_busy;
    stage4_id <= stage3_id;
  end

  // Capture the SRAM read
  for (genvar group = 0; group < ROW_GROUPS; group++) begin : read_group
    logic gated_clk;
    logic [GROUP_W-1:0] stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(stage4_valid),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= sram_read_data[group*GROUP_W +: GROUP_W];
    end

    assign read_row[group*GROUP_W +: GROUP_W] = stored;
  end

  // Step the victim LFSR
  always_ff @(posedge clk) begin
    if (rst) begin
      random_state <= RANDOM_SEED;
    end else begin
      random_state <= {random_state[6:0], random_state[7] ^ random_state[5] ^ random_state[4] ^ random_state[3]};
    end
  end

  // Pick a way that is not busy, for use when the set turns out full
  // The set is full whenever a victim is needed, so the choice only depends on the busy mask.
  logic [WAYS-1:0] victim_choice;
  logic victim_found;
  logic [2:0] victim_way;

  always_comb begin
    victim_choice = '0;
    victim_found = 1'b0;
    for (int step = 0; step < WAYS; step++) begin
      victim_way = random_state[2:0] + 3'(step);
      if (!victim_found && !stage4_busy[victim_way]) begin
        victim_choice[victim_way] = 1'b1;
        victim_found = 1'b1;
      end
    end
  end

  // Find the newest buffered row of the stage 4 set
  logic [BUFFER_ENTRIES-1:0] older_select;
  logic older_found;
  logic [POINTER_W-1:0] older_slot;

  always_comb begin
    older_select = '0;
    older_found = 1'b0;
    for (int age = 1; age <= BUFFER_ENTRIES; age++) begin
      older_slot = buffer_tail - POINTER_W'(age);
      if (!older_found && buffer_valid[older_slot] && !written_select[older_slot]
          && buffer_set[older_slot] == stage4_line[SET_W-1:0]) begin
        older_select[older_slot] = 1'b1;
        older_found = 1'b1;
      end
    end
  end

  // Follow the row that stage 5 leaves in the tail entry when it is for the same set
  // The select must not wait for the stage 5 outcome, so the tail entry is followed whether or not it
  // is allocated. An entry that is not allocated holds the unchanged row, which is the set's content.
  logic follow_stage5;
  assign follow_stage5 = stage5_valid && stage5_line[SET_W-1:0] == stage4_line[SET_W-1:0];

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
      stage5_from_entry[entry] <= follow_stage5 ? buffer_tail == POINTER_W'(entry) : older_select[entry];
    end
    stage5_from_sram <= !follow_stage5 && !older_found;
  end

  // Stage 5 payload
  logic stage5_clk;

  clock_gate u_stage5_gate (
    .clk(clk),
    .enable(stage4_valid),
    .test_enable(scan_en),
    .gated_clk(stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_kind <= stage4_kind;
    stage5_line <= stage4_line;
    stage5_core <= stage4_core;
    stage5_unique <= stage4_unique;
    stage5_id <= stage4_id;
    stage5_victim <= victim_choice;
    stage5_victim_none <= !victim_found;
  end

  // Merge the read row with the newest buffered row
  logic [ROW_W-1:0] merged_row;

  always_comb begin
    merged_row = {ROW_W{stage5_from_sram}} & read_row;
    for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
      merged_row = merged_row | ({ROW_W{stage5_from_entry[entry]}} & buffer_row[entry]);
    end
  end

  // Decode the lookup
  logic [TAG_W-1:0] stage5_tag;
  logic [SET_W-1:0] stage5_set;
  logic [PRESENCE_W-1:0] core_bit;
  logic is_fill;
  logic is_clear;

  assign stage5_tag = stage5_line[LINE_W-1:TAG_LO];
  assign stage5_set = stage5_line[SET_W-1:0];
  assign core_bit = PRESENCE_W'(1) << stage5_core;
  assign is_fill = stage5_kind == LOOKUP_FILL;
  assign is_clear = stage5_kind == LOOKUP_CLEAR;

  // Compare the eight ways
  logic [WAYS-1:0][PRESENCE_W-1:0] way_presence;
  logic [WAYS-1:0] way_unique;
  logic [WAYS-1:0][TAG_W-1:0] way_tag;
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_hit;
  logic hit_any;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_presence[way] = merged_row[way*ENTRY_W + WAY_PRESENCE_LO +: PRESENCE_W];
      way_unique[way] = merged_row[way*ENTRY_W + WAY_UNIQUE];
      way_tag[way] = merged_row[way*ENTRY_W + WAY_TAG_LO +: TAG_W];
      way_valid[way] = way_presence[way] != '0;
      way_hit[way] = way_valid[way] && way_tag[way] == stage5_tag;
    end
    hit_any = way_hit != '0;
  end

  // Take the first free way, else the chosen victim
  logic [WAYS-1:0] first_free;
  logic any_free;
  logic [WAYS-1:0] fill_target;

  always_comb begin
    first_free = '0;
    any_free = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      if (!any_free && !way_valid[way]) begin
        first_free[way] = 1'b1;
        any_free = 1'b1;
      end
    end
    fill_target = (is_fill && !hit_any) ? (any_free ? first_free : stage5_victim) : '0;
  end

  // Check the victims chosen in the last four cycles
  // A line that a snoop hit removed is held the same way, because a fill of
  // it issued before the snoop entry exists would otherwise allocate it again.
  logic [VICTIM_KEY_W-1:0] stage5_key;
  logic [VICTIM_KEY_W-1:0] removed_key;
  logic removed_v;
  logic pending_victim;

  assign stage5_key = {stage5_tag, stage5_set};
  assign removed_v = result_victim_v || (result_v && result_kind == LOOKUP_SNOOP && result_hit && !result_replay);
  assign removed_key = result_victim_v
      ? {result_victim_line[LINE_W-1:TAG_LO], result_victim_line[SET_W-1:0]}
      : {result_line[LINE_W-1:TAG_LO], result_line[SET_W-1:0]};

  always_comb begin
    pending_victim = removed_v && removed_key == stage5_key;
    for (int slot = 0; slot < HISTORY_DEPTH; slot++) begin
      pending_victim = pending_victim || (history_valid[slot] && history_key[slot] == stage5_key);
    end
  end

  // Decide replay and whether the row changes
  logic need_victim;
  logic victim_blocked;
  logic hit_kept;
  logic replay;

  assign victim_blocked = stage5_victim_none || !backinv_available;
  assign hit_kept = pending_victim || (!is_fill && !is_clear && !snoop_available);
  assign need_victim = is_fill && !hit_any && !any_free;
  assign replay = pending_victim
      || (need_victim && victim_blocked)
      || (!is_fill && !is_clear && hit_any && !snoop_available);
  assign buffer_allocate = stage5_valid && !replay && (is_fill || hit_any);

  // Build the row that stage 5 leaves
  // A replay keeps the merged row. The replay terms that do not depend on the row are applied to the
  // hit and to the allocated way, so the row does not wait for the whole replay decision.
  // The tail entry loads this row on every lookup and is marked valid only when the lookup allocates.
  logic [ROW_W-1:0] new_row;
  logic [ENTRY_W-1:0] allocate_value;
  logic [WAYS-1:0][ENTRY_W-1:0] hit_value;
  logic [WAYS-1:0][PRESENCE_W-1:0] fill_presence;
  logic [WAYS-1:0][PRESENCE_W-1:0] clear_presence;
  logic [WAYS-1:0] allocate_target;

  assign allocate_value = {stage5_tag, stage5_unique, core_bit};

  always_comb begin
    allocate_target = '0;
    if (is_fill && !hit_any && !pending_victim) begin
      if (any_free) begin
        allocate_target = first_free;
      end else if (!victim_blocked) begin
        allocate_target = stage5_victim;
      end
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      fill_presence[way] = way_presence[way] | core_bit;
      clear_presence[way] = way_presence[way] & ~core_bit;
      if (is_fill) begin
        hit_value[way] = {way_tag[way], stage5_unique && clear_presence[way] == '0, fill_presence[way]};
      end else if (is_clear) begin
        hit_value[way] = {way_tag[way], way_unique[way] && clear_presence[way] != '0, clear_presence[way]};
      end else begin
        hit_value[way] = '0;
      end
      if (way_hit[way] && !hit_kept) begin
        new_row[way*ENTRY_W +: ENTRY_W] = hit_value[way];
      end else if (allocate_target[way]) begin
        new_row[way*ENTRY_W +: ENTRY_W] = allocate_value;
      end else begin
        new_row[way*ENTRY_W +: ENTRY_W] = merged_row[way*ENTRY_W +: ENTRY_W];
      end
    end
  end

  // Gather the old entry and the victim
  logic [WAYS-1:0] result_way_select;
  logic [2:0] way_number;
  logic [PRESENCE_W-1:0] hit_presence;
  logic hit_unique;
  logic [TAG_W-1:0] victim_tag;
  logic [PRESENCE_W-1:0] victim_presence;
  logic victim_unique;
  logic [2:0] victim_bank_bits;

  always_comb begin
    result_way_select = way_hit | fill_target;
    way_number = '0;
    hit_presence = '0;
    hit_unique = 1'b0;
    victim_tag = '0;
    victim_presence = '0;
    victim_unique = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      way_number = way_number | ({3{result_way_select[way]}} & 3'(way));
      hit_presence = hit_presence | ({PRESENCE_W{way_hit[way]}} & way_presence[way]);
      hit_unique = hit_unique | (way_hit[way] & way_unique[way]);
      victim_tag = victim_tag | ({TAG_W{stage5_victim[way]}} & way_tag[way]);
      victim_presence = victim_presence | ({PRESENCE_W{stage5_victim[way]}} & way_presence[way]);
      victim_unique = victim_unique | (stage5_victim[way] & way_unique[way]);
    end
  end

  // Rebuild victim line bits 10:8, which are this bank's number folded with the victim's tag
  assign victim_bank_bits = bank_of({victim_tag, THIS_BANK, stage5_set}, hash_mask);

  // Write buffer entries
  for (genvar entry = 0; entry < BUFFER_ENTRIES; entry++) begin : buffer_entry
    logic load;

    assign load = stage5_valid && buffer_tail == POINTER_W'(entry);

    for (genvar group = 0; group < ROW_GROUPS; group++) begin : row_group
      logic gated_clk;
      logic [GROUP_W-1:0] stored;

      clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= new_row[group*GROUP_W +: GROUP_W];
      end

      assign buffer_row[entry][group*GROUP_W +: GROUP_W] = stored;
    end

    always_ff @(posedge clk) begin
      if (load) begin
        buffer_set[entry] <= stage5_set;
      end
    end
  end

  // Allocate at the tail and free each entry one cycle after its write
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= '0;
      buffer_tail <= '0;
      launch_pointer <= '0;
      drain_select <= '0;
      written_select <= '0;
    end else begin
      buffer_valid <= (buffer_valid & ~written_select)
          | ({BUFFER_ENTRIES{buffer_allocate}} & (BUFFER_ENTRIES'(1) << buffer_tail));
      buffer_tail <= buffer_tail + POINTER_W'(buffer_allocate);
      launch_pointer <= launch_pointer + POINTER_W'(launch);
      drain_select <= {BUFFER_ENTRIES{launch}} & (BUFFER_ENTRIES'(1) << launch_pointer);
      written_select <= drain_select;
    end
  end

  // Offer the bank when the buffer has room for every lookup in the pipe plus one more
  logic [2:0] held_entries;
  logic [2:0] pipe_lookups;
  logic ready_without_issue;
  logic ready_with_issue;

  always_comb begin
    held_entries = 3'(stage5_valid);
    for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
      held_entries = held_entries + 3'(buffer_valid[entry] && !written_select[entry]);
    end
    pipe_lookups = 3'(stage3_valid) + 3'(stage4_valid);
  end

  assign ready_without_issue = 4'(held_entries) + 4'(pipe_lookups) + 4'd1 <= 4'(BUFFER_ENTRIES);
  assign ready_with_issue = 4'(held_entries) + 4'(pipe_lookups) + 4'd2 <= 4'(BUFFER_ENTRIES);

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ready <= 1'b0;
    end else begin
      bank_ready <= init_done && (capture ? ready_with_issue : ready_without_issue);
    end
  end

  // Result register
  // The payload loads zeros in the cycle after a result and during reset, so that an idle bank
  // drives zeros and the tracker can OR the banks.
  logic result_load;
  logic [1:0] result_clk;

  assign result_load = stage5_valid || result_v || rst;

  for (genvar group = 0; group < 2; group++) begin : result_group
    clock_gate u_gate (
      .clk(clk),
      .enable(result_load),
      .test_enable(scan_en),
      .gated_clk(result_clk[group])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_v <= 1'b0;
    end else begin
      result_v <= stage5_valid;
    end
  end

  always_ff @(posedge result_clk[0]) begin
    if (stage5_valid) begin
      result_kind <= stage5_kind;
      result_id <= stage5_id;
      result_line <= stage5_line;
      result_core <= stage5_core;
      result_replay <= replay;
      result_hit <= hit_any;
      result_way <= way_number;
      result_presence <= hit_presence;
      result_unique <= hit_unique;
    end else begin
      result_kind <= '0;
      result_id <= '0;
      result_line <= '0;
      result_core <= '0;
      result_replay <= 1'b0;
      result_hit <= 1'b0;
      result_way <= '0;
      result_presence <= '0;
      result_unique <= 1'b0;
    end
  end

  always_ff @(posedge result_clk[1]) begin
    if (stage5_valid) begin
      result_victim_v <= need_victim && !replay;
      result_victim_line <= {victim_tag, victim_bank_bits, stage5_set};
      result_victim_presence <= victim_presence;
      result_victim_unique <= victim_unique;
    end else begin
      result_victim_v <= 1'b0;
      result_victim_line <= '0;
      result_victim_presence <= '0;
      result_victim_unique <= 1'b0;
    end
  end

  // Age the pending victims for three more cycles after the result register
  always_ff @(posedge clk) begin
    if (rst) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[HISTORY_DEPTH-2:0], removed_v};
    end
  end

  for (genvar slot = 0; slot < HISTORY_DEPTH; slot++) begin : history_slot
    logic gated_clk;
    logic source_valid;
    logic [VICTIM_KEY_W-1:0] source_key;
    logic [VICTIM_KEY_W-1:0] stored;

    if (slot == 0) begin : from_result
      assign source_valid = removed_v;
      assign source_key = removed_key;
    end else begin : from_slot
      assign source_valid = history_valid[slot-1];
      assign source_key = history_key[slot-1];
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(source_valid),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= source_key;
    end

    assign history_key[slot] = stored;
  end

  // Count valid ways from the registered result
  logic [PRESENCE_W-1:0] result_core_bit;
  logic count_up;
  logic count_down;

  assign result_core_bit = PRESENCE_W'(1) << result_core;
  assign count_up = result_v && !result_replay && result_kind == LOOKUP_FILL && !result_hit
      && !result_victim_v;
  assign count_down = result_v && !result_replay && result_hit && result_kind != LOOKUP_FILL
      && (result_kind != LOOKUP_CLEAR || (result_presence & ~result_core_bit) == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_count <= '0;
    end else begin
      valid_count <= valid_count + 12'(count_up) - 12'(count_down);
    end
  end

endmodule
