// Filter and transaction reference model

import bench_pkg::*;

class reference_model;

  // what a core has of a line, and whether the filter may or must hold it
  typedef struct {
    int state;
    bit removed;
    bit filled;
    longint filled_at;
    longint held_at;
    bit dirty;
    int unsigned version;
    bit current;
    longint current_from;
    longint last_until;
  } holder_t;

  localparam int ABSENT = 0;
  localparam int READING = 1;
  localparam int HELD = 2;
  localparam int EVICTING = 3;

  // a core's open transaction, by tag
  typedef struct {
    bit [3:0] kind;
    line_t line;
    longint sent_at;
    bit taken;
    longint taken_at;
    bit forwarded;
    longint forwarded_at;
    bit answered;
    int unsigned answer_version;
    bit answer_unique;
    bit [1:0] halves_taken;
    longint first_taken_at;
    bit [1:0] halves_to_core;
    bit [1:0] halves_to_home;
    int unsigned version;
    bit responded;
    bit order_reported;
    int unsigned floor_version;
  } transaction_t;

  // a global snoop, by home stop and number
  typedef struct {
    line_t line;
    longint sent_at;
    bit taken;
    longint taken_at;
    bit [3:0] must;
    bit [3:0] sinv;
    bit [3:0] sacked;
    longint last_sack_at;
    bit dirty;
    int unsigned dirty_version;
    bit [5:0] txn;
    bit [1:0] halves;
    bit [3:0] owed;
    int unsigned owed_version[4];
    bit responded;
    bit hit;
    bit expect_exact;
    bit [3:0] exact_cores;
    int unsigned required_version;
  } snoop_t;

  // a back-invalidation, by its record
  typedef struct {
    bit open;
    line_t line;
    longint first_at;
    longint last_sack_at;
    bit [3:0] must;
    bit [3:0] sent;
    bit [3:0] sacked;
    bit dirty;
    int unsigned dirty_version;
    bit wb_seen;
    bit [1:0] halves;
  } backinv_t;

  typedef struct {
    line_t line;
    longint due;
  } population_check_t;

  // a finished back-invalidation: busy at least from its first BINV out to its last SACK in
  typedef struct {
    line_t line;
    longint started;
    longint ended;
  } record_span_t;

  // time of the event being reported: the port cycle for bridge ports, else the current cycle
  longint event_at;

  typedef struct {
    line_t line;
    int unsigned version;
  } expected_writeback_t;

  holder_t holders[bit [39:0]];
  expected_writeback_t writebacks_in_flight[bit [10:0]][$];
  expected_writeback_t writebacks_unsent[int][$];
  population_check_t population_checks[$];
  bit ignore_line;
  line_t ignored_line;
  transaction_t transactions[CORES][TAGS_PER_CORE];
  snoop_t snoops[bit [10:0]];
  bit [10:0] snoop_order[$];
  backinv_t backinv[RECORDS];
  record_span_t record_history[$];
  line_t pending_invalidation[bit [7:0]];
  line_t set_members[bit [10:0]][$];
  bit [26:0] hash;
  int unsigned next_version;

  // Versions of a line: the newest that a core wrote, and the newest whose transfer to the home the bridge
  // has finished (WBACK to the core, dirty SRSP, or a dirty back-invalidation's WB and both halves).
  int unsigned newest_written[line_t];
  int unsigned settled[line_t];

  // counts since the counters were last cleared, as the bridge should have them
  longint counted[8];
  bit counting;

  // workload figures
  longint window_start;
  longint window_lookups;
  longint window_inbound;
  longint window_outbound;
  longint occupancy_sum;
  longint occupancy_cycles;
  int open_transactions;

  // time each kind of request holds the bridge, from its request on cr_*_in to the response on cr_*_out
  longint hold_sum[4];
  longint hold_count[4];

  // request latency
  longint latency_last;
  longint latency_max;
  longint latency_sum;
  longint latency_count;

  // writebacks whose flits, or even the core's WBACK, left before the WB request
  longint flits_before_request;
  longint acks_before_request;

  // events of interest to tests
  longint backinv_messages;
  longint snoop_hits;
  longint snoop_misses;
  longint fills_done;
  longint victims;
  longint window_victims;
  longint backinv_time_sum;
  longint backinv_time_count;
  longint window_backinv_messages;

  // line slots and back-invalidation records as seen at the ports
  int reads_in_slots;
  int reads_in_slots_max;
  longint window_slot_sum;
  int window_slot_max;
  longint window_record_sum;
  int window_record_max;
  longint window_records_full;
  longint window_samples;
  longint first_flit_refusals;
  longint second_flit_refusals;
  longint window_first_refusals;
  longint window_second_refusals;
  bit refused_lines[line_t];

  function new();
    window_start = -1;
    window_lookups = 0;
    window_inbound = 0;
    window_outbound = 0;
    occupancy_sum = 0;
    occupancy_cycles = 0;
    latency_last = 0;
    latency_max = 0;
    latency_sum = 0;
    latency_count = 0;
    backinv_messages = 0;
    snoop_hits = 0;
    snoop_misses = 0;
    fills_done = 0;
    victims = 0;
    window_victims = 0;
    backinv_time_sum = 0;
    backinv_time_count = 0;
    window_backinv_messages = 0;
    reads_in_slots_max = 0;
    first_flit_refusals = 0;
    second_flit_refusals = 0;
    clear_window();
    flits_before_request = 0;
    acks_before_request = 0;
    event_at = 0;
    next_version = 1;
    for (int i = 0; i < 4; i++) begin
      hold_sum[i] = 0;
      hold_count[i] = 0;
    end
    reset();
  endfunction

  // Forget everything, as a reset of the ring domain does
  function void reset();
    holders.delete();
    for (int c = 0; c < CORES; c++) begin
      for (int t = 0; t < TAGS_PER_CORE; t++) begin
        transactions[c][t] = '{default: 0};
      end
    end
    snoops.delete();
    snoop_order.delete();
    foreach (backinv[which]) begin
      backinv[which] = '{default: 0};
    end
    record_history.delete();
    refused_lines.delete();
    reads_in_slots = 0;
    pending_invalidation.delete();
    set_members.delete();
    population_checks.delete();
    writebacks_in_flight.delete();
    writebacks_unsent.delete();
    newest_written.delete();
    settled.delete();
    ignore_line = 0;
    hash = '0;
    for (int i = 0; i < 8; i++) begin
      counted[i] = 0;
    end
    counting = 1;
    open_transactions = 0;
  endfunction

  function void clear_window();
    window_lookups = 0;
    window_inbound = 0;
    window_outbound = 0;
    window_victims = 0;
    window_backinv_messages = 0;
    backinv_time_sum = 0;
    backinv_time_count = 0;
    for (int i = 0; i < 4; i++) begin
      hold_sum[i] = 0;
      hold_count[i] = 0;
    end
    window_slot_sum = 0;
    window_slot_max = 0;
    window_record_sum = 0;
    window_record_max = 0;
    window_records_full = 0;
    window_samples = 0;
    window_first_refusals = 0;
    window_second_refusals = 0;
  endfunction

  function void clear_counts();
    for (int i = 0; i < 8; i++) begin
      counted[i] = 0;
    end
  endfunction

  function void count(int index, longint amount = 1);
    if (counting) begin
      counted[index] += amount;
    end
  endfunction

  function bit in_window();
    return window_start >= 0 && cycle >= window_start;
  endfunction

  function void set_hash(bit [26:0] value);
    hash = value;
    set_members.delete();
  endfunction

  function bit [39:0] key(int core, line_t line);
    return {2'(core), line};
  endfunction

  function holder_t get(int core, line_t line);
    holder_t h;
    if (holders.exists(key(core, line))) begin
      return holders[key(core, line)];
    end
    h = '{default: 0};
    h.state = ABSENT;
    h.last_until = -1;
    return h;
  endfunction

  function void put(int core, line_t line, holder_t h);
    holders[key(core, line)] = h;
  endfunction

  // Start or end a period in which the filter may hold a core's line
  function void begin_possible(ref holder_t h);
    if (!h.current) begin
      h.current = 1;
      h.current_from = event_at;
    end
  endfunction

  function void end_possible(ref holder_t h);
    if (h.current) begin
      h.current = 0;
      h.last_until = event_at;
    end
  endfunction

  function bit possible_since(holder_t h, longint since);
    return h.current || h.last_until >= since;
  endfunction

  function bit must_hold(holder_t h);
    return h.state == HELD && !h.removed;
  endfunction

  function int unsigned new_version();
    next_version++;
    return next_version;
  endfunction

  function int unsigned newest_version(line_t line);
    if (!newest_written.exists(line)) begin
      return 0;
    end
    return newest_written[line];
  endfunction

  function int unsigned settled_version(line_t line);
    if (!settled.exists(line)) begin
      return 0;
    end
    return settled[line];
  endfunction

  function void settle(line_t line, int unsigned version);
    if (version > settled_version(line)) begin
      settled[line] = version;
    end
  endfunction

  function int holders_of(line_t line, int except_core);
    int n;
    n = 0;
    for (int c = 0; c < CORES; c++) begin
      holder_t h;
      h = get(c, line);
      if (c != except_core && h.state != ABSENT) begin
        n++;
      end
    end
    return n;
  endfunction

  // Decode a bridge entry number into the core and tag that own it
  function bit entry_owner(int entry, output int core, output int tag);
    core = -1;
    tag = -1;
    if (entry < RESERVED_ENTRIES || entry >= RESERVED_ENTRIES + CORES * TAGS_PER_CORE) begin
      return 0;
    end
    core = (entry - RESERVED_ENTRIES) / TAGS_PER_CORE;
    tag = (entry - RESERVED_ENTRIES) % TAGS_PER_CORE;
    return 1;
  endfunction

  // core side -------------------------------------------------------------

  function void core_request(int core, int tag, bit [3:0] op, line_t line, int unsigned version);
    holder_t h;
    transaction_t t;
    if (transactions[core][tag].kind != 0) begin
      report_error($sformatf("bench: core %0d reused open tag %0d", core, tag));
    end
    t = '{default: 0};
    t.kind = op;
    t.line = line;
    t.sent_at = event_at;
    t.version = version;
    if (op == OP_RD) begin
      t.floor_version = settled_version(line);
    end
    transactions[core][tag] = t;
    h = get(core, line);
    if (op == OP_RD) begin
      h.state = READING;
      h.filled = 0;
      h.removed = 0;
      h.dirty = 0;
    end else begin
      h.state = EVICTING;
      drop_from_snoops(core, line, op == OP_WB);
    end
    put(core, line, h);
  endfunction

  function void core_wrote(int core, line_t line, int unsigned version);
    holder_t h;
    h = get(core, line);
    h.dirty = 1;
    h.version = version;
    put(core, line, h);
    if (version > newest_version(line)) begin
      newest_written[line] = version;
    end
  endfunction

  // A core that evicts a line while a snoop is open takes itself out of that snoop.
  function void drop_from_snoops(int core, line_t line, bit writeback);
    foreach (snoops[k]) begin
      if (!snoops[k].responded && snoops[k].line == line && snoops[k].taken && !snoops[k].sinv[core]) begin
        snoops[k].must[core] = 0;
        snoops[k].exact_cores[core] = 0;
        if (writeback) begin
          snoops[k].owed[core] = 0;
        end
      end
    end
  endfunction

  function void core_fill_done(int core, int tag, line_t line, bit is_unique);
    holder_t h;
    h = get(core, line);
    h.state = HELD;
    h.held_at = event_at;
    h.dirty = 0;
    h.removed = 0;
    begin_possible(h);
    put(core, line, h);
    add_member(line);
    population_checks.push_back('{line, cycle + 40});
  endfunction

  // A set can never owe more entries than it has ways, once back-invalidations have gone out
  function void run_population_checks();
    while (population_checks.size() != 0 && population_checks[0].due <= cycle) begin
      int n;
      n = set_population(population_checks[0].line);
      if (n > WAYS) begin
        report_error($sformatf("set of line %h (bank %0d set %h) has %0d lines held by cores, more than its ways",
                               population_checks[0].line, bank_of(population_checks[0].line, hash),
                               population_checks[0].line[7:0], n));
      end
      void'(population_checks.pop_front());
    end
  endfunction

  function bit ignored(line_t line);
    return ignore_line && line == ignored_line;
  endfunction

  function void core_invalidated(int core, line_t line);
    holder_t h;
    h = get(core, line);
    if (h.state == HELD) begin
      h.state = ABSENT;
    end
    h.dirty = 0;
    put(core, line, h);
  endfunction

  function void core_tag_closed(int core, int tag);
    transactions[core][tag].kind = 0;
  endfunction

  function void add_member(line_t line);
    bit [10:0] k;
    k = set_key(line, hash);
    if (set_members.exists(k)) begin
      line_t members[$];
      members = set_members[k];
      foreach (members[i]) begin
        if (members[i] == line) begin
          return;
        end
      end
    end
    set_members[k].push_back(line);
  endfunction

  // Count lines of a set that some core holds with the filter still owing it an entry
  function int set_population(line_t line);
    bit [10:0] k;
    int n;
    line_t members[$];
    k = set_key(line, hash);
    n = 0;
    if (!set_members.exists(k)) begin
      return 0;
    end
    members = set_members[k];
    foreach (members[i]) begin
      for (int c = 0; c < CORES; c++) begin
        if (must_hold(get(c, members[i]))) begin
          n++;
          break;
        end
      end
    end
    return n;
  endfunction

  // bridge inputs -----------------------------------------------------------

  function void bridge_took_request(int core, payload_t p);
    int tag;
    tag = msg_txn(p);
    if (tag >= TAGS_PER_CORE || transactions[core][tag].kind != msg_op(p)) begin
      return;
    end
    transactions[core][tag].taken = 1;
    transactions[core][tag].taken_at = event_at;
    open_transactions++;
  endfunction

  function void bridge_took_fill(payload_t p);
    int core;
    int tag;
    holder_t h;
    if (!entry_owner(msg_txn(p), core, tag)) begin
      return;
    end
    if (transactions[core][tag].kind != OP_RD) begin
      return;
    end
    if (transactions[core][tag].halves_taken == 2'b00) begin
      took_first_flit(core, tag);
    end
    transactions[core][tag].halves_taken[msg_bit20(p)] = 1;
    h = get(core, transactions[core][tag].line);
    if (h.state == READING && !h.filled) begin
      h.filled = 1;
      h.filled_at = event_at;
      begin_possible(h);
      put(core, transactions[core][tag].line, h);
    end
  endfunction

  function void took_first_flit(int core, int tag);
    transactions[core][tag].first_taken_at = event_at;
  endfunction

  // A read holds a line slot credit from its RD until its second flit leaves the slot. The bench sees the
  // second flit only on cr_*_out, after up to two injection registers, a row read and a cycle of its own,
  // so it allows four reads more than the slots.
  function void took_credit(int core, int tag);
    if (reads_in_slots >= LINE_SLOTS + 4) begin
      report_error($sformatf("bridge sent the RD of core %0d tag %0d with %0d reads already holding a line slot credit",
                             core, tag, reads_in_slots));
    end
    reads_in_slots++;
    if (reads_in_slots > reads_in_slots_max) begin
      reads_in_slots_max = reads_in_slots;
    end
  endfunction

  // Tell whether a FILL flit that circulated is its read's first. Its read holds a slot credit, so only a full
  // ejection queue refuses it.
  function void fill_refused(payload_t p);
    int core;
    int tag;
    bit first;
    first = 1;
    if (entry_owner(msg_txn(p), core, tag)) begin
      first = transactions[core][tag].kind != OP_RD || transactions[core][tag].halves_taken == 2'b00;
      if (transactions[core][tag].kind == OP_RD) begin
        refused_lines[transactions[core][tag].line] = 1;
      end
    end
    if (first) begin
      first_flit_refusals++;
      if (in_window()) begin
        window_first_refusals++;
      end
    end else begin
      second_flit_refusals++;
      if (in_window()) begin
        window_second_refusals++;
      end
    end
  endfunction

  // A lookup of a line whose bits 23:8 match a busy record waits until that record ends. Report a lookup
  // that started after a record's first BINV and whose result left before that record's last SACK came in.
  function void check_record_wait(line_t line, longint started, longint ended, string what);
    foreach (backinv[which]) begin
      if (backinv[which].open && backinv[which].line[23:8] == line[23:8] && backinv[which].first_at <= started &&
          backinv[which].sacked != backinv[which].sent) begin
        report_error($sformatf("%s of line %h finished while the back-invalidation of line %h (number %0d) waits for SACKs",
                               what, line, backinv[which].line, RECORD_FIRST + which));
      end
    end
    foreach (record_history[i]) begin
      if (record_history[i].line[23:8] == line[23:8] && record_history[i].started <= started &&
          ended <= record_history[i].ended) begin
        report_error($sformatf("%s of line %h finished at cycle %0d, before the back-invalidation of line %h ended at %0d",
                               what, line, ended, record_history[i].line, record_history[i].ended));
      end
    end
  endfunction

  function void bridge_took_snoop(payload_t p);
    bit [10:0] k;
    snoop_t s;
    k = {msg_src(p), msg_txn(p)};
    if (!snoops.exists(k)) begin
      return;
    end
    s = snoops[k];
    s.taken = 1;
    s.taken_at = event_at;
    s.required_version = newest_version(s.line);
    for (int c = 0; c < CORES; c++) begin
      holder_t h;
      h = get(c, s.line);
      if (must_hold(h) && h.held_at < event_at || h.state == READING && h.filled && h.filled_at < event_at) begin
        s.must[c] = 1;
      end
      if (must_hold(h) && h.held_at < event_at && h.dirty) begin
        s.owed[c] = 1;
        s.owed_version[c] = h.version;
      end
    end
    snoops[k] = s;
  endfunction

  function void bridge_took_sack(int core, payload_t p);
    bit [7:0] k;
    int txn;
    line_t line;
    txn = msg_txn(p);
    k = {2'(core), txn[5:0]};
    if (!pending_invalidation.exists(k)) begin
      return;
    end
    line = pending_invalidation[k];
    pending_invalidation.delete(k);
    if (ignored(line)) begin
      return;
    end
    if (is_snoop_number(txn)) begin
      bit [10:0] snoop_key;
      if (!find_active_snoop(line, snoop_key)) begin
        return;
      end
      snoops[snoop_key].sacked[core] = 1;
      snoops[snoop_key].last_sack_at = event_at;
      if (msg_bit20(p)) begin
        snoops[snoop_key].dirty = 1;
      end
    end else if (is_record_number(txn)) begin
      backinv[txn - RECORD_FIRST].sacked[core] = 1;
      backinv[txn - RECORD_FIRST].last_sack_at = event_at;
      if (msg_bit20(p)) begin
        backinv[txn - RECORD_FIRST].dirty = 1;
      end
      close_backinv_if_done(txn - RECORD_FIRST);
    end
  endfunction

  // A core answering dirty reports the version it gives up
  function void dirty_answer(int txn, line_t line, int unsigned version);
    if (is_snoop_number(txn)) begin
      bit [10:0] snoop_key;
      if (find_active_snoop(line, snoop_key)) begin
        snoops[snoop_key].dirty_version = version;
      end
    end else if (is_record_number(txn)) begin
      backinv[txn - RECORD_FIRST].dirty_version = version;
    end
  endfunction

  // Reading a missing key would add it, so every lookup checks first
  function bit open_snoop(bit [10:0] snoop_key);
    if (!snoops.exists(snoop_key)) begin
      return 0;
    end
    return snoops[snoop_key].taken && !snoops[snoop_key].responded;
  endfunction

  function bit find_active_snoop(line_t line, output bit [10:0] found);
    longint best;
    bit any;
    any = 0;
    best = 0;
    found = '0;
    foreach (snoops[k]) begin
      if (snoops[k].line == line && snoops[k].taken && !snoops[k].responded &&
          (!any || snoops[k].taken_at < best)) begin
        any = 1;
        best = snoops[k].taken_at;
        found = k;
      end
    end
    return any;
  endfunction

  // bridge outputs ----------------------------------------------------------

  function void bridge_sent_global(int direction, int lane, payload_t p, bit [4:0] me);
    bit [3:0] op;
    bit [4:0] dest;
    op = msg_op(p);
    dest = msg_dest(p);
    if (lane_of_op(op) != lane) begin
      report_error($sformatf("bridge sent %s on the global %s lane", describe(p), lane_name(lane)));
      return;
    end
    if (goes_east(me, dest) != (direction == DIR_EB)) begin
      report_error($sformatf("bridge sent %s on %s, which is not the shorter way", describe(p),
                             direction_name(direction)));
    end
    if ((lane == LANE_REQ) && p[71:58] != 0 || lane == LANE_ACK && p[23:22] != 0 || lane == LANE_DAT && p[23] != 0) begin
      report_error($sformatf("bridge sent %s with reserved bits set", describe(p)));
    end
    case (op)
      OP_RD: forwarded_read(p);
      OP_WB: forwarded_writeback(p);
      OP_WBDAT: forwarded_data(p);
      OP_SRSP: snoop_response(p);
      default: report_error($sformatf("bridge sent %s to the global ring", describe(p)));
    endcase
  endfunction

  function void forwarded_read(payload_t p);
    int core;
    int tag;
    line_t line;
    longint latency;
    line = msg_line(p);
    if (!entry_owner(msg_txn(p), core, tag) || transactions[core][tag].kind != OP_RD ||
        transactions[core][tag].line != line || transactions[core][tag].forwarded ||
        !transactions[core][tag].taken) begin
      report_error($sformatf("bridge sent %s, which matches no open read (entry = 4 + core x %0d + tag)",
                             describe(p), TAGS_PER_CORE));
      return;
    end
    if (msg_dest(p) != home_of(line)) begin
      report_error($sformatf("bridge sent %s to stop %0d instead of the home %0d", describe(p), msg_dest(p),
                             home_of(line)));
    end
    transactions[core][tag].forwarded = 1;
    transactions[core][tag].forwarded_at = event_at;
    took_credit(core, tag);
    latency = event_at - transactions[core][tag].taken_at;
    latency_last = latency;
    latency_count++;
    latency_sum += latency;
    if (latency > latency_max) begin
      latency_max = latency;
    end
  endfunction

  // Match a WB request with the oldest writeback of its entry and line that its core has already seen end;
  // requests to different homes leave in any order, those to one home in order.
  function bit take_unsent(int entry, line_t line, bit [4:0] home);
    if (!writebacks_unsent.exists(entry)) begin
      return 0;
    end
    foreach (writebacks_unsent[entry][i]) begin
      if (writebacks_unsent[entry][i].line == line) begin
        writebacks_in_flight[{home, 6'(entry)}].push_back(writebacks_unsent[entry][i]);
        writebacks_unsent[entry].delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  function void forwarded_writeback(payload_t p);
    int core;
    int tag;
    int entry;
    line_t line;
    line = msg_line(p);
    entry = msg_txn(p);
    if (msg_dest(p) != home_of(line)) begin
      report_error($sformatf("bridge sent %s to stop %0d instead of the home %0d", describe(p), msg_dest(p),
                             home_of(line)));
    end
    if (is_record_number(entry)) begin
      if (take_unsent(entry, line, msg_dest(p))) begin
        return;
      end
      if (!backinv[entry - RECORD_FIRST].open || backinv[entry - RECORD_FIRST].line != line ||
          !backinv[entry - RECORD_FIRST].dirty || backinv[entry - RECORD_FIRST].wb_seen) begin
        report_error($sformatf("bridge sent %s, which matches no back-invalidation with dirty data", describe(p)));
        return;
      end
      backinv[entry - RECORD_FIRST].wb_seen = 1;
      writebacks_in_flight[{msg_dest(p), 6'(entry)}].push_back('{line, backinv[entry - RECORD_FIRST].dirty_version});
      close_backinv_if_done(entry - RECORD_FIRST);
      return;
    end
    if (take_unsent(entry, line, msg_dest(p))) begin
      return;
    end
    if (!entry_owner(entry, core, tag) || transactions[core][tag].kind != OP_WB ||
        transactions[core][tag].line != line || transactions[core][tag].forwarded ||
        !transactions[core][tag].taken) begin
      report_error($sformatf("bridge sent %s, which matches no open writeback", describe(p)));
      return;
    end
    transactions[core][tag].forwarded = 1;
    transactions[core][tag].forwarded_at = event_at;
    writebacks_in_flight[{msg_dest(p), 6'(entry)}].push_back('{line, transactions[core][tag].version});
  endfunction

  function void forwarded_data(payload_t p);
    int core;
    int tag;
    int entry;
    bit half;
    bit [10:0] snoop_key;
    bit [255:0] data;
    half = msg_bit20(p);
    data = msg_data(p);
    entry = msg_txn(p);
    snoop_key = {msg_dest(p), msg_txn(p)};
    count(CNT_OUTBOUND);
    if (in_window()) begin
      window_outbound++;
    end
    // Header bit 22 alone tells snoop data from writeback data, since record numbers and the homes' snoop
    // numbers overlap
    if (p[22] && !open_snoop(snoop_key)) begin
      report_error($sformatf("bridge sent %s with the snoop data bit set, but no such snoop is open", describe(p)));
      return;
    end
    if (p[22]) begin
      if (ignored(snoops[snoop_key].line)) begin
        return;
      end
      if (!snoops[snoop_key].dirty || snoops[snoop_key].halves[half]) begin
        report_error($sformatf("bridge sent %s for a snoop that has no such dirty half outstanding", describe(p)));
        return;
      end
      snoops[snoop_key].halves[half] = 1;
      check_data(p, snoops[snoop_key].line, snoops[snoop_key].dirty_version, "snoop data");
      return;
    end
    if (is_record_number(entry)) begin
      if (!backinv[entry - RECORD_FIRST].open || !backinv[entry - RECORD_FIRST].dirty ||
          backinv[entry - RECORD_FIRST].halves[half]) begin
        report_error($sformatf("bridge sent %s, which matches no dirty back-invalidation", describe(p)));
        return;
      end
      if (msg_dest(p) != home_of(backinv[entry - RECORD_FIRST].line)) begin
        report_error($sformatf("bridge sent %s away from the victim's home", describe(p)));
      end
      backinv[entry - RECORD_FIRST].halves[half] = 1;
      check_data(p, backinv[entry - RECORD_FIRST].line, backinv[entry - RECORD_FIRST].dirty_version,
                 "back-invalidation data");
      close_backinv_if_done(entry - RECORD_FIRST);
      return;
    end
    if (!entry_owner(entry, core, tag) || transactions[core][tag].kind != OP_WB ||
        transactions[core][tag].halves_to_home[half]) begin
      report_error($sformatf("bridge sent %s, which matches no open writeback half", describe(p)));
      return;
    end
    if (msg_dest(p) != home_of(transactions[core][tag].line)) begin
      report_error($sformatf("bridge sent %s away from the line's home", describe(p)));
    end
    transactions[core][tag].halves_to_home[half] = 1;
    check_data(p, transactions[core][tag].line, transactions[core][tag].version, "writeback data");
    if (!transactions[core][tag].forwarded && !transactions[core][tag].order_reported) begin
      transactions[core][tag].order_reported = 1;
      flits_before_request++;
    end
  endfunction

  function void check_data(payload_t p, line_t line, int unsigned version, string what);
    bit half;
    half = msg_bit20(p);
    if (msg_data(p) != line_data(line, version, half)) begin
      report_error($sformatf("%s for line %h half %0d: expected version %0d, got a flit of version %0d line %h",
                             what, line, half, version, data_version(msg_data(p)), msg_data(p)[63:32]));
    end
  endfunction

  function void snoop_response(payload_t p);
    bit [10:0] snoop_key;
    snoop_t s;
    bit hit;
    bit dirty;
    snoop_key = {msg_dest(p), msg_txn(p)};
    hit = msg_bit21(p);
    dirty = msg_bit20(p);
    if (!open_snoop(snoop_key)) begin
      report_error($sformatf("bridge sent %s, which answers no open snoop", describe(p)));
      return;
    end
    s = snoops[snoop_key];
    s.responded = 1;
    s.hit = hit;
    check_record_wait(s.line, s.taken_at, event_at, "snoop");
    if (ignored(s.line)) begin
      snoops[snoop_key] = s;
      return;
    end
    count(CNT_LOOKUP);
    if (hit) begin
      count(CNT_SNOOP_HIT);
      snoop_hits++;
    end else begin
      count(CNT_SNOOP_MISS);
      snoop_misses++;
    end
    if (hit != (s.sinv != 0)) begin
      report_error($sformatf("SRSP for line %h says hit %0d, but SINV went to cores %b", s.line, hit, s.sinv));
    end
    if (s.sacked != s.sinv) begin
      report_error($sformatf("SRSP for line %h sent before every SACK was in (SINV %b, SACK %b)", s.line, s.sinv,
                             s.sacked));
    end
    if (dirty != s.dirty) begin
      report_error($sformatf("SRSP for line %h says dirty %0d, cores answered dirty %0d", s.line, dirty, s.dirty));
    end
    if (s.dirty && s.halves != 2'b11) begin
      report_error($sformatf("SRSP for line %h sent before both dirty halves (%b)", s.line, s.halves));
    end
    if (s.dirty && dirty) begin
      settle(s.line, s.dirty_version);
    end
    if ((s.must & ~s.sinv) != 0) begin
      report_error($sformatf("snoop of line %h missed cores %b that hold it (SINV went to %b)", s.line,
                             s.must & ~s.sinv, s.sinv));
    end
    // A fill lookup of the line waits while the snoop's entry is open, so a core that the snoop
    // passed over cannot finish its fill before the last SACK is in.
    for (int c = 0; c < CORES; c++) begin
      holder_t h;
      h = get(c, s.line);
      if (s.sinv != 0 && !s.sinv[c] && h.state == HELD && h.held_at > s.taken_at && h.held_at < s.last_sack_at) begin
        report_error($sformatf("core %0d filled line %h at cycle %0d, while a snoop that passed it over was open", c,
                               s.line, h.held_at));
      end
    end
    if (s.expect_exact && s.sinv != s.exact_cores) begin
      report_error($sformatf("snoop of line %h on a quiet bridge sent SINV to cores %b, but cores %b hold it",
                             s.line, s.sinv, s.exact_cores));
    end
    snoops[snoop_key] = s;
  endfunction

  // Check an SRSP where the home receives it: the home must have the newest data by then, or a WB request of
  // the line whose data is still on its way. Every version written before the bridge took the SNP counts.
  function void snoop_response_at_home(bit [10:0] snoop_key, int unsigned memory_version, bit writeback_pending);
    snoop_t s;
    if (!snoops.exists(snoop_key)) begin
      return;
    end
    s = snoops[snoop_key];
    if (memory_version < s.required_version && !writeback_pending) begin
      report_error({$sformatf("SRSP for line %h reached home %0d with version %0d there and no WB on its way, ",
                              s.line, snoop_key[10:6], memory_version),
                    $sformatf("but a core wrote version %0d before the snoop was taken", s.required_version)});
    end
    for (int c = 0; c < CORES; c++) begin
      if (s.owed[c] && memory_version < s.owed_version[c]) begin
        report_error($sformatf("SRSP for line %h reached home %0d before core %0d's dirty version %0d (home has %0d)",
                               s.line, snoop_key[10:6], c, s.owed_version[c], memory_version));
      end
    end
    snoops.delete(snoop_key);
  endfunction

  function void bridge_sent_cluster(int direction, int lane, payload_t p);
    bit [3:0] op;
    int core;
    op = msg_op(p);
    core = msg_dest(p);
    if (lane_of_op(op) != lane) begin
      report_error($sformatf("bridge sent %s on the cluster %s lane", describe(p), lane_name(lane)));
      return;
    end
    if (core >= CORES) begin
      report_error($sformatf("bridge sent %s to cluster stop %0d", describe(p), core));
      return;
    end
    if (cluster_direction_to_core(core) != direction) begin
      report_error($sformatf("bridge sent %s on %s, which is not the shorter way", describe(p),
                             direction_name(direction)));
    end
    if ((lane == LANE_SNP) && p[71:58] != 0 || (lane == LANE_ACK || lane == LANE_DAT) && p[23:22] != 0) begin
      report_error($sformatf("bridge sent %s with reserved bits set", describe(p)));
    end
    case (op)
      OP_FILL: fill_to_core(core, p);
      OP_WBACK, OP_CEACK: ack_to_core(core, p);
      OP_SINV, OP_BINV: invalidation_to_core(core, p);
      default: report_error($sformatf("bridge sent %s to a core", describe(p)));
    endcase
  endfunction

  function void fill_to_core(int core, payload_t p);
    int tag;
    bit half;
    transaction_t t;
    tag = msg_txn(p);
    half = msg_bit20(p);
    if (tag >= TAGS_PER_CORE || transactions[core][tag].kind != OP_RD || !transactions[core][tag].answered ||
        transactions[core][tag].halves_to_core[half]) begin
      report_error($sformatf("bridge sent %s, which matches no open read half", describe(p)));
      return;
    end
    t = transactions[core][tag];
    check_data(p, t.line, t.answer_version, "fill data");
    if (msg_bit21(p) != t.answer_unique) begin
      report_error($sformatf("fill of line %h to core %0d carries unique %0d, the home granted %0d", t.line, core,
                             msg_bit21(p), t.answer_unique));
    end
    t.halves_to_core[half] = 1;
    count(CNT_INBOUND);
    if (in_window()) begin
      window_inbound++;
    end
    if (t.halves_to_core == 2'b11) begin
      check_record_wait(t.line, t.first_taken_at, event_at, "fill");
      reads_in_slots--;
      count(CNT_LOOKUP);
      t.responded = 1;
      open_transactions--;
      fills_done++;
      if (in_window()) begin
        window_lookups++;
        hold_sum[OP_RD] += event_at - t.taken_at;
        hold_count[OP_RD]++;
      end
    end
    transactions[core][tag] = t;
  endfunction

  function void ack_to_core(int core, payload_t p);
    int tag;
    holder_t h;
    transaction_t t;
    tag = msg_txn(p);
    if (tag >= TAGS_PER_CORE || transactions[core][tag].kind != (msg_op(p) == OP_WBACK ? OP_WB : OP_CE) ||
        !transactions[core][tag].taken || transactions[core][tag].responded) begin
      report_error($sformatf("bridge sent %s, which matches no open request", describe(p)));
      return;
    end
    t = transactions[core][tag];
    if (t.kind == OP_WB && t.halves_to_home != 2'b11) begin
      report_error($sformatf("WBACK to core %0d tag %0d before both flits left (halves %b)", core, tag,
                             t.halves_to_home));
    end
    if (t.kind == OP_WB && !t.forwarded) begin
      writebacks_unsent[entry_of(core, tag)].push_back('{t.line, t.version});
      acks_before_request++;
    end
    if (t.kind == OP_WB) begin
      settle(t.line, t.version);
    end
    t.responded = 1;
    transactions[core][tag] = t;
    open_transactions--;
    count(CNT_LOOKUP);
    if (in_window()) begin
      window_lookups++;
      hold_sum[t.kind] += event_at - t.taken_at;
      hold_count[t.kind]++;
    end
    h = get(core, t.line);
    if (h.state == EVICTING) begin
      h.state = ABSENT;
      end_possible(h);
      put(core, t.line, h);
    end
  endfunction

  function void invalidation_to_core(int core, payload_t p);
    int txn;
    line_t line;
    holder_t h;
    bit [3:0] op;
    op = msg_op(p);
    txn = msg_txn(p);
    line = msg_line(p);
    if (op == OP_SINV && !is_snoop_number(txn) || op == OP_BINV && !is_record_number(txn)) begin
      report_error($sformatf("bridge sent %s with a number outside its range", describe(p)));
      return;
    end
    if (pending_invalidation.exists({2'(core), 6'(txn)})) begin
      report_error($sformatf("bridge sent %s while core %0d still owes a SACK for that number", describe(p), core));
    end
    pending_invalidation[{2'(core), 6'(txn)}] = line;
    h = get(core, line);
    for (int t = 0; t < TAGS_PER_CORE; t++) begin
      if (transactions[core][t].kind == OP_RD && transactions[core][t].line == line &&
          (h.filled || transactions[core][t].halves_to_core != 0)) begin
        report_error($sformatf("bridge sent %s to core %0d while its read of the line had fill data in flight",
                               describe(p), core));
      end
    end
    if (op == OP_SINV) begin
      bit [10:0] snoop_key;
      if (!find_active_snoop(line, snoop_key)) begin
        report_error($sformatf("bridge sent %s, but no snoop of the line is open", describe(p)));
        return;
      end
      if (snoops[snoop_key].sinv[core]) begin
        report_error($sformatf("bridge sent %s twice for one snoop", describe(p)));
      end
      if (snoops[snoop_key].sinv != 0 && snoops[snoop_key].txn != txn) begin
        report_error($sformatf("bridge sent %s with another number than its first SINV", describe(p)));
      end
      if (!possible_since(h, snoops[snoop_key].taken_at)) begin
        report_error($sformatf("bridge sent %s, but core %0d has not held the line since the snoop came in",
                               describe(p), core));
      end
      snoops[snoop_key].sinv[core] = 1;
      snoops[snoop_key].txn = txn;
    end else begin
      int which;
      which = txn - RECORD_FIRST;
      count(CNT_BINV);
      backinv_messages++;
      if (in_window()) begin
        window_backinv_messages++;
      end
      if (backinv[which].open && backinv[which].line != line) begin
        if (!backinv_answered(which)) begin
          report_error($sformatf("bridge reused back-invalidation number %0d for line %h before line %h was done",
                                 txn, line, backinv[which].line));
        end else if (backinv[which].dirty && !backinv[which].wb_seen) begin
          report_error($sformatf("bridge reused back-invalidation number %0d for line %h before the WB of line %h left",
                                 txn, line, backinv[which].line));
        end
        close_backinv(which);
      end
      if (!backinv[which].open) begin
        open_backinv(which, line);
      end
      if (backinv[which].sent[core]) begin
        report_error($sformatf("bridge sent %s twice", describe(p)));
      end
      if (!possible_since(h, event_at - 64)) begin
        report_error($sformatf("bridge sent %s, but core %0d has not held the line", describe(p), core));
      end
      backinv[which].sent[core] = 1;
      foreach (snoops[k]) begin
        if (snoops[k].line == line && snoops[k].taken && !snoops[k].responded && !snoops[k].sinv[core]) begin
          snoops[k].must[core] = 0;
        end
      end
    end
    h.removed = 1;
    end_possible(h);
    put(core, line, h);
  endfunction

  function void open_backinv(int which, line_t line);
    backinv_t g;
    victims++;
    if (in_window()) begin
      window_victims++;
    end
    g = '{default: 0};
    g.open = 1;
    g.line = line;
    g.first_at = event_at;
    for (int c = 0; c < CORES; c++) begin
      if (must_hold(get(c, line))) begin
        g.must[c] = 1;
      end
    end
    backinv[which] = g;
  endfunction

  // Every core has answered, and dirty data has left; the WB request itself may still be waiting
  function bit backinv_answered(int which);
    return backinv[which].sacked == backinv[which].sent && (!backinv[which].dirty || backinv[which].halves == 2'b11);
  endfunction

  function void close_backinv_if_done(int which);
    if (backinv[which].open && backinv_answered(which) && (backinv[which].must & ~backinv[which].sent) == 0 &&
        (!backinv[which].dirty || backinv[which].wb_seen)) begin
      close_backinv(which);
    end
  endfunction

  function void close_backinv(int which);
    if ((backinv[which].must & ~backinv[which].sent) != 0) begin
      report_error($sformatf("back-invalidation of line %h missed cores %b that hold it (BINV went to %b)",
                             backinv[which].line, backinv[which].must & ~backinv[which].sent, backinv[which].sent));
    end
    if (backinv[which].dirty && !backinv[which].wb_seen) begin
      writebacks_unsent[RECORD_FIRST + which].push_back('{backinv[which].line, backinv[which].dirty_version});
    end
    if (backinv[which].dirty && backinv[which].wb_seen && backinv[which].halves == 2'b11) begin
      settle(backinv[which].line, backinv[which].dirty_version);
    end
    if (in_window()) begin
      backinv_time_sum += event_at - backinv[which].first_at;
      backinv_time_count++;
    end
    if (backinv[which].sent != 0 && backinv[which].sacked == backinv[which].sent) begin
      record_history.push_back('{backinv[which].line, backinv[which].first_at, backinv[which].last_sack_at});
    end
    while (record_history.size() != 0 && record_history[0].ended < cycle - 4000) begin
      void'(record_history.pop_front());
    end
    backinv[which].open = 0;
  endfunction

  // Close back-invalidations whose cores have all answered clean, at the end of a run
  function void settle_backinv();
    for (int which = 0; which < RECORDS; which++) begin
      if (backinv[which].open) begin
        if (backinv[which].sacked != backinv[which].sent || backinv[which].dirty && !(backinv[which].wb_seen &&
                                                                          backinv[which].halves == 2'b11)) begin
          report_error($sformatf("back-invalidation of line %h never finished (SACK %b of %b)", backinv[which].line,
                                 backinv[which].sacked, backinv[which].sent));
        end
        close_backinv(which);
      end
    end
  endfunction

  // homes -------------------------------------------------------------------

  function void home_sent_snoop(bit [4:0] home, bit [5:0] number, line_t line, bit expect_exact);
    snoop_t s;
    s = '{default: 0};
    s.line = line;
    s.sent_at = event_at;
    s.expect_exact = expect_exact;
    if (expect_exact) begin
      for (int c = 0; c < CORES; c++) begin
        if (must_hold(get(c, line))) begin
          s.exact_cores[c] = 1;
        end
      end
    end
    snoops[{home, number}] = s;
  endfunction

  function bit snoop_open(bit [4:0] home, bit [5:0] number);
    return snoops.exists({home, number});
  endfunction

  function bit snoop_dirty(bit [4:0] home, bit [5:0] number, output line_t line, output int unsigned version);
    bit [10:0] snoop_key;
    snoop_key = {home, number};
    line = '0;
    version = 0;
    if (!snoops.exists(snoop_key)) begin
      return 0;
    end
    line = snoops[snoop_key].line;
    version = snoops[snoop_key].dirty_version;
    return snoops[snoop_key].dirty;
  endfunction

  function void home_answered(int entry, line_t line, int unsigned version, bit is_unique);
    int core;
    int tag;
    if (!entry_owner(entry, core, tag)) begin
      return;
    end
    transactions[core][tag].answered = 1;
    transactions[core][tag].answer_version = version;
    transactions[core][tag].answer_unique = is_unique;
    if (version < transactions[core][tag].floor_version) begin
      report_error({$sformatf("home answered core %0d's read of line %h with version %0d, ", core, line, version),
                    $sformatf("but version %0d had been written back before the read was sent",
                              transactions[core][tag].floor_version)});
    end
  endfunction

  // Give the version a home must receive for the oldest writeback with this entry number
  function bit expected_writeback(bit [4:0] home, int entry, line_t line, output int unsigned version);
    bit [10:0] k;
    version = 0;
    k = {home, 6'(entry)};
    if (!writebacks_in_flight.exists(k)) begin
      return 0;
    end
    if (writebacks_in_flight[k].size() == 0) begin
      return 0;
    end
    if (writebacks_in_flight[k][0].line != line) begin
      return 0;
    end
    version = writebacks_in_flight[k][0].version;
    void'(writebacks_in_flight[k].pop_front());
    return 1;
  endfunction

  // Tell whether a home's FILL of a line may still be on its way to the bridge
  function bit fill_on_ring(line_t line);
    for (int c = 0; c < CORES; c++) begin
      for (int t = 0; t < TAGS_PER_CORE; t++) begin
        if (transactions[c][t].kind == OP_RD && transactions[c][t].line == line &&
            transactions[c][t].answered && transactions[c][t].halves_taken != 2'b11) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // Grant a line unique only when no other core has or is getting it
  function bit grant_unique(line_t line, int core);
    return holders_of(line, core) == 0;
  endfunction

  // figures -----------------------------------------------------------------

  function void sample_occupancy();
    int records_busy;
    if (!in_window()) begin
      return;
    end
    occupancy_sum += open_transactions;
    occupancy_cycles++;
    records_busy = 0;
    foreach (backinv[which]) begin
      if (backinv[which].open && backinv[which].sacked != backinv[which].sent) begin
        records_busy++;
      end
    end
    window_samples++;
    window_record_sum += records_busy;
    if (records_busy > window_record_max) begin
      window_record_max = records_busy;
    end
    if (records_busy == RECORDS) begin
      window_records_full++;
    end
    window_slot_sum += reads_in_slots;
    if (reads_in_slots > window_slot_max) begin
      window_slot_max = reads_in_slots;
    end
  endfunction

  // Count open snoops and back-invalidations that are still waiting for the bridge
  function int open_work();
    int n;
    n = 0;
    foreach (snoops[k]) begin
      n++;
    end
    for (int which = 0; which < RECORDS; which++) begin
      if (backinv[which].open && (!backinv_answered(which) || backinv[which].dirty && !backinv[which].wb_seen)) begin
        n++;
      end
    end
    foreach (writebacks_unsent[e]) begin
      n += writebacks_unsent[e].size();
    end
    return n;
  endfunction

  // Count distinct lines that some core holds
  function int lines_held();
    bit seen[line_t];
    foreach (holders[k]) begin
      if (holders[k].state == HELD) begin
        seen[k[37:0]] = 1;
      end
    end
    return seen.num();
  endfunction

endclass
