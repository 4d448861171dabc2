// Rings, agents and checks around the bridge

import bench_pkg::*;

typedef class scenario_runner;

class bench_env;

  localparam int MODE_IDLE = 0;
  localparam int MODE_WORKLOAD = 1;
  localparam int MODE_POOL = 2;
  localparam int MODE_DRAIN = 3;
  localparam int MODE_FULL = 4;
  localparam int MODE_STREAM = 5;

  bit [4:0] me;
  ring_segment rings[DIRECTIONS];
  port_monitor monitors[DIRECTIONS];
  reference_model model;
  core_agent cores[CORES];
  home_agent homes[GLOBAL_STOPS];
  scenario_runner scenario;

  ring_port_t out_ports[DIRECTIONS];
  ring_port_t in_ports[DIRECTIONS];

  // traffic
  int mode;
  int snoop_percent;
  line_t snoop_lines[$];

  // reset and readiness
  bit [1:0] released;
  bit in_reset;
  int reset_cycles;
  longint rise_cycle;
  bit ready_seen;
  longint ready_delay;

  // A port cycle during which rst_n fell shows reset values; it is not compared.
  longint reset_fell_at;

  // activity
  longint circulations;
  longint request_circulations;
  longint fill_circulations;
  longint wbdat_circulations;
  longint snoop_circulations;
  longint last_progress;
  int quiet_cycles;
  longint unexpected_taken;

  // WBDAT flits that the bridge took or let circulate, by port cycle, while a test logs them
  typedef struct {
    int direction;
    payload_t p;
    longint at;
  } flit_event_t;
  bit log_flits;
  flit_event_t flits_taken[$];
  flit_event_t flits_circulated[$];

  // open core tags and open reads, summed over the cycles of the measurement window
  longint tag_sum[CORES];
  longint read_sum;
  longint tag_samples;

  // injection order check
  bit [LANES-1:0] expect_waiting[DIRECTIONS];
  longint order_check_at;
  longint order_checks;
  bit order_known[DIRECTIONS];
  int order_last[DIRECTIONS];
  bit [LANES-1:0] order_granted[DIRECTIONS];
  bit [LANES-1:0] order_want[DIRECTIONS];
  bit [LANES-1:0] order_seen[DIRECTIONS];

  // snoop sweep and port trace
  bit swept[line_t];
  longint trace_from;
  longint trace_to;

  function new(bit [4:0] me);
    this.me = me;
    model = new();
    rings[DIR_EB] = new(DIR_EB, GLOBAL_STOPS - 1, me + 1, 1, 0);
    rings[DIR_WB] = new(DIR_WB, GLOBAL_STOPS - 1, me - 1, -1, 0);
    rings[DIR_CW] = new(DIR_CW, CORES, 0, 1, 1);
    rings[DIR_CCW] = new(DIR_CCW, CORES, 3, -1, 1);
    monitors[DIR_EB] = new(DIR_EB, me);
    monitors[DIR_WB] = new(DIR_WB, me);
    monitors[DIR_CW] = new(DIR_CW, 5'(BRIDGE_CLUSTER_STOP));
    monitors[DIR_CCW] = new(DIR_CCW, 5'(BRIDGE_CLUSTER_STOP));
    for (int c = 0; c < CORES; c++) begin
      ring_segment ring;
      ring = rings[cluster_direction_from_core(c)];
      cores[c] = new(c, model, ring);
      cores[c].bridge_stop = me;
    end
    for (int s = 1; s < GLOBAL_STOPS; s += 2) begin
      ring_segment ring;
      ring = rings[goes_east(5'(s), me) ? DIR_EB : DIR_WB];
      homes[s] = new(5'(s), me, model, ring);
    end
    for (int d = 0; d < DIRECTIONS; d++) begin
      in_ports[d] = '0;
      out_ports[d] = '0;
    end
    mode = MODE_IDLE;
    snoop_percent = 0;
    released = 2'b00;
    in_reset = 0;
    reset_cycles = 0;
    rise_cycle = 0;
    ready_seen = 0;
    ready_delay = 0;
    circulations = 0;
    request_circulations = 0;
    fill_circulations = 0;
    wbdat_circulations = 0;
    snoop_circulations = 0;
    quiet_cycles = 0;
    unexpected_taken = 0;
    log_flits = 0;
    for (int c = 0; c < CORES; c++) begin
      tag_sum[c] = 0;
    end
    read_sum = 0;
    tag_samples = 0;
    order_checks = 0;
    for (int d = 0; d < DIRECTIONS; d++) begin
      expect_waiting[d] = '0;
      order_known[d] = 0;
      order_last[d] = 0;
      order_granted[d] = '0;
      order_want[d] = '0;
      order_seen[d] = '0;
    end
    last_progress = 0;
    order_check_at = -1;
    reset_fell_at = -10;
    trace_from = -1;
    trace_to = -1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  endfunction

  function home_agent home_of_line(line_t line);
    return homes[home_of(line)];
  endfunction

  // Reset the bench's side of both rings with the bridge's ring domain
  function void reset_rings();
    for (int d = 0; d < DIRECTIONS; d++) begin
      int keep[LANES];
      for (int lane = 0; lane < LANES; lane++) begin
        keep[lane] = rings[d].filler_percent[lane];
      end
      rings[d].clear();
      for (int lane = 0; lane < LANES; lane++) begin
        rings[d].filler_percent[lane] = keep[lane];
      end
      monitors[d].clear();
      in_ports[d] = '0;
    end
    model.reset();
    for (int c = 0; c < CORES; c++) begin
      cores[c].reset();
    end
    for (int s = 1; s < GLOBAL_STOPS; s += 2) begin
      homes[s].reset();
    end
  endfunction

  // Print every valid slot at the ports between two cycles, for debugging a run
  function void trace_ports();
    if (cycle < trace_from || cycle > trace_to) begin
      return;
    end
    for (int d = 0; d < DIRECTIONS; d++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (out_ports[d][lane].v) begin
          $display("trace %0d: %s_out_%s %s", cycle - 1, direction_name(d), lane_name(lane),
                   describe(out_ports[d][lane].p));
        end
        if (in_ports[d][lane].v) begin
          $display("trace %0d: %s_in_%s %s", cycle, direction_name(d), lane_name(lane),
                   describe(in_ports[d][lane].p));
        end
      end
    end
  endfunction

  // The bench's stops leave reset as the bridge does, on the second rising edge after rst_n rises
  function void step(bit rst_n);
    cycle++;
    released = {released[0], rst_n};
    if (!rst_n) begin
      released = 2'b00;
    end
    if (released != 2'b11) begin
      step_in_reset();
      return;
    end
    if (in_reset) begin
      in_reset = 0;
      rise_cycle = cycle;
      ready_seen = 0;
    end
    check_ports();
    model.event_at = cycle;
    move_rings();
    generate_traffic();
    for (int d = 0; d < DIRECTIONS; d++) begin
      monitors[d].record_input(cycle, in_ports[d], cycle >= rise_cycle);
    end
    trace_ports();
    model.sample_occupancy();
    sample_tags();
    model.run_population_checks();
    if (!quiet()) begin
      quiet_cycles = 0;
    end else begin
      quiet_cycles++;
    end
  endfunction

  function void step_in_reset();
    if (!in_reset) begin
      in_reset = 1;
      reset_cycles = 0;
    end
    reset_cycles++;
    reset_rings();
    if (reset_cycles >= 2 && released == 2'b00) begin
      for (int d = 0; d < DIRECTIONS; d++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (out_ports[d][lane].v) begin
            report_error($sformatf("%s_out_%s valid while rst_n is low", direction_name(d), lane_name(lane)));
          end
        end
      end
    end
    for (int d = 0; d < DIRECTIONS; d++) begin
      in_ports[d] = '0;
      monitors[d].record_input(cycle, in_ports[d], 0);
    end
  endfunction

  // output ports ------------------------------------------------------------

  function void check_ports();
    if (cycle - reset_fell_at <= 2) begin
      for (int d = 0; d < DIRECTIONS; d++) begin
        monitors[d].taken.delete();
        monitors[d].circulated.delete();
        monitors[d].sent.delete();
      end
      return;
    end
    for (int d = 0; d < DIRECTIONS; d++) begin
      monitors[d].compare(cycle - 1, out_ports[d]);
    end
    for (int d = 0; d < DIRECTIONS; d++) begin
      foreach (monitors[d].taken[i]) begin
        took(d, monitors[d].taken[i].lane, monitors[d].taken[i].p, monitors[d].taken[i].at);
      end
    end
    for (int d = 0; d < DIRECTIONS; d++) begin
      foreach (monitors[d].circulated[i]) begin
        circulated(d, monitors[d].circulated[i].lane, monitors[d].circulated[i].p,
                   monitors[d].circulated[i].at);
      end
    end
    for (int d = 0; d < DIRECTIONS; d++) begin
      check_order(d);
      foreach (monitors[d].sent[i]) begin
        model.event_at = monitors[d].sent[i].at;
        sent(d, monitors[d].sent[i].lane, monitors[d].sent[i].p);
      end
      monitors[d].advance_round_robin();
    end
  endfunction

  function void took(int d, int lane, payload_t p, longint at);
    bit [3:0] op;
    op = msg_op(p);
    model.event_at = at;
    last_progress = cycle;
    if (!ready_seen) begin
      ready_seen = 1;
      ready_delay = at - rise_cycle;
      $display("cycle %0d: first message taken %0d cycles after the ring domain left reset", cycle, ready_delay);
      if (ready_delay < 256) begin
        report_error($sformatf("bridge took a message %0d cycles after leaving reset, before the filter clear",
                               ready_delay));
      end
    end
    if (d == DIR_EB || d == DIR_WB) begin
      if (lane == LANE_SNP && op == OP_SNP) begin
        model.bridge_took_snoop(p);
      end else if (lane == LANE_DAT && op == OP_FILL) begin
        model.bridge_took_fill(p);
      end else if (!(lane == LANE_ACK && op == OP_WBACK)) begin
        unexpected_taken++;
      end
    end else begin
      int core;
      core = msg_src(p);
      if (lane == LANE_REQ && (op == OP_RD || op == OP_WB || op == OP_CE) && core < CORES) begin
        model.bridge_took_request(core, p);
      end else if (lane == LANE_ACK && op == OP_SACK && core < CORES) begin
        model.bridge_took_sack(core, p);
      end else if (!(lane == LANE_DAT && op == OP_WBDAT)) begin
        unexpected_taken++;
      end
      if (log_flits && lane == LANE_DAT && op == OP_WBDAT) begin
        flits_taken.push_back('{d, p, at});
      end
    end
  endfunction

  function void circulated(int d, int lane, payload_t p, longint at);
    model.event_at = cycle;
    if (!ready_seen) begin
      return;
    end
    circulations++;
    model.count(CNT_CIRCULATION);
    if ((d == DIR_CW || d == DIR_CCW) && lane == LANE_REQ) begin
      request_circulations++;
      report_error($sformatf("cluster request %s circulated", describe(p)));
    end
    if (lane == LANE_DAT && msg_op(p) == OP_FILL) begin
      fill_circulations++;
      model.fill_refused(p);
    end
    if (lane == LANE_DAT && msg_op(p) == OP_WBDAT) begin
      wbdat_circulations++;
      if (log_flits) begin
        flits_circulated.push_back('{d, p, at});
      end
    end
    if (lane == LANE_SNP) begin
      snoop_circulations++;
    end
  endfunction

  function void sent(int d, int lane, payload_t p);
    last_progress = cycle;
    if (!ready_seen) begin
      report_error($sformatf("%s: bridge injected %s before it took any message after reset", direction_name(d),
                             describe(p)));
      return;
    end
    if (d == DIR_EB || d == DIR_WB) begin
      model.bridge_sent_global(d, lane, p, me);
    end else begin
      model.bridge_sent_cluster(d, lane, p);
    end
  endfunction

  // Check the grants of a direction against the round-robin rule while a test keeps lanes waiting.
  // The first grants after the release are compared once the next 20 cycles have shown that every lane
  // named as waiting really had a message to send.
  function void check_order(int d);
    port_monitor m;
    m = monitors[d];
    if (expect_waiting[d] == 0) begin
      return;
    end
    if (cycle - 1 == order_check_at) begin
      order_known[d] = m.last_known;
      order_last[d] = m.last_lane;
      order_granted[d] = m.granted;
      order_want[d] = m.rule_grants(expect_waiting[d]);
      order_seen[d] = '0;
    end
    if (cycle - 1 >= order_check_at && cycle - 1 < order_check_at + 20) begin
      order_seen[d] |= m.granted;
    end
    if (cycle - 1 != order_check_at + 20) begin
      return;
    end
    if (!order_known[d]) begin
      report_error($sformatf("%s: last granted lane unknown, order not checked", direction_name(d)));
    end else if ((order_seen[d] & expect_waiting[d]) != expect_waiting[d]) begin
      report_error($sformatf("%s: lanes %b were to be waiting, but only lanes %b sent anything after the release",
                             direction_name(d), expect_waiting[d], order_seen[d]));
    end else if (order_granted[d] != order_want[d]) begin
      report_error($sformatf("%s: lanes %b granted, round-robin after lane %s with lanes %b waiting gives %b",
                             direction_name(d), order_granted[d], lane_name(order_last[d]), expect_waiting[d],
                             order_want[d]));
    end else begin
      order_checks++;
      $display("cycle %0d: %s granted lanes %b after lane %s, as the rule gives", cycle, direction_name(d),
               order_granted[d], lane_name(order_last[d]));
    end
  endfunction

  // rings and agents --------------------------------------------------------

  function void move_rings();
    for (int d = 0; d < DIRECTIONS; d++) begin
      in_ports[d] = rings[d].step(out_ports[d], cycle);
    end
    for (int d = 0; d < DIRECTIONS; d++) begin
      foreach (rings[d].ejected[i]) begin
        deliver(d, rings[d].ejected[i].position, rings[d].ejected[i].p);
      end
      if (d == DIR_CW || d == DIR_CCW) begin
        foreach (rings[d].injected[i]) begin
          int core;
          core = rings[d].stop_at[rings[d].injected[i].position];
          cores[core].injected(rings[d].injected[i].lane, rings[d].injected[i].p);
        end
      end
    end
  endfunction

  function void deliver(int d, int position, payload_t p);
    int stop;
    stop = rings[d].stop_at[position];
    if (d == DIR_CW || d == DIR_CCW) begin
      cores[stop].receive(p);
    end else if (homes[stop] != null) begin
      homes[stop].receive(p);
    end else begin
      report_error($sformatf("global stop %0d, which has no home agent, received %s", stop, describe(p)));
    end
  endfunction

  function void generate_traffic();
    for (int c = 0; c < CORES; c++) begin
      case (mode)
        MODE_WORKLOAD: cores[c].workload_step();
        MODE_POOL: cores[c].pool_step();
        MODE_DRAIN: cores[c].drain_step();
        MODE_FULL: cores[c].full_step();
        MODE_STREAM: cores[c].stream_step();
        default: ;
      endcase
    end
    if (mode == MODE_POOL && snoop_lines.size() != 0 && int'($urandom_range(0, 999)) < snoop_percent) begin
      line_t line;
      line = snoop_lines[$urandom_range(0, snoop_lines.size() - 1)];
      void'(home_of_line(line).snoop(line, 0, 0));
    end
    for (int s = 1; s < GLOBAL_STOPS; s += 2) begin
      homes[s].step();
    end
    if (scenario != null) begin
      scenario.step();
    end
  endfunction

  // state -------------------------------------------------------------------

  function bit quiet();
    for (int c = 0; c < CORES; c++) begin
      if (!cores[c].idle()) begin
        return 0;
      end
    end
    for (int s = 1; s < GLOBAL_STOPS; s += 2) begin
      if (!homes[s].idle()) begin
        return 0;
      end
    end
    for (int d = 0; d < DIRECTIONS; d++) begin
      if (rings[d].busy()) begin
        return 0;
      end
    end
    return model.open_work() == 0;
  endfunction

  // Say what keeps the bench from being quiet
  function string busy_parts();
    string text;
    text = "";
    for (int c = 0; c < CORES; c++) begin
      if (!cores[c].idle()) begin
        text = {text, $sformatf(" core %0d (%0d tags, %0d gated)", c, cores[c].open_tags(), cores[c].gated.size())};
      end
    end
    for (int s = 1; s < GLOBAL_STOPS; s += 2) begin
      if (!homes[s].idle()) begin
        text = {text, $sformatf(" home %0d (%0d writeback parts waiting, %0d answers held, %0d snoops open)", s,
                                homes[s].pending_parts(),
                                homes[s].held.size(), homes[s].snoops_open())};
      end
    end
    for (int d = 0; d < DIRECTIONS; d++) begin
      if (rings[d].busy()) begin
        text = {text, $sformatf(" ring %s", direction_name(d))};
      end
    end
    if (model.open_work() != 0) begin
      text = {text, $sformatf(" %0d snoops or back-invalidations open", model.open_work())};
    end
    return text;
  endfunction

  function bit settled();
    return quiet_cycles >= 12;
  endfunction

  // Sample after the cores have made their requests, so that a tag closed and reopened in one cycle counts as open
  function void sample_tags();
    if (!model.in_window()) begin
      return;
    end
    for (int c = 0; c < CORES; c++) begin
      tag_sum[c] += cores[c].open_tags();
      read_sum += cores[c].open_reads();
    end
    tag_samples++;
  endfunction

  function int open_core_tags();
    int n;
    n = 0;
    for (int c = 0; c < CORES; c++) begin
      n += cores[c].open_tags();
    end
    return n;
  endfunction

  // Give every agent and ring the settings that a test starts from, for a test that follows another
  function void default_policy();
    for (int c = 0; c < CORES; c++) begin
      cores[c].default_policy();
    end
    for (int s = 1; s < GLOBAL_STOPS; s += 2) begin
      homes[s].default_policy();
    end
    clear_fillers();
    mode = MODE_IDLE;
    snoop_percent = 0;
    log_flits = 0;
    for (int d = 0; d < DIRECTIONS; d++) begin
      expect_waiting[d] = '0;
    end
  endfunction

  function void set_fillers(int direction, int lane, int percent);
    rings[direction].filler_percent[lane] = percent;
  endfunction

  function void clear_fillers();
    for (int d = 0; d < DIRECTIONS; d++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        rings[d].filler_percent[lane] = 0;
        rings[d].block_lane[lane] = 0;
        rings[d].pattern_period[lane] = 0;
        rings[d].pattern_busy[lane] = 0;
      end
    end
  endfunction

  function longint reused_numbers();
    longint n;
    n = 0;
    for (int s = 1; s < GLOBAL_STOPS; s += 2) begin
      n += homes[s].reused_numbers;
    end
    return n;
  endfunction

  function int fillers_in_flight();
    int n;
    n = 0;
    for (int d = 0; d < DIRECTIONS; d++) begin
      n += rings[d].fillers_in_flight();
    end
    return n;
  endfunction

  // Snoop every held line not yet snooped, as far as the homes have numbers free; give the number left
  function int sweep_step();
    int remaining;
    remaining = 0;
    foreach (model.holders[k]) begin
      line_t line;
      line = k[37:0];
      if (model.holders[k].state == reference_model::HELD && !swept.exists(line)) begin
        if (home_of_line(line).snoop(line, 0, 1)) begin
          swept[line] = 1;
        end else begin
          remaining++;
        end
      end
    end
    return remaining;
  endfunction

  // Check that the newest version of every written line is in a core or at its home, once traffic has ended
  function void check_memory();
    int lost;
    lost = 0;
    foreach (model.newest_written[line]) begin
      bit in_core;
      if (model.ignored(line)) begin
        continue;
      end
      in_core = 0;
      for (int c = 0; c < CORES; c++) begin
        if (cores[c].holds(line) && cores[c].cache[line].version == model.newest_written[line]) begin
          in_core = 1;
        end
      end
      if (!in_core && home_of_line(line).memory_version(line) != model.newest_written[line]) begin
        lost++;
        report_error($sformatf("line %h: no core holds version %0d, the newest written, and home %0d has version %0d",
                               line, model.newest_written[line], home_of(line),
                               home_of_line(line).memory_version(line)));
      end
    end
    $display("cycle %0d: %0d written lines checked against the cores and homes, %0d with lost data", cycle,
             model.newest_written.num(), lost);
  endfunction

  // Snoop lines that no core holds, which must miss
  function void sweep_misses(int count);
    for (int i = 0; i < count; i++) begin
      line_t line;
      line = cores[0].random_line();
      if (model.holders_of(line, -1) == 0) begin
        void'(home_of_line(line).snoop(line, 0, 1));
      end
    end
  endfunction

endclass
