// Bridge port checks

import bench_pkg::*;

class port_monitor;

  typedef struct {
    int lane;
    payload_t p;
    longint at;
  } seen_t;

  int direction;
  bit [4:0] me;
  ring_port_t in_history[4];
  bit in_checked[4];

  // outcome of the last compare
  seen_t taken[$];
  seen_t circulated[$];
  seen_t sent[$];
  int grants;
  bit [LANES-1:0] granted;

  // round-robin state seen from outside
  int last_lane;
  bit last_known;
  longint injections;

  function new(int direction, bit [4:0] me);
    this.direction = direction;
    this.me = me;
    injections = 0;
    grants = 0;
    granted = '0;
    clear();
  endfunction

  function void clear();
    for (int i = 0; i < 4; i++) begin
      in_history[i] = '0;
      in_checked[i] = 0;
    end
    last_known = 0;
    last_lane = 0;
  endfunction

  // Remember what was driven on the input port in a cycle
  function void record_input(longint at, ring_port_t in, bit check);
    in_history[at % 4] = in;
    in_checked[at % 4] = check;
  endfunction

  // Compare the output port of one cycle with the input port two cycles before
  function void compare(longint at, ring_port_t out);
    ring_port_t in;
    bit check;
    string where;
    taken.delete();
    circulated.delete();
    sent.delete();
    grants = 0;
    granted = '0;
    in = in_history[(at - 2) % 4];
    check = in_checked[(at - 2) % 4];
    for (int lane = 0; lane < LANES; lane++) begin
      slot_t i;
      slot_t o;
      seen_t s;
      bit passed;
      i = in[lane];
      o = out[lane];
      o.p = lane_mask(lane, o.p);
      where = $sformatf("%s_out_%s", direction_name(direction), lane_name(lane));
      passed = 0;
      if (check && i.v) begin
        if (msg_dest(i.p) != me) begin
          if (!o.v || o.p != i.p) begin
            report_error($sformatf("%s: message driven on the input in cycle %0d did not pass through (%s), out %s",
                                   where, at - 2, describe(i.p), o.v ? describe(o.p) : "empty"));
          end
          passed = 1;
        end else if (o.v && o.p == i.p) begin
          s.lane = lane;
          s.p = i.p;
          s.at = at - 2;
          circulated.push_back(s);
          passed = 1;
        end else begin
          s.lane = lane;
          s.p = i.p;
          s.at = at - 2;
          taken.push_back(s);
        end
      end
      if (check && o.v && !passed) begin
        if (msg_src(o.p) != me) begin
          report_error($sformatf("%s: output carries a message that is neither passed nor injected: %s", where,
                                 describe(o.p)));
        end
        s.lane = lane;
        s.p = o.p;
        s.at = at;
        sent.push_back(s);
        grants++;
        granted[lane] = 1;
      end
    end
    if (grants > 2) begin
      report_error($sformatf("%s: %0d injections in one cycle", direction_name(direction), grants));
    end
    injections += grants;
  endfunction

  // Give the lanes that the round-robin rule grants when the lanes in a mask are waiting
  function bit [LANES-1:0] rule_grants(bit [LANES-1:0] waiting);
    bit [LANES-1:0] result;
    int found;
    result = '0;
    found = 0;
    for (int i = 1; i <= LANES && found < 2; i++) begin
      int lane;
      lane = (last_lane + i) % LANES;
      if (waiting[lane]) begin
        result[lane] = 1;
        found++;
      end
    end
    return result;
  endfunction

  // Follow the last granted lane through a cycle's grants
  function void advance_round_robin();
    if (grants == 1) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (granted[lane]) begin
          last_lane = lane;
        end
      end
      last_known = 1;
    end else if (grants == 2 && last_known) begin
      int found;
      found = 0;
      for (int i = 1; i <= LANES; i++) begin
        int lane;
        lane = (last_lane + i) % LANES;
        if (granted[lane]) begin
          found++;
          if (found == 2) begin
            last_lane = lane;
            break;
          end
        end
      end
    end
  endfunction

endclass
