// Home agent on an odd global stop

import bench_pkg::*;

class home_agent;

  typedef struct {
    int entry;
    line_t line;
    int unsigned version;
    bit is_unique;
    bit [1:0] sent;
  } answer_t;

  bit [4:0] stop;
  bit [4:0] bridge;
  reference_model model;
  ring_segment ring;
  int position;
  int hops;

  int unsigned memory[line_t];
  line_t requests[int][$];
  bit [255:0] halves[bit [7:0]][$];
  longint reused_numbers;
  answer_t held[$];
  bit number_busy[64];
  payload_t waiting_snoops[$];
  line_t snoop_line_of[64];

  // answer policy
  int round_trip;
  bit hold_lines[line_t];
  bit random_order;
  int force_unique;


  function new(bit [4:0] stop, bit [4:0] bridge, reference_model model, ring_segment ring);
    this.stop = stop;
    this.bridge = bridge;
    this.model = model;
    this.ring = ring;
    position = ring.position_of(stop);
    hops = hops_between(stop, bridge);
    default_policy();
    reused_numbers = 0;
    reset();
  endfunction

  // Set the answer policy that every test starts from
  function void default_policy();
    round_trip = 36;
    force_unique = -1;
    random_order = 1;
  endfunction

  // Drop every transaction in flight, as the ring-domain reset does
  function void reset();
    requests.delete();
    halves.delete();
    held.delete();
    hold_lines.delete();
    waiting_snoops.delete();
    for (int i = 0; i < 64; i++) begin
      number_busy[i] = 0;
    end
  endfunction

  function bit idle();
    for (int i = 0; i < 64; i++) begin
      if (number_busy[i]) begin
        return 0;
      end
    end
    foreach (requests[n]) begin
      if (requests[n].size() != 0) begin
        return 0;
      end
    end
    foreach (halves[k]) begin
      if (halves[k].size() != 0) begin
        return 0;
      end
    end
    return held.size() == 0 && waiting_snoops.size() == 0 && ring.queued(position, LANE_DAT) == 0 &&
           ring.queued(position, LANE_ACK) == 0 && ring.queued(position, LANE_SNP) == 0;
  endfunction

  function int unsigned memory_version(line_t line);
    if (!memory.exists(line)) begin
      return 0;
    end
    return memory[line];
  endfunction

  // Give the cycle in which a message must enter the ring here to be on the bridge's input at a cycle
  function longint inject_cycle_for(longint arrival);
    return arrival - ring.cycles_to_bridge(position);
  endfunction

  function void receive(payload_t p);
    if (msg_src(p) != bridge) begin
      report_error($sformatf("home %0d received %s from stop %0d", stop, describe(p), msg_src(p)));
      return;
    end
    case (msg_op(p))
      OP_RD: receive_read(p);
      OP_WB: receive_writeback(p);
      OP_WBDAT: receive_data(p);
      OP_SRSP: receive_snoop_response(p);
      default: report_error($sformatf("home %0d received %s", stop, describe(p)));
    endcase
  endfunction

  function void receive_read(payload_t p);
    answer_t a;
    int core;
    int tag;
    line_t line;
    line = msg_line(p);
    if (home_of(line) != stop) begin
      report_error($sformatf("home %0d received %s for a line whose home is %0d", stop, describe(p), home_of(line)));
      return;
    end
    a.entry = msg_txn(p);
    a.line = line;
    a.version = memory_version(line);
    void'(model.entry_owner(a.entry, core, tag));
    a.is_unique = (force_unique >= 0) ? 1'(force_unique) : model.grant_unique(line, core);
    a.sent = 2'b00;
    model.home_answered(a.entry, line, a.version, a.is_unique);
    if (hold_lines.exists(line)) begin
      hold_lines.delete(line);
      held.push_back(a);
      return;
    end
    send_answer(a, cycle + round_trip + 1 - 2 * hops, 3);
  endfunction

  // Put the fill halves on the ring so that the first reaches the bridge at the given cycle
  function void send_answer(answer_t a, longint not_before, bit [1:0] halves);
    bit first;
    first = random_order ? 1'($urandom_range(0, 1)) : 1'b0;
    for (int i = 0; i < 2; i++) begin
      bit half;
      payload_t p;
      half = (i == 0) ? first : !first;
      if (!halves[half]) begin
        continue;
      end
      p = make_data(bridge, stop, OP_FILL, 6'(a.entry), half, a.is_unique, line_data(a.line, a.version, half));
      ring.send(position, LANE_DAT, p, not_before);
    end
  endfunction

  // Release a held answer, or one half of it, to arrive at the bridge at a cycle
  function bit release_answer(line_t line, bit [1:0] halves, longint arrival);
    foreach (held[i]) begin
      if (held[i].line == line) begin
        bit [1:0] to_send;
        to_send = halves & ~held[i].sent;
        send_answer(held[i], inject_cycle_for(arrival), to_send);
        held[i].sent |= to_send;
        if (held[i].sent == 2'b11) begin
          held.delete(i);
        end
        return 1;
      end
    end
    return 0;
  endfunction

  function bit holding(line_t line);
    foreach (held[i]) begin
      if (held[i].line == line) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Tell how many requests (part 2) or halves (0, 1) of a number are waiting, snoop data apart
  function int waiting(int number, int part, bit snoop = 0);
    if (part == 2) begin
      if (!requests.exists(number)) begin
        return 0;
      end
      return requests[number].size();
    end
    if (!halves.exists({snoop, 6'(number), 1'(part)})) begin
      return 0;
    end
    return halves[{snoop, 6'(number), 1'(part)}].size();
  endfunction

  // Tell whether a WB request for a line has arrived and still waits for its data
  function bit writeback_pending(line_t line);
    foreach (requests[n]) begin
      foreach (requests[n][i]) begin
        if (requests[n][i] == line) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function bit snooping(line_t line);
    for (int n = 48; n < 64; n++) begin
      if (number_busy[n] && snoop_line_of[n] == line) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function int pending_parts();
    int n;
    n = 0;
    foreach (requests[k]) begin
      n += requests[k].size();
    end
    foreach (halves[k]) begin
      n += halves[k].size();
    end
    return n;
  endfunction

  function void receive_writeback(payload_t p);
    int number;
    number = msg_txn(p);
    if (home_of(msg_line(p)) != stop) begin
      report_error($sformatf("home %0d received %s for another home's line", stop, describe(p)));
      return;
    end
    if (waiting(number, 2) != 0) begin
      reused_numbers++;
    end
    requests[number].push_back(msg_line(p));
    finish_writeback(number);
  endfunction

  // Two writebacks with one number can be in flight to a home at once; match them in order. Header bit 22
  // tells snoop data from writeback data, because the home's snoop numbers and the bridge's record numbers
  // are both 48 to 63.
  function void receive_data(payload_t p);
    int number;
    bit half;
    bit snoop;
    number = msg_txn(p);
    half = msg_bit20(p);
    snoop = p[22];
    if (snoop && !number_busy[number]) begin
      report_error($sformatf("home %0d received snoop data %s for no snoop of its own", stop, describe(p)));
      return;
    end
    if (waiting(number, half, snoop) != 0) begin
      if (snoop) begin
        report_error($sformatf("home %0d received half %0d twice for snoop %0d", stop, half, number));
      end else begin
        reused_numbers++;
      end
    end
    halves[{snoop, 6'(number), half}].push_back(msg_data(p));
    if (!snoop) begin
      finish_writeback(number);
    end
  endfunction

  // Check a complete writeback, store it and acknowledge it to the bridge
  function void finish_writeback(int number);
    int unsigned version;
    line_t line;
    bit [255:0] data[2];
    if (waiting(number, 2) == 0 || waiting(number, 0) == 0 || waiting(number, 1) == 0) begin
      return;
    end
    line = requests[number].pop_front();
    data[0] = halves[{1'b0, 6'(number), 1'b0}].pop_front();
    data[1] = halves[{1'b0, 6'(number), 1'b1}].pop_front();
    if (!model.expected_writeback(stop, number, line, version)) begin
      report_error($sformatf("home %0d got a writeback of line %h with number %0d that no core made", stop, line,
                             number));
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (data[half] != line_data(line, version, 1'(half))) begin
          report_error($sformatf("home %0d: writeback of line %h half %0d has version %0d, expected %0d", stop,
                                 line, half, data_version(data[half]), version));
        end
      end
      store(line, version);
    end
    ring.send(position, LANE_ACK, make_ack(bridge, stop, OP_WBACK, 6'(number), 1'b0, 1'b0), cycle + 2);
  endfunction

  function void store(line_t line, int unsigned version);
    if (version > memory_version(line)) begin
      memory[line] = version;
    end
  endfunction

  // Snoop a line, with the SNP on the bridge's input at a given cycle (0: as soon as possible).
  // A home snoops one line at a time, as a home that serializes each line does.
  function bit snoop(line_t line, longint arrival, bit expect_exact);
    int number;
    payload_t p;
    number = -1;
    for (int n = 48; n < 64; n++) begin
      if (number_busy[n] && snoop_line_of[n] == line) begin
        return 0;
      end
    end
    for (int n = 48; n < 64; n++) begin
      if (!number_busy[n]) begin
        number = n;
        break;
      end
    end
    if (number < 0) begin
      return 0;
    end
    number_busy[number] = 1;
    snoop_line_of[number] = line;
    p = make_request(bridge, stop, OP_SNP, 6'(number), line);
    model.home_sent_snoop(stop, 6'(number), line, expect_exact);
    if (arrival != 0) begin
      ring.send(position, LANE_SNP, p, inject_cycle_for(arrival));
    end else begin
      waiting_snoops.push_back(p);
    end
    return 1;
  endfunction

  // A home sends no SNP for a line while its FILL of that line to the bridge is still on the ring
  function void step();
    int i;
    i = 0;
    while (i < waiting_snoops.size()) begin
      if (!model.fill_on_ring(msg_line(waiting_snoops[i]))) begin
        ring.send(position, LANE_SNP, waiting_snoops[i], 0);
        waiting_snoops.delete(i);
      end else begin
        i++;
      end
    end
  endfunction

  function int snoops_open();
    int n;
    n = 0;
    for (int i = 48; i < 64; i++) begin
      if (number_busy[i]) begin
        n++;
      end
    end
    return n;
  endfunction

  function void drop_halves(int number);
    halves.delete({1'b1, 6'(number), 1'b0});
    halves.delete({1'b1, 6'(number), 1'b1});
  endfunction

  function void receive_snoop_response(payload_t p);
    int number;
    line_t line;
    int unsigned version;
    bit dirty;
    number = msg_txn(p);
    if (number < 48 || !number_busy[number]) begin
      report_error($sformatf("home %0d received %s for no snoop of its own", stop, describe(p)));
      return;
    end
    dirty = model.snoop_dirty(stop, 6'(number), line, version);
    if (model.ignored(line)) begin
      drop_halves(number);
      model.snoops.delete({stop, 6'(number)});
      number_busy[number] = 0;
      return;
    end
    if (msg_bit20(p)) begin
      if (waiting(number, 0, 1'b1) == 0 || waiting(number, 1, 1'b1) == 0) begin
        report_error($sformatf("home %0d received dirty SRSP for line %h before both data halves", stop, line));
      end else begin
        for (int half = 0; half < 2; half++) begin
          bit [255:0] data;
          data = halves[{1'b1, 6'(number), 1'(half)}][0];
          if (data != line_data(line, version, 1'(half))) begin
            report_error($sformatf("home %0d: snoop data of line %h half %0d has version %0d, expected %0d", stop,
                                   line, half, data_version(data), version));
          end
        end
        store(line, version);
      end
    end else if (waiting(number, 0, 1'b1) != 0 || waiting(number, 1, 1'b1) != 0) begin
      report_error($sformatf("home %0d received data for clean snoop %0d", stop, number));
    end
    drop_halves(number);
    model.snoop_response_at_home({stop, 6'(number)}, memory_version(line), writeback_pending(line));
    number_busy[number] = 0;
  endfunction

endclass
