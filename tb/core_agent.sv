// Core with an L2 cache model

import bench_pkg::*;

class core_agent;

  typedef struct {
    bit is_unique;
    bit dirty;
    int unsigned version;
  } copy_t;

  typedef struct {
    bit [3:0] kind;
    line_t line;
    bit [1:0] halves;
    bit is_unique;
    int unsigned version;
    longint opened_at;
  } tag_t;

  // flits that leave only after their request or answer has left
  typedef struct {
    int lane;
    payload_t trigger;
    payload_t flits[2];
    int gap;
  } gated_t;

  int id;
  reference_model model;
  ring_segment ring;
  int position;

  copy_t cache[line_t];
  line_t cache_order[$];
  tag_t tags[TAGS_PER_CORE];
  gated_t gated[$];

  // traffic policy
  int tag_limit;
  int flit_gap;
  bit reverse_halves;
  bit random_halves;
  line_t pool[$];
  bit read_only[line_t];
  int write_percent;
  int evict_percent;
  int stock;
  int answer_delay;
  bit writeback_first;
  payload_t answers_after[int];

  // full-cache traffic
  int capacity;
  line_t prefill[$];
  bit prefill_only;

  // Streamed traffic: the lowest 'stream_writeback_tags' tags write back dirty lines whose home lies on
  // 'stream_side' of the bridge (1 east, 0 west, -1 either), and the other tags read random lines. Lines in
  // 'keep' stay in the cache.
  bit [4:0] bridge_stop;
  int stream_writeback_tags;
  int stream_side;
  bit keep[line_t];

  // A core with 'split_flits' set sends the first half of a writeback at once and holds the second until
  // the test releases it.
  bit split_flits;
  payload_t held_halves[$];

  // responses received since the last reset, by opcode of the request
  longint completed[4];

  // cycles from a request's creation to its response, by opcode, in the measurement window
  longint open_sum[4];
  longint open_count[4];

  function new(int id, reference_model model, ring_segment ring);
    this.id = id;
    this.model = model;
    this.ring = ring;
    position = ring.position_of(id);
    bridge_stop = '0;
    default_policy();
    reset();
  endfunction

  // Set the traffic policy that every test starts from
  function void default_policy();
    tag_limit = TAGS_PER_CORE;
    flit_gap = 1;
    stock = 4;
    write_percent = 100;
    evict_percent = 40;
    random_halves = 1;
    reverse_halves = 0;
    answer_delay = 0;
    writeback_first = 0;
    capacity = CACHE_LINES;
    prefill_only = 0;
    stream_writeback_tags = 0;
    stream_side = -1;
    split_flits = 0;
  endfunction

  // Lose every line and open tag, as the ring-domain reset does
  function void reset();
    cache.delete();
    cache_order.delete();
    for (int t = 0; t < TAGS_PER_CORE; t++) begin
      tags[t] = '{default: 0};
    end
    gated.delete();
    for (int i = 0; i < 4; i++) begin
      open_sum[i] = 0;
      open_count[i] = 0;
      completed[i] = 0;
    end
    keep.delete();
    held_halves.delete();
    pool.delete();
    read_only.delete();
    answers_after.delete();
    prefill.delete();
  endfunction

  // Give the lowest free tag; every tag may carry any request
  function int free_tag();
    for (int t = 0; t < tag_limit; t++) begin
      if (tags[t].kind == 0) begin
        return t;
      end
    end
    return -1;
  endfunction

  function bit tag_usable(int tag, bit [3:0] kind);
    if (tag < 0 || tag >= TAGS_PER_CORE) begin
      report_error($sformatf("bench: core %0d sends %s with tag %0d, which it may not use", id, op_name(kind), tag));
      return 0;
    end
    return 1;
  endfunction

  function int open_tags();
    int n;
    n = 0;
    for (int t = 0; t < TAGS_PER_CORE; t++) begin
      if (tags[t].kind != 0) begin
        n++;
      end
    end
    return n;
  endfunction

  function int open_reads();
    int n;
    n = 0;
    for (int t = 0; t < TAGS_PER_CORE; t++) begin
      if (tags[t].kind == OP_RD) begin
        n++;
      end
    end
    return n;
  endfunction

  function bit idle();
    return open_tags() == 0 && gated.size() == 0 && held_halves.size() == 0 && answers_after.num() == 0 &&
           ring.queued(position, LANE_REQ) == 0 && ring.queued(position, LANE_ACK) == 0 &&
           ring.queued(position, LANE_DAT) == 0;
  endfunction

  function bit holds(line_t line);
    return cache.exists(line);
  endfunction

  function bit reading(line_t line);
    for (int t = 0; t < TAGS_PER_CORE; t++) begin
      if (tags[t].kind != 0 && tags[t].line == line) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // requests ----------------------------------------------------------------

  function void read(int tag, line_t line, longint not_before = 0);
    payload_t p;
    if (!tag_usable(tag, OP_RD)) begin
      return;
    end
    tags[tag] = '{default: 0};
    tags[tag].kind = OP_RD;
    tags[tag].line = line;
    tags[tag].opened_at = cycle;
    p = make_request(5'(BRIDGE_CLUSTER_STOP), 5'(id), OP_RD, 6'(tag), line);
    model.core_request(id, tag, OP_RD, line, 0);
    ring.send(position, LANE_REQ, p, not_before);
  endfunction

  // Evict a line: a writeback with both halves if dirty, else a clean evict
  function void evict(int tag, line_t line, longint not_before = 0);
    payload_t p;
    copy_t copy;
    bit [3:0] op;
    if (!cache.exists(line)) begin
      copy = '{default: 0};
    end else begin
      copy = cache[line];
    end
    op = copy.dirty ? OP_WB : OP_CE;
    if (!tag_usable(tag, op)) begin
      return;
    end
    forget(line);
    tags[tag] = '{default: 0};
    tags[tag].kind = op;
    tags[tag].line = line;
    tags[tag].opened_at = cycle;
    tags[tag].version = copy.version;
    p = make_request(5'(BRIDGE_CLUSTER_STOP), 5'(id), op, 6'(tag), line);
    model.core_request(id, tag, op, line, copy.version);
    ring.send(position, LANE_REQ, p, not_before);
    if (copy.dirty) begin
      gate_flits(LANE_REQ, p, 6'(tag), line, copy.version);
    end
  endfunction

  function void write(line_t line);
    int unsigned version;
    if (!cache.exists(line)) begin
      report_error($sformatf("bench: core %0d writes line %h that it does not hold", id, line));
      return;
    end
    if (!cache[line].is_unique) begin
      report_error($sformatf("bench: core %0d writes line %h that it does not hold unique", id, line));
      return;
    end
    version = model.new_version();
    cache[line].dirty = 1;
    cache[line].version = version;
    model.core_wrote(id, line, version);
  endfunction

  function void forget(line_t line);
    cache.delete(line);
    foreach (cache_order[i]) begin
      if (cache_order[i] == line) begin
        cache_order.delete(i);
        break;
      end
    end
  endfunction

  // Hold both data halves until the message that must go first has left
  function void gate_flits(int lane, payload_t trigger, bit [5:0] txn, line_t line, int unsigned version);
    gated_t g;
    bit first_half;
    first_half = reverse_halves ? 1'b1 : (random_halves ? 1'($urandom_range(0, 1)) : 1'b0);
    g.lane = lane;
    g.trigger = lane_mask(lane, trigger);
    g.flits[0] = make_data(5'(BRIDGE_CLUSTER_STOP), 5'(id), OP_WBDAT, txn, first_half, 1'b0,
                           line_data(line, version, first_half));
    g.flits[1] = make_data(5'(BRIDGE_CLUSTER_STOP), 5'(id), OP_WBDAT, txn, !first_half, 1'b0,
                           line_data(line, version, !first_half));
    g.gap = flit_gap;
    gated.push_back(g);
  endfunction

  // Release gated flits once the ring reports their request injected
  function void injected(int lane, payload_t p);
    foreach (gated[i]) begin
      if (gated[i].lane == lane && gated[i].trigger == p) begin
        ring.send(position, LANE_DAT, gated[i].flits[0], cycle + gated[i].gap);
        if (split_flits) begin
          held_halves.push_back(gated[i].flits[1]);
        end else begin
          ring.send(position, LANE_DAT, gated[i].flits[1], cycle + gated[i].gap);
        end
        gated.delete(i);
        return;
      end
    end
  endfunction

  // Send the oldest held second half so that it is on the bridge's input in a given cycle; give 0 if none
  function bit release_half(longint arrival);
    if (held_halves.size() == 0) begin
      return 0;
    end
    ring.send(position, LANE_DAT, held_halves.pop_front(), arrival - ring.cycles_to_bridge(position));
    return 1;
  endfunction

  // messages from the bridge --------------------------------------------------

  function void receive(payload_t p);
    bit [3:0] op;
    int tag;
    op = msg_op(p);
    tag = msg_txn(p);
    if (msg_src(p) != BRIDGE_CLUSTER_STOP) begin
      report_error($sformatf("core %0d received %s from stop %0d", id, describe(p), msg_src(p)));
      return;
    end
    case (op)
      OP_FILL: receive_fill(p);
      OP_WBACK, OP_CEACK: begin
        if (tag >= TAGS_PER_CORE || tags[tag].kind != (op == OP_WBACK ? OP_WB : OP_CE)) begin
          report_error($sformatf("core %0d received %s for a tag that is not open for it", id, describe(p)));
          return;
        end
        close_tag(tag);
      end
      OP_SINV, OP_BINV: receive_invalidation(p);
      default: report_error($sformatf("core %0d received %s", id, describe(p)));
    endcase
  endfunction

  function void close_tag(int tag);
    if (model.in_window()) begin
      open_sum[tags[tag].kind] += cycle - tags[tag].opened_at;
      open_count[tags[tag].kind]++;
    end
    completed[tags[tag].kind]++;
    tags[tag].kind = 0;
    model.core_tag_closed(id, tag);
    if (answers_after.exists(tag)) begin
      ring.send(position, LANE_ACK, answers_after[tag], (answer_delay == 0) ? 0 : cycle + answer_delay);
      answers_after.delete(tag);
    end
  endfunction

  function void receive_fill(payload_t p);
    int tag;
    bit half;
    copy_t copy;
    tag = msg_txn(p);
    half = msg_bit20(p);
    if (tag >= TAGS_PER_CORE || tags[tag].kind != OP_RD || tags[tag].halves[half]) begin
      report_error($sformatf("core %0d received %s for no open read half", id, describe(p)));
      return;
    end
    tags[tag].halves[half] = 1;
    tags[tag].is_unique = msg_bit21(p);
    tags[tag].version = data_version(msg_data(p));
    if (tags[tag].halves != 2'b11) begin
      return;
    end
    copy.is_unique = tags[tag].is_unique;
    copy.dirty = 0;
    copy.version = tags[tag].version;
    cache[tags[tag].line] = copy;
    cache_order.push_back(tags[tag].line);
    model.core_fill_done(id, tag, tags[tag].line, copy.is_unique);
    close_tag(tag);
    if (copy.is_unique && !read_only.exists(tags[tag].line) && int'($urandom_range(0, 99)) < write_percent) begin
      write(tags[tag].line);
    end
  endfunction

  function void receive_invalidation(payload_t p);
    line_t line;
    bit dirty;
    int unsigned version;
    payload_t answer;
    line = msg_line(p);
    dirty = 0;
    version = 0;

    // Write a dirty line back first and answer clean once the WBACK is in
    if (writeback_first && cache.exists(line) && cache[line].dirty && free_tag() >= 0) begin
      int tag;
      tag = free_tag();
      $display("cycle %0d: core %0d writes line %h back on tag %0d before it answers %s", cycle, id, line, tag,
               op_name(msg_op(p)));
      evict(tag, line);
      model.core_invalidated(id, line);
      answers_after[tag] = make_ack(5'(BRIDGE_CLUSTER_STOP), 5'(id), OP_SACK, msg_txn(p), 1'b0, 1'b0);
      return;
    end

    if (cache.exists(line)) begin
      dirty = cache[line].dirty;
      version = cache[line].version;
      forget(line);
    end
    model.core_invalidated(id, line);
    answer = make_ack(5'(BRIDGE_CLUSTER_STOP), 5'(id), OP_SACK, msg_txn(p), 1'b0, dirty);
    ring.send(position, LANE_ACK, answer, (answer_delay == 0) ? 0 : cycle + answer_delay);
    if (dirty) begin
      model.dirty_answer(msg_txn(p), line, version);
      gate_flits(LANE_ACK, answer, msg_txn(p), line, version);
    end
  endfunction

  // generated traffic -------------------------------------------------------

  function line_t random_line();
    return {$urandom, $urandom};
  endfunction

  // Keep every tag busy, with as many writebacks as reads. A free tag evicts the oldest line while the cache
  // holds more than its stock, and reads a new line otherwise.
  function void workload_step();
    int tag;
    tag = free_tag();
    while (tag >= 0) begin
      if (cache_order.size() > stock) begin
        evict(tag, cache_order[0]);
      end else begin
        line_t line;
        line = random_line();
        while (cache.exists(line) || model.holders_of(line, -1) != 0) begin
          line = random_line();
        end
        read(tag, line);
      end
      tag = free_tag();
    end
  endfunction

  // Read, write and evict lines of a small pool at random, every tag busy
  function void pool_step();
    int tag;
    int choice;
    tag = free_tag();
    if (tag < 0 || pool.size() == 0) begin
      return;
    end
    choice = $urandom_range(0, 99);
    if (choice < 15 && cache_order.size() != 0) begin
      line_t line;
      line = cache_order[$urandom_range(0, cache_order.size() - 1)];
      if (cache[line].is_unique && !cache[line].dirty && !read_only.exists(line)) begin
        write(line);
      end
      return;
    end
    if (choice < 15 + evict_percent && cache_order.size() != 0) begin
      line_t line;
      line = cache_order[$urandom_range(0, cache_order.size() - 1)];
      evict(tag, line);
      return;
    end
    for (int attempt = 0; attempt < 4; attempt++) begin
      line_t line;
      line = pool[$urandom_range(0, pool.size() - 1)];
      if (!cache.exists(line) && !reading(line)) begin
        read(tag, line);
        return;
      end
    end
  endfunction

  // Tell whether the cache and its open reads take every line of its capacity
  function bit cache_full();
    return cache_order.size() + open_reads() >= capacity;
  endfunction

  function line_t unused_line();
    line_t line;
    line = random_line();
    while (cache.exists(line) || model.holders_of(line, -1) != 0) begin
      line = random_line();
    end
    return line;
  endfunction

  // Read the prefill lines, and then keep a full cache: a free tag reads a new line while the cache has room
  // and evicts the oldest line otherwise, so that reads and evictions balance.
  function void full_step();
    int tag;
    if (prefill_only) begin
      tag = free_tag();
      while (tag >= 0 && prefill.size() != 0) begin
        read(tag, prefill.pop_front());
        tag = free_tag();
      end
      return;
    end
    tag = free_tag();
    while (tag >= 0) begin
      if (!cache_full()) begin
        read(tag, unused_line());
      end else if (cache_order.size() != 0) begin
        evict(tag, cache_order[0]);
      end else begin
        break;
      end
      tag = free_tag();
    end
  endfunction

  // Tell whether a line's home lies on a side of the bridge (1 east, 0 west, -1 either)
  function bit on_side(line_t line, int side);
    return side < 0 || goes_east(bridge_stop, home_of(line)) == 1'(side);
  endfunction

  // Give the oldest dirty line on the stream's side that is not kept, or 0 when there is none
  function bit stream_victim(output line_t line);
    foreach (cache_order[i]) begin
      if (cache[cache_order[i]].dirty && !keep.exists(cache_order[i]) && on_side(cache_order[i], stream_side)) begin
        line = cache_order[i];
        return 1;
      end
    end
    line = '0;
    return 0;
  endfunction

  // Keep the writeback tags busy with dirty lines of the stream's side and the other tags with reads
  function void stream_step();
    for (int t = 0; t < tag_limit; t++) begin
      if (tags[t].kind != 0) begin
        continue;
      end
      if (t < stream_writeback_tags) begin
        line_t line;
        if (stream_victim(line)) begin
          evict(t, line);
        end
      end else begin
        read(t, unused_line());
      end
    end
  endfunction

  // Evict every line that is held, one per free tag
  function void drain_step();
    int tag;
    tag = free_tag();
    while (tag >= 0 && cache_order.size() != 0) begin
      evict(tag, cache_order[0]);
      tag = free_tag();
    end
  endfunction

endclass
