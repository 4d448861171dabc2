// Ring outside the bridge

import bench_pkg::*;

class ring_segment;

  typedef struct {
    payload_t p;
    longint not_before;
  } pending_t;

  typedef struct {
    int position;
    int lane;
    payload_t p;
  } event_t;

  localparam int MAX_SLOTS = GLOBAL_STOPS * LANES;

  int direction;
  int stops;
  int links;
  int positions;
  int stop_at[GLOBAL_STOPS];
  slot_t slot[MAX_SLOTS];
  typedef pending_t pending_queue_t[$];
  pending_queue_t outbox[MAX_SLOTS];
  event_t ejected[$];
  event_t injected[$];

  // messages that a stop lets pass instead of taking, by position and lane
  int refusals[int];

  // filler traffic
  int filler_percent[LANES];
  bit block_lane[LANES];
  int unsigned filler_serial;
  payload_t filler_sent[int unsigned];
  longint fillers_delivered;

  // The last stop before the bridge fills an empty slot in the first 'pattern_busy' cycles of every
  // 'pattern_period', so that the bridge sees passing traffic in a fixed pattern.
  int pattern_period[LANES];
  int pattern_busy[LANES];

  // A hop is one stop register, after 'links' link registers; the last stop is followed by links too
  function new(int direction, int stops, int first_stop, int step, int links);
    int ring_stops;
    this.direction = direction;
    this.stops = stops;
    this.links = links;
    positions = stops * (1 + links) + links;
    ring_stops = (direction == DIR_EB || direction == DIR_WB) ? GLOBAL_STOPS : CLUSTER_STOPS;
    for (int k = 1; k <= stops; k++) begin
      stop_at[k] = ((first_stop + (k - 1) * step) % ring_stops + ring_stops) % ring_stops;
    end
    filler_serial = direction * 32'h1000_0000;
    fillers_delivered = 0;
    clear();
  endfunction

  // Empty every slot and queue, as a reset of the stops does
  function void clear();
    for (int i = 0; i < MAX_SLOTS; i++) begin
      slot[i] = '0;
    end
    for (int k = 0; k <= stops; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        outbox[k*LANES + lane].delete();
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      filler_percent[lane] = 0;
      block_lane[lane] = 0;
      pattern_period[lane] = 0;
      pattern_busy[lane] = 0;
    end
    ejected.delete();
    injected.delete();
    filler_sent.delete();
    refusals.delete();
  endfunction

  // Let the next messages for a stop on a lane pass it, as a stop whose queue is full does
  function void refuse(int position, int lane, int count);
    refusals[position*LANES + lane] = count;
  endfunction

  function bit refusing(int position, int lane);
    if (!refusals.exists(position*LANES + lane)) begin
      return 0;
    end
    return refusals[position*LANES + lane] != 0;
  endfunction

  function int position_of(int stop);
    for (int k = 1; k <= stops; k++) begin
      if (stop_at[k] == stop) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Give the slot index of a stop's register
  function int slot_of(int position);
    return position * (1 + links);
  endfunction

  // Cycles from an injection at a stop to the bridge's input port
  function int cycles_to_bridge(int position);
    return positions - slot_of(position);
  endfunction

  // Queue a message at a stop, in time order
  function void send(int position, int lane, payload_t p, longint not_before);
    pending_t entry;
    int i;
    entry.p = lane_mask(lane, p);
    entry.not_before = not_before;
    i = outbox[position*LANES + lane].size();
    while (i > 0 && outbox[position*LANES + lane][i-1].not_before > not_before) begin
      i--;
    end
    outbox[position*LANES + lane].insert(i, entry);
  endfunction

  function int queued(int position, int lane);
    return outbox[position*LANES + lane].size();
  endfunction

  function bit busy();
    for (int k = 1; k <= stops; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (outbox[k*LANES + lane].size() != 0) begin
          return 1;
        end
      end
    end
    for (int i = 1; i <= positions; i++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (slot[i*LANES + lane].v && msg_op(slot[i*LANES + lane].p) != OP_FILLER) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // Make a filler that crosses the bridge before it reaches its stop
  function payload_t make_filler(int from_position, int lane);
    int to_position;
    payload_t p;
    to_position = 1 + int'($urandom_range(0, from_position - 1));
    if (to_position >= from_position) begin
      to_position = 1;
    end
    filler_serial++;
    p = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    p[4:0] = 5'(stop_at[to_position]);
    p[9:5] = 5'(stop_at[from_position]);
    p[13:10] = OP_FILLER;
    p[71:40] = filler_serial;
    p = lane_mask(lane, p);
    if (lane == LANE_ACK) begin
      p[23:20] = '0;
    end
    return p;
  endfunction

  function int unsigned filler_id(int lane, payload_t p);
    if (lane == LANE_ACK) begin
      return 0;
    end
    return p[71:40];
  endfunction

  // Move every slot one register on, ejecting and injecting at each stop
  function ring_port_t step(ring_port_t from_bridge, longint now);
    ring_port_t to_bridge;
    ejected.delete();
    injected.delete();
    for (int i = positions; i >= 1; i--) begin
      int k;
      k = (i % (1 + links) == 0) ? i / (1 + links) : 0;
      for (int lane = 0; lane < LANES; lane++) begin
        slot_t s;
        event_t e;
        s = (i == 1) ? from_bridge[lane] : slot[(i-1)*LANES + lane];
        if (k != 0) begin
          if (s.v && msg_dest(s.p) == 5'(stop_at[k]) && msg_op(s.p) != OP_FILLER && refusing(k, lane)) begin
            refusals[k*LANES + lane]--;
            $display("cycle %0d: stop %0d lets %s pass on %s", now, stop_at[k], describe(s.p),
                     direction_name(direction));
          end else if (s.v && msg_dest(s.p) == 5'(stop_at[k])) begin
            if (msg_op(s.p) == OP_FILLER) begin
              take_filler(lane, s.p);
            end else begin
              e.position = k;
              e.lane = lane;
              e.p = s.p;
              ejected.push_back(e);
            end
            s.v = 0;
          end
          if (!s.v && outbox[k*LANES + lane].size() != 0 && outbox[k*LANES + lane][0].not_before <= now) begin
            s.v = 1;
            s.p = outbox[k*LANES + lane][0].p;
            void'(outbox[k*LANES + lane].pop_front());
            e.position = k;
            e.lane = lane;
            e.p = s.p;
            injected.push_back(e);
          end
          if (!s.v && (block_lane[lane] && k == stops ||
                       pattern_period[lane] != 0 && k == stops && now % pattern_period[lane] < pattern_busy[lane] ||
                       filler_percent[lane] != 0 && k > 1 &&
                       int'($urandom_range(0, 99)) < filler_percent[lane])) begin
            s.v = 1;
            s.p = make_filler(k, lane);
            if (lane != LANE_ACK) begin
              filler_sent[filler_id(lane, s.p)] = s.p;
            end
          end
        end
        slot[i*LANES + lane] = s;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      to_bridge[lane] = slot[positions*LANES + lane];
    end
    return to_bridge;
  endfunction

  function void take_filler(int lane, payload_t p);
    int unsigned id;
    fillers_delivered++;
    if (lane == LANE_ACK) begin
      return;
    end
    id = filler_id(lane, p);
    if (!filler_sent.exists(id)) begin
      report_error($sformatf("%s %s: filler %h delivered but never sent", direction_name(direction), lane_name(lane),
                           id));
      return;
    end
    if (filler_sent[id] != p) begin
      report_error($sformatf("%s %s: filler %h changed on the way", direction_name(direction), lane_name(lane), id));
    end
    filler_sent.delete(id);
  endfunction

  // Count fillers still on the ring; all must arrive once the ring has run empty
  function int fillers_in_flight();
    return filler_sent.num();
  endfunction

endclass
