// Race scenario reader

import bench_pkg::*;

class scenario_runner;

  bench_env env;
  string name;
  string commands[$];
  string origins[$];
  int index;
  bit done;

  // setup read from the file
  bit [26:0] hash;
  int bank;
  int set_index;

  // timing
  longint mark;
  longint wait_until;
  bit waiting_quiet;
  longint quiet_deadline;
  bit drain_after;

  // a wait for an SRSP at a home or for a core's tag to close
  string waiting_for;
  string waiting_text;
  line_t waiting_line;
  int waiting_core;
  int waiting_tag;
  longint condition_deadline;

  // outcome since the last mark
  longint mark_backinv;
  longint mark_hits;
  longint mark_misses;
  longint mark_circulations;

  function new(bench_env env, string path);
    this.env = env;
    name = path;
    index = 0;
    done = 0;
    mark = 0;
    wait_until = 0;
    waiting_quiet = 0;
    quiet_deadline = 0;
    drain_after = 0;
    waiting_for = "";
    mark_backinv = 0;
    mark_hits = 0;
    mark_misses = 0;
    mark_circulations = 0;
    parse(path);
  endfunction

  // Split a line into words, dropping a comment
  function void split(string text, ref string words[$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < text.len(); i++) begin
      byte ch;
      ch = text[i];
      if (ch == "#") begin
        break;
      end
      if (ch == " " || ch == "\t" || ch == "\n" || ch == "\r") begin
        if (word.len() != 0) begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, string'(ch)};
      end
    end
    if (word.len() != 0) begin
      words.push_back(word);
    end
  endfunction

  // Replace every $name in a line with a value
  function string substitute(string text, string variable, int value);
    string result;
    string pattern;
    pattern = {"$", variable};
    result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (i + pattern.len() <= text.len() && text.substr(i, i + pattern.len() - 1) == pattern) begin
        result = {result, $sformatf("%0d", value)};
        i += pattern.len() - 1;
      end else begin
        result = {result, string'(text[i])};
      end
    end
    return result;
  endfunction

  // Read the file, expanding repeat blocks, which nest up to three deep. The lines of open blocks
  // wait in one queue, each block from its own start.
  function void parse(string path);
    int file;
    string text;
    string words[$];
    string pending[$];
    string pending_origin[$];
    int start[3];
    string variable[3];
    int from[3];
    int to[3];
    int depth;
    int number;
    file = $fopen(path, "r");
    if (file == 0) begin
      report_error($sformatf("cannot open scenario %s", path));
      done = 1;
      return;
    end
    depth = 0;
    number = 0;
    hash = '0;
    bank = 0;
    set_index = 0;
    while ($fgets(text, file) != 0) begin
      string origin;
      number++;
      origin = $sformatf("%s:%0d", path, number);
      split(text, words);
      if (words.size() == 0) begin
        continue;
      end
      if (words[0] == "repeat") begin
        if (words.size() != 4 || depth == 3) begin
          report_error($sformatf("%s: repeat needs a name, a first and a last value, and nests three deep at most",
                                 origin));
          continue;
        end
        start[depth] = pending.size();
        variable[depth] = words[1];
        from[depth] = evaluate(words[2]);
        to[depth] = evaluate(words[3]);
        depth++;
      end else if (words[0] == "end") begin
        string body[$];
        string body_origin[$];
        if (depth == 0) begin
          report_error($sformatf("%s: end without repeat", origin));
          continue;
        end
        depth--;
        while (pending.size() > start[depth]) begin
          body.push_front(pending.pop_back());
          body_origin.push_front(pending_origin.pop_back());
        end
        for (int value = from[depth]; value <= to[depth]; value++) begin
          for (int i = 0; i < body.size(); i++) begin
            string line;
            string where;
            line = substitute(body[i], variable[depth], value);
            where = $sformatf("%s (%s = %0d)", body_origin[i], variable[depth], value);
            if (depth == 0) begin
              commands.push_back(line);
              origins.push_back(where);
            end else begin
              pending.push_back(line);
              pending_origin.push_back(where);
            end
          end
        end
      end else if (words[0] == "hash") begin
        hash = 27'(evaluate(words[1]));
      end else if (depth != 0) begin
        pending.push_back(text);
        pending_origin.push_back(origin);
      end else begin
        commands.push_back(text);
        origins.push_back(origin);
      end
    end
    $fclose(file);
    $display("scenario %s: %0d steps", path, commands.size());
  endfunction

  // Evaluate a sum of products such as 12, -3, 0x40, 4*10+2 or -3+2
  function int evaluate(string text);
    int total;
    int product;
    int term;
    int sign;
    if (text.len() > 2 && text.substr(0, 1) == "0x") begin
      return int'(text.substr(2, text.len() - 1).atohex());
    end
    total = 0;
    sign = 1;
    product = 1;
    term = 0;
    for (int i = 0; i < text.len(); i++) begin
      byte ch;
      ch = text[i];
      if (ch == "+" || ch == "-") begin
        total += sign * product * term;
        product = 1;
        term = 0;
        sign = (ch == "-") ? -1 : 1;
      end else if (ch == "*") begin
        product *= term;
        term = 0;
      end else if (ch >= "0" && ch <= "9") begin
        term = term * 10 + int'(ch - "0");
      end
    end
    return total + sign * product * term;
  endfunction

  // Name lines L0, L1, ... in the chosen set, and S0, S1, ... one in each of the sets after it; their tags
  // spread them over the homes
  function line_t line_named(string word);
    int n;
    if (word.len() > 2 && word.substr(0, 1) == "0x") begin
      return line_t'(word.substr(2, word.len() - 1).atohex());
    end
    n = evaluate(word.substr(1, word.len() - 1));
    if (word[0] == "S") begin
      return line_in_set(3'(bank), 8'(set_index + 1 + n), 27'(n * 27'h1234 + 27'h2000), hash);
    end
    return line_in_set(3'(bank), 8'(set_index), 27'(n * 27'h123 + 27'h40), hash);
  endfunction

  function void fail(string text);
    report_error($sformatf("%s: %s", origins[index - 1], text));
  endfunction

  // Give the cycle named by "at OFFSET" after a word, or 0
  function longint arrival(ref string words[$], input int from);
    for (int i = from; i + 1 < words.size(); i++) begin
      if (words[i] == "at") begin
        return mark + evaluate(words[i + 1]);
      end
    end
    return 0;
  endfunction

  function bit has_word(ref string words[$], input string word);
    foreach (words[i]) begin
      if (words[i] == word) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Run commands until one has to wait
  function void step();
    string words[$];
    if (done) begin
      return;
    end
    if (cycle < wait_until) begin
      return;
    end
    if (waiting_for != "") begin
      if (!condition_met()) begin
        if (cycle > condition_deadline) begin
          fail($sformatf("no progress: still waiting for %s after 2,000 cycles, busy:%s", waiting_text,
                         env.busy_parts()));
          done = 1;
        end
        return;
      end
      waiting_for = "";
    end
    if (waiting_quiet) begin
      if (!env.settled()) begin
        if (cycle > quiet_deadline) begin
          fail("the bridge did not settle within 3,000 cycles");
          done = 1;
        end
        return;
      end
      waiting_quiet = 0;
      if (drain_after) begin
        env.mode = bench_env::MODE_IDLE;
        drain_after = 0;
      end
    end
    while (index < commands.size()) begin
      split(commands[index], words);
      index++;
      if (!execute(words)) begin
        return;
      end
    end
    done = 1;
  endfunction

  function bit condition_met();
    if (waiting_for == "srsp") begin
      return !env.home_of_line(waiting_line).snooping(waiting_line);
    end
    return env.cores[waiting_core].tags[waiting_tag].kind == 0;
  endfunction

  function int lane_named(string word);
    for (int lane = 0; lane < LANES; lane++) begin
      if (word == lane_name(lane)) begin
        return lane;
      end
    end
    fail($sformatf("unknown lane %s", word));
    return LANE_REQ;
  endfunction

  function int direction_named(string word);
    for (int d = 0; d < DIRECTIONS; d++) begin
      if (word == direction_name(d)) begin
        return d;
      end
    end
    fail($sformatf("unknown direction %s", word));
    return DIR_EB;
  endfunction

  // Carry out one command; give 0 when the scenario must wait
  function bit execute(ref string words[$]);
    string op;
    op = words[0];
    if (op == "set") begin
      bank = evaluate(words[1]);
      set_index = evaluate(words[2]);
      return 1;
    end
    if (op == "print") begin
      string text;
      text = "";
      for (int i = 1; i < words.size(); i++) begin
        text = {text, (i > 1) ? " " : "", words[i]};
      end
      $display("cycle %0d: %s", cycle, text);
      return 1;
    end
    if (op == "mark") begin
      mark = cycle + evaluate(words[1]);
      mark_backinv = env.model.backinv_messages;
      mark_hits = env.model.snoop_hits;
      mark_misses = env.model.snoop_misses;
      mark_circulations = env.circulations;
      return 1;
    end
    if (op == "wait") begin
      if (words[1] == "until") begin
        wait_until = mark + evaluate(words[2]);
      end else if (words[1] == "srsp") begin
        waiting_for = "srsp";
        waiting_line = line_named(words[2]);
        waiting_text = $sformatf("the SRSP of line %h at its home", waiting_line);
        condition_deadline = cycle + 2000;
      end else if (words[1] == "closed") begin
        waiting_for = "closed";
        waiting_core = evaluate(words[2]);
        waiting_tag = evaluate(words[3]);
        waiting_text = $sformatf("core %0d to close tag %0d", waiting_core, waiting_tag);
        condition_deadline = cycle + 2000;
      end else begin
        wait_until = cycle + evaluate(words[1]);
      end
      return 0;
    end
    if (op == "settle" || op == "drain") begin
      waiting_quiet = 1;
      env.quiet_cycles = 0;
      quiet_deadline = cycle + 3000;
      if (op == "drain") begin
        env.mode = bench_env::MODE_DRAIN;
        drain_after = 1;
      end
      return 0;
    end
    if (op == "read") begin
      int core;
      int tag;
      line_t line;
      core = evaluate(words[1]);
      tag = evaluate(words[2]);
      line = line_named(words[3]);
      if (tag < 0 || tag >= TAGS_PER_CORE) begin
        fail($sformatf("tag %0d is beyond the core's tags (0 to %0d)", tag, TAGS_PER_CORE - 1));
        return 1;
      end
      if (env.cores[core].tags[tag].kind != 0) begin
        fail("tag is still open");
        return 1;
      end
      if (has_word(words, "hold")) begin
        env.home_of_line(line).hold_lines[line] = 1;
      end
      env.cores[core].read(tag, line);
      return 1;
    end
    if (op == "delay") begin
      env.cores[evaluate(words[1])].answer_delay = evaluate(words[2]);
      return 1;
    end
    if (op == "respond") begin
      env.cores[evaluate(words[1])].writeback_first = words[2] == "writeback";
      return 1;
    end
    if (op == "gap") begin
      env.cores[evaluate(words[1])].flit_gap = evaluate(words[2]);
      return 1;
    end
    if (op == "block") begin
      env.rings[direction_named(words[1])].block_lane[lane_named(words[2])] = 1'(evaluate(words[3]));
      return 1;
    end
    if (op == "refuse") begin
      if (words[1] == "home") begin
        bit [4:0] stop;
        ring_segment ring;
        stop = home_of(line_named(words[2]));
        ring = env.rings[goes_east(env.me, stop) ? DIR_EB : DIR_WB];
        ring.refuse(ring.position_of(stop), lane_named(words[3]), evaluate(words[4]));
      end else begin
        core_agent agent;
        ring_segment ring;
        agent = env.cores[evaluate(words[2])];
        ring = env.rings[cluster_direction_to_core(agent.id)];
        ring.refuse(ring.position_of(agent.id), lane_named(words[3]), evaluate(words[4]));
      end
      return 1;
    end
    if (op == "write") begin
      env.cores[evaluate(words[1])].write(line_named(words[2]));
      return 1;
    end
    if (op == "evict") begin
      int core;
      int tag;
      line_t line;
      longint at;
      core_agent agent;
      core = evaluate(words[1]);
      tag = evaluate(words[2]);
      line = line_named(words[3]);
      at = arrival(words, 4);
      agent = env.cores[core];
      if (tag < 0 || tag >= TAGS_PER_CORE) begin
        fail($sformatf("tag %0d is beyond the core's tags (0 to %0d)", tag, TAGS_PER_CORE - 1));
        return 1;
      end
      if (agent.tags[tag].kind != 0) begin
        fail("tag is still open");
        return 1;
      end
      if (at != 0 && at - agent.ring.cycles_to_bridge(agent.position) <= cycle) begin
        fail("evict comes too late for its arrival cycle");
      end
      agent.evict(tag, line, at == 0 ? 0 : at - agent.ring.cycles_to_bridge(agent.position));
      return 1;
    end
    if (op == "answer") begin
      line_t line;
      bit [1:0] halves;
      longint at;
      home_agent home;
      line = line_named(words[1]);
      halves = (words[2] == "half0") ? 2'b01 : (words[2] == "half1") ? 2'b10 : 2'b11;
      home = env.home_of_line(line);
      at = arrival(words, 3);
      if (at == 0) begin
        at = cycle + 2 + home.ring.cycles_to_bridge(home.position);
      end
      if (home.inject_cycle_for(at) <= cycle) begin
        fail("answer comes too late for its arrival cycle");
      end
      if (!home.release_answer(line, halves, at)) begin
        fail("the home holds no answer for that line");
      end
      return 1;
    end
    if (op == "snoop") begin
      line_t line;
      longint at;
      home_agent home;
      line = line_named(words[1]);
      home = env.home_of_line(line);
      at = arrival(words, 2);
      if (at != 0 && home.inject_cycle_for(at) <= cycle) begin
        fail("snoop comes too late for its arrival cycle");
      end
      if (!home.snoop(line, at, has_word(words, "exact"))) begin
        fail("the home has no snoop number free");
      end
      return 1;
    end
    if (op == "expect") begin
      if (words[1] == "holds") begin
        int core;
        line_t line;
        bit want;
        core = evaluate(words[2]);
        line = line_named(words[3]);
        want = 1'(evaluate(words[4]));
        if (env.cores[core].holds(line) != want) begin
          fail($sformatf("core %0d %s line %h", core, want ? "does not hold" : "still holds", line));
        end
      end else if (words[1] == "home") begin
        line_t line;
        int unsigned version;
        line = line_named(words[2]);
        version = env.home_of_line(line).memory_version(line);
        if (version != env.model.newest_version(line)) begin
          fail($sformatf("home %0d has version %0d of line %h, the newest written is %0d", home_of(line), version,
                         line, env.model.newest_version(line)));
        end
      end else if (words[1] == "version") begin
        int core;
        line_t line;
        core = evaluate(words[2]);
        line = line_named(words[3]);
        if (!env.cores[core].holds(line)) begin
          fail($sformatf("core %0d does not hold line %h", core, line));
        end else if (env.cores[core].cache[line].version != env.model.newest_version(line)) begin
          fail($sformatf("core %0d holds version %0d of line %h, the newest written is %0d", core,
                         env.cores[core].cache[line].version, line, env.model.newest_version(line)));
        end
      end else if (words[1] == "refused") begin
        line_t line;
        line = line_named(words[2]);
        if (!env.model.refused_lines.exists(line)) begin
          fail($sformatf("no FILL flit of line %h circulated", line));
        end
      end else if (words[1] == "backinv") begin
        longint seen;
        seen = env.model.backinv_messages - mark_backinv;
        if (seen != evaluate(words[2])) begin
          fail($sformatf("%0d BINV messages since the mark, expected %0d", seen, evaluate(words[2])));
        end
      end else begin
        fail("unknown expectation");
      end
      return 1;
    end
    if (op == "report") begin
      $display("cycle %0d: %s: %s: %0d BINV, %0d snoop hits, %0d snoop misses, %0d circulations since the mark",
               cycle, name, origins[index - 1], env.model.backinv_messages - mark_backinv,
               env.model.snoop_hits - mark_hits, env.model.snoop_misses - mark_misses,
               env.circulations - mark_circulations);
      return 1;
    end
    fail($sformatf("unknown command %s", op));
    return 1;
  endfunction

endclass
