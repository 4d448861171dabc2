// Bluebell-RB testbench

module bluebell_tb;

  import bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [4:0] STOP_ID = 5'd6;
  localparam real HCLK_PERIOD = 5.0;
  localparam real SCAN_PERIOD = 10.0;

  // clocks and resets
  logic clk;
  logic hclk;
  logic scan_clk;
  logic rst_n;
  logic hresetn;
  real clk_period;

  // ring ports, by direction
  logic [71:0] in_req [DIRECTIONS];
  logic in_req_v [DIRECTIONS];
  logic [71:0] in_snp [DIRECTIONS];
  logic in_snp_v [DIRECTIONS];
  logic [23:0] in_ack [DIRECTIONS];
  logic in_ack_v [DIRECTIONS];
  logic [279:0] in_dat [DIRECTIONS];
  logic in_dat_v [DIRECTIONS];
  logic [71:0] out_req [DIRECTIONS];
  logic out_req_v [DIRECTIONS];
  logic [71:0] out_snp [DIRECTIONS];
  logic out_snp_v [DIRECTIONS];
  logic [23:0] out_ack [DIRECTIONS];
  logic out_ack_v [DIRECTIONS];
  logic [279:0] out_dat [DIRECTIONS];
  logic out_dat_v [DIRECTIONS];

  // AHB-Lite
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  // HREADY of the bus: the bridge's own HREADYOUT, held low while another slave (test=ahb_select only)
  // stretches its data phase
  logic ahb_hready;
  bit ahb_other_wait;
  logic [15:0] scan_out;

  bench_env env;
  scenario_runner scenario;
  line_t filled_lines[$];
  string test_name;

  // design
  bluebell_rb dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_clk(scan_clk),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .strap_stop_id(STOP_ID),
    .gr_eb_in_req(in_req[DIR_EB]),
    .gr_eb_in_req_v(in_req_v[DIR_EB]),
    .gr_eb_in_snp(in_snp[DIR_EB]),
    .gr_eb_in_snp_v(in_snp_v[DIR_EB]),
    .gr_eb_in_ack(in_ack[DIR_EB]),
    .gr_eb_in_ack_v(in_ack_v[DIR_EB]),
    .gr_eb_in_dat(in_dat[DIR_EB]),
    .gr_eb_in_dat_v(in_dat_v[DIR_EB]),
    .gr_eb_out_req(out_req[DIR_EB]),
    .gr_eb_out_req_v(out_req_v[DIR_EB]),
    .gr_eb_out_snp(out_snp[DIR_EB]),
    .gr_eb_out_snp_v(out_snp_v[DIR_EB]),
    .gr_eb_out_ack(out_ack[DIR_EB]),
    .gr_eb_out_ack_v(out_ack_v[DIR_EB]),
    .gr_eb_out_dat(out_dat[DIR_EB]),
    .gr_eb_out_dat_v(out_dat_v[DIR_EB]),
    .gr_wb_in_req(in_req[DIR_WB]),
    .gr_wb_in_req_v(in_req_v[DIR_WB]),
    .gr_wb_in_snp(in_snp[DIR_WB]),
    .gr_wb_in_snp_v(in_snp_v[DIR_WB]),
    .gr_wb_in_ack(in_ack[DIR_WB]),
    .gr_wb_in_ack_v(in_ack_v[DIR_WB]),
    .gr_wb_in_dat(in_dat[DIR_WB]),
    .gr_wb_in_dat_v(in_dat_v[DIR_WB]),
    .gr_wb_out_req(out_req[DIR_WB]),
    .gr_wb_out_req_v(out_req_v[DIR_WB]),
    .gr_wb_out_snp(out_snp[DIR_WB]),
    .gr_wb_out_snp_v(out_snp_v[DIR_WB]),
    .gr_wb_out_ack(out_ack[DIR_WB]),
    .gr_wb_out_ack_v(out_ack_v[DIR_WB]),
    .gr_wb_out_dat(out_dat[DIR_WB]),
    .gr_wb_out_dat_v(out_dat_v[DIR_WB]),
    .cr_cw_in_req(in_req[DIR_CW]),
    .cr_cw_in_req_v(in_req_v[DIR_CW]),
    .cr_cw_in_snp(in_snp[DIR_CW]),
    .cr_cw_in_snp_v(in_snp_v[DIR_CW]),
    .cr_cw_in_ack(in_ack[DIR_CW]),
    .cr_cw_in_ack_v(in_ack_v[DIR_CW]),
    .cr_cw_in_dat(in_dat[DIR_CW]),
    .cr_cw_in_dat_v(in_dat_v[DIR_CW]),
    .cr_cw_out_req(out_req[DIR_CW]),
    .cr_cw_out_req_v(out_req_v[DIR_CW]),
    .cr_cw_out_snp(out_snp[DIR_CW]),
    .cr_cw_out_snp_v(out_snp_v[DIR_CW]),
    .cr_cw_out_ack(out_ack[DIR_CW]),
    .cr_cw_out_ack_v(out_ack_v[DIR_CW]),
    .cr_cw_out_dat(out_dat[DIR_CW]),
    .cr_cw_out_dat_v(out_dat_v[DIR_CW]),
    .cr_ccw_in_req(in_req[DIR_CCW]),
    .cr_ccw_in_req_v(in_req_v[DIR_CCW]),
    .cr_ccw_in_snp(in_snp[DIR_CCW]),
    .cr_ccw_in_snp_v(in_snp_v[DIR_CCW]),
    .cr_ccw_in_ack(in_ack[DIR_CCW]),
    .cr_ccw_in_ack_v(in_ack_v[DIR_CCW]),
    .cr_ccw_in_dat(in_dat[DIR_CCW]),
    .cr_ccw_in_dat_v(in_dat_v[DIR_CCW]),
    .cr_ccw_out_req(out_req[DIR_CCW]),
    .cr_ccw_out_req_v(out_req_v[DIR_CCW]),
    .cr_ccw_out_snp(out_snp[DIR_CCW]),
    .cr_ccw_out_snp_v(out_snp_v[DIR_CCW]),
    .cr_ccw_out_ack(out_ack[DIR_CCW]),
    .cr_ccw_out_ack_v(out_ack_v[DIR_CCW]),
    .cr_ccw_out_dat(out_dat[DIR_CCW]),
    .cr_ccw_out_dat_v(out_dat_v[DIR_CCW]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0011),
    .ahb_hmastlock(1'b0),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  // clocks
  initial begin
    clk_period = 1.111;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.37;
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // ring side, one step per ring clock
  always @(posedge clk) begin
    if (env != null) begin
      for (int d = 0; d < DIRECTIONS; d++) begin
        env.out_ports[d][LANE_REQ].v = out_req_v[d] === 1'b1;
        env.out_ports[d][LANE_REQ].p = {208'h0, out_req[d]};
        env.out_ports[d][LANE_SNP].v = out_snp_v[d] === 1'b1;
        env.out_ports[d][LANE_SNP].p = {208'h0, out_snp[d]};
        env.out_ports[d][LANE_ACK].v = out_ack_v[d] === 1'b1;
        env.out_ports[d][LANE_ACK].p = {256'h0, out_ack[d]};
        env.out_ports[d][LANE_DAT].v = out_dat_v[d] === 1'b1;
        env.out_ports[d][LANE_DAT].p = out_dat[d];
      end
      env.step(rst_n === 1'b1);
      for (int d = 0; d < DIRECTIONS; d++) begin
        in_req_v[d] <= env.in_ports[d][LANE_REQ].v;
        in_req[d] <= env.in_ports[d][LANE_REQ].p[71:0];
        in_snp_v[d] <= env.in_ports[d][LANE_SNP].v;
        in_snp[d] <= env.in_ports[d][LANE_SNP].p[71:0];
        in_ack_v[d] <= env.in_ports[d][LANE_ACK].v;
        in_ack[d] <= env.in_ports[d][LANE_ACK].p[23:0];
        in_dat_v[d] <= env.in_ports[d][LANE_DAT].v;
        in_dat[d] <= env.in_ports[d][LANE_DAT].p;
      end
    end
  end

  always @(negedge rst_n) begin
    if (env != null) begin
      env.reset_fell_at = cycle;
    end
  end

  // AHB-Lite master ---------------------------------------------------------

  assign ahb_hready = ahb_hreadyout && !ahb_other_wait;

  localparam int AHB_IDLE = 0;
  localparam int AHB_ADDRESS = 1;
  localparam int AHB_DATA = 2;

  int ahb_state;
  bit ahb_go;
  bit ahb_done;
  bit ahb_request_write;
  bit [7:0] ahb_request_offset;
  bit [31:0] ahb_request_data;
  bit [31:0] ahb_result_data;
  bit ahb_result_error;
  bit ahb_result_cut;
  bit ahb_error_first;
  int ahb_waits;

  // Direct drive of the bus while the master is idle (test=ahb_select): from the rising hclk edge after
  // ahb_drive is set, the bus shows these values and the other slave's wait
  bit ahb_drive;
  bit ahb_drive_hsel;
  bit [1:0] ahb_drive_htrans;
  bit ahb_drive_hwrite;
  bit [7:0] ahb_drive_offset;
  bit [31:0] ahb_drive_hwdata;
  bit ahb_drive_wait;

  // Run one transfer at a time; a reset of the master cuts the transfer off
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 1'b0;
      ahb_haddr <= '0;
      ahb_hsize <= 3'b010;
      ahb_hwdata <= '0;
      ahb_other_wait <= 1'b0;
      if (ahb_state != AHB_IDLE) begin
        ahb_result_cut = 1'b1;
        ahb_done = 1'b1;
      end
      ahb_state = AHB_IDLE;
    end else begin
      case (ahb_state)
        AHB_IDLE: begin
          if (ahb_go && !ahb_done) begin
            ahb_hsel <= 1'b1;
            ahb_htrans <= 2'b10;
            ahb_hwrite <= ahb_request_write;
            ahb_haddr <= {24'h0, ahb_request_offset};
            ahb_hsize <= 3'b010;
            ahb_result_cut = 1'b0;
            ahb_waits = 0;
            ahb_state = AHB_ADDRESS;
          end else if (ahb_drive) begin
            ahb_hsel <= ahb_drive_hsel;
            ahb_htrans <= ahb_drive_htrans;
            ahb_hwrite <= ahb_drive_hwrite;
            ahb_haddr <= {24'h0, ahb_drive_offset};
            ahb_hsize <= 3'b010;
            ahb_hwdata <= ahb_drive_hwdata;
            ahb_other_wait <= ahb_drive_wait;
          end
        end
        AHB_ADDRESS: begin
          if (ahb_hreadyout === 1'b1) begin
            ahb_hsel <= 1'b0;
            ahb_htrans <= 2'b00;
            ahb_hwdata <= ahb_request_data;
            ahb_error_first = 1'b0;
            ahb_state = AHB_DATA;
          end
        end
        default: begin
          if (ahb_hreadyout === 1'b1) begin
            ahb_result_data = ahb_hrdata;
            ahb_result_error = ahb_hresp === 1'b1;
            if (ahb_result_error && !ahb_error_first) begin
              report_error($sformatf("AHB ERROR response to offset %h lacks its first cycle with hreadyout low",
                                     ahb_request_offset));
            end
            ahb_done = 1'b1;
            ahb_state = AHB_IDLE;
          end else begin
            ahb_error_first = ahb_hresp === 1'b1;
            ahb_waits++;
            if (ahb_waits > 400) begin
              report_error($sformatf("AHB transfer to offset %h never completed", ahb_request_offset));
              ahb_done = 1'b1;
              ahb_result_cut = 1'b1;
              ahb_state = AHB_IDLE;
            end
          end
        end
      endcase
    end
  end

  task automatic ahb_access(input bit write, input bit [7:0] offset, input bit [31:0] value, output bit [31:0] data,
                            output bit error, output bit cut);
    ahb_request_write = write;
    ahb_request_offset = offset;
    ahb_request_data = value;
    ahb_done = 1'b0;
    ahb_go = 1'b1;
    while (!ahb_done) begin
      @(negedge hclk);
    end
    ahb_go = 1'b0;
    data = ahb_result_data;
    error = ahb_result_error;
    cut = ahb_result_cut;
  endtask

  task automatic read_reg(input bit [7:0] offset, output bit [31:0] data);
    bit error;
    bit cut;
    ahb_access(1'b0, offset, 32'h0, data, error, cut);
    if (error || cut) begin
      report_error($sformatf("AHB read of offset %h got %s", offset, cut ? "cut off" : "ERROR"));
    end
  endtask

  task automatic write_reg(input bit [7:0] offset, input bit [31:0] value);
    bit [31:0] data;
    bit error;
    bit cut;
    ahb_access(1'b1, offset, value, data, error, cut);
    if (error || cut) begin
      report_error($sformatf("AHB write of %h to offset %h got %s", value, offset, cut ? "cut off" : "ERROR"));
    end
  endtask

  task automatic expect_error(input bit write, input bit [7:0] offset, input bit [31:0] value);
    bit [31:0] data;
    bit error;
    bit cut;
    ahb_access(write, offset, value, data, error, cut);
    if (!error) begin
      report_error($sformatf("AHB %s of offset %h got OKAY, expected ERROR", write ? "write" : "read", offset));
    end
  endtask

  task automatic expect_reg(input bit [7:0] offset, input bit [31:0] mask, input bit [31:0] want, input string what);
    bit [31:0] data;
    read_reg(offset, data);
    if ((data & mask) != (want & mask)) begin
      report_error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, offset, data, want, mask));
    end
  endtask

  // common steps ------------------------------------------------------------

  task automatic wait_cycles(input int n);
    repeat (n) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_settled(input int limit, input string what);
    int waited;
    waited = 0;
    env.quiet_cycles = 0;
    while (!env.settled()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: bench traffic did not finish within %0d cycles, busy:%s", what, limit,
                               env.busy_parts()));
        finish();
      end
    end
  endtask

  // Send clean evicts from every core, so that one reaches the bridge in every cycle until it takes them.
  // Twelve fill the clockwise ring, which holds eleven. With five tags a direction keeps one empty slot,
  // so cores 0 and 1 start five cycles later to put the counterclockwise gap at another cycle.
  task automatic start_probe();
    int count;
    count = (TAGS_PER_CORE < 6) ? TAGS_PER_CORE : 6;
    for (int t = 0; t < count; t++) begin
      env.cores[2].evict(t, env.cores[2].random_line());
      env.cores[3].evict(t, env.cores[3].random_line());
      env.cores[0].evict(t, env.cores[0].random_line(), cycle + 5);
      env.cores[1].evict(t, env.cores[1].random_line(), cycle + 5);
    end
  endtask

  // Release rst_n mid-cycle and wait until the bench's stops have left reset with the bridge
  task automatic release_ring_reset();
    @(negedge clk);
    rst_n = 1'b1;
    while (env.released != 2'b11) begin
      @(negedge clk);
    end
  endtask

  // Reset both domains, then wait for the filter clear with a probe stream
  task automatic bring_up();
    bit [31:0] data;
    bit error;
    bit cut;
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_cycles(12);
    @(negedge hclk);
    hresetn = 1'b1;
    release_ring_reset();
    $display("cycle %0d: resets released", cycle);
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after reset");
    ahb_access(1'b0, REG_STATUS, 32'h0, data, error, cut);
    if (!error) begin
      report_error($sformatf("STATUS read %0d cycles after the reset ended got OKAY, expected ERROR during the clear",
                             cycle - env.rise_cycle));
    end
    while (cycle < env.rise_cycle + 8) begin
      @(negedge clk);
    end
    start_probe();
    while (!env.ready_seen) begin
      @(negedge clk);
      if (cycle > env.rise_cycle + 600) begin
        report_error("bridge took no message within 600 cycles of leaving reset");
        finish();
      end
    end
    wait_settled(500, "bring-up");
    wait_ring_registers();
    expect_reg(REG_STATUS, 32'h3F03_7FFF, 32'h0003_0000, "STATUS after reset");
    expect_reg(REG_CONTROL, 32'h0000_0003, 32'h1, "CONTROL after reset");
    expect_reg(REG_HASH, 32'hFFFF_FFFF, 32'h0, "HASH after reset");
    expect_reg(REG_ERROR_LOG, 32'hFFFF_FFFF, 32'h0, "ERROR_LOG after reset");
    $display("cycle %0d: bridge ready, filter cleared %0d cycles after the ring domain left reset", cycle,
             env.ready_delay);
  endtask

  // Poll STATUS until the ring-domain registers answer
  task automatic wait_ring_registers();
    bit [31:0] data;
    bit error;
    bit cut;
    for (int i = 0; i < 40; i++) begin
      ahb_access(1'b0, REG_STATUS, 32'h0, data, error, cut);
      if (!error && !cut) begin
        if (!data[17]) begin
          report_error("STATUS answered OKAY with the filter-cleared bit low");
        end
        return;
      end
    end
    report_error("ring-domain registers still answer ERROR long after the filter clear");
  endtask

  task automatic set_hash(input bit [26:0] value);
    write_reg(REG_HASH, {5'h0, value});
    env.model.set_hash(value);
    expect_reg(REG_HASH, 32'hFFFF_FFFF, {5'h0, value}, "HASH after write");
  endtask

  // Compare the event counters with the bench's own counts on a quiet bridge
  task automatic check_counters(input string what);
    bit [31:0] value;
    for (int i = 0; i < 8; i++) begin
      read_reg(REG_COUNTER0 + 8'(4 * i), value);
      if (i == CNT_REPLAY) begin
        $display("cycle %0d: COUNTER3 (replayed lookups) = %0d", cycle, value);
        continue;
      end
      if (longint'(value) != env.model.counted[i]) begin
        report_error($sformatf("%s: COUNTER%0d reads %0d, the bench counted %0d", what, i, value,
                               env.model.counted[i]));
      end
    end
  endtask

  // Check STATUS, counters and the error log on a quiet bridge, optionally after snooping every held line
  task automatic final_checks(input bit sweep, input bit errors_allowed);
    bit [31:0] status;
    bit [31:0] log;
    int remaining;
    env.mode = bench_env::MODE_IDLE;
    wait_settled(4000, "final drain");
    read_reg(REG_STATUS, status);
    if (status[14:0] != 15'(env.model.lines_held()) || !status[16] || !status[17] || status[29:24] != 0) begin
      report_error($sformatf("quiet STATUS %h: %0d valid entries (cores hold %0d lines), tracker empty %0d, open %0d",
                             status, status[14:0], env.model.lines_held(), status[16], status[29:24]));
    end
    if (sweep) begin
      $display("cycle %0d: snooping %0d held lines and some that no core holds", cycle, env.model.lines_held());
      env.swept.delete();
      env.sweep_misses(6);
      remaining = env.sweep_step();
      while (remaining != 0) begin
        wait_cycles(20);
        remaining = env.sweep_step();
      end
      wait_settled(4000, "snoop sweep");
      expect_reg(REG_STATUS, 32'h3F01_7FFF, 32'h0001_0000, "STATUS after the sweep");
    end
    check_counters("quiet bridge");
    read_reg(REG_ERROR_LOG, log);
    if (log[31] && !errors_allowed) begin
      bit [31:0] info;
      read_reg(REG_ERROR_INFO, info);
      report_error($sformatf("bridge logged error code %0d (count %0d), info %h", log[3:0], log[15:8], info));
    end
    env.clear_fillers();
    wait_cycles(80);
    if (env.fillers_in_flight() != 0) begin
      report_error($sformatf("%0d filler messages never reached their stops", env.fillers_in_flight()));
    end
    env.model.settle_backinv();
    env.check_memory();
  endtask

  task automatic finish();
    $display("cycle %0d: %0d injections, %0d circulations (%0d WBDAT, %0d FILL, %0d SNP), %0d fillers delivered",
             cycle, env.monitors[0].injections + env.monitors[1].injections + env.monitors[2].injections +
             env.monitors[3].injections, env.circulations, env.wbdat_circulations, env.fill_circulations,
             env.snoop_circulations, env.rings[0].fillers_delivered + env.rings[1].fillers_delivered +
             env.rings[2].fillers_delivered + env.rings[3].fillers_delivered);
    $display("cycle %0d: %0d writebacks sent a flit before their WB request, %0d were acknowledged to the core first",
             cycle, env.model.flits_before_request, env.model.acks_before_request);
    $display("cycle %0d: %0d times a home held two writebacks with one number, %0d unexpected messages taken", cycle,
             env.reused_numbers(), env.unexpected_taken);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endtask

  // Read random lines into every core, in rounds of at most one read per tag, and wait for them.
  // With a bank given, every line falls in that bank, so that its lookups follow each other there.
  task automatic fill_caches(input int lines_per_core, input int bank = -1);
    int done;
    done = 0;
    filled_lines.delete();
    while (done < lines_per_core) begin
      int round;
      round = lines_per_core - done;
      if (round > TAGS_PER_CORE) begin
        round = TAGS_PER_CORE;
      end
      for (int c = 0; c < CORES; c++) begin
        for (int t = 0; t < round; t++) begin
          line_t line;
          line = env.cores[c].random_line();
          if (bank >= 0) begin
            line = line_in_set(3'(bank), line[7:0], line[37:11], env.model.hash);
          end
          filled_lines.push_back(line);
          env.cores[c].read(t, line);
        end
      end
      wait_settled(2000, "cache fill");
      done += round;
    end
  endtask

  // Snoop each line once, as fast as the homes have numbers free, and wait for the answers
  task automatic snoop_every(input line_t lines[$], input string what);
    int next;
    next = 0;
    while (next < lines.size()) begin
      if (env.home_of_line(lines[next]).snoop(lines[next], 0, 1'b1)) begin
        next++;
      end else begin
        wait_cycles(10);
      end
    end
    wait_settled(2000, what);
  endtask

  // Give a random line whose home lies in a direction
  function automatic line_t line_toward(bit east);
    line_t line;
    line = env.cores[0].random_line();
    while (goes_east(STOP_ID, home_of(line)) != east) begin
      line = env.cores[0].random_line();
    end
    return line;
  endfunction

  // Give a random line whose home's FILL flits arrive on the eastbound or the westbound input
  function automatic line_t line_arriving(bit east);
    line_t line;
    line = env.cores[0].random_line();
    while (goes_east(home_of(line), STOP_ID) != east) begin
      line = env.cores[0].random_line();
    end
    return line;
  endfunction

  // Give the mean number of cycles that the cores' tags stay open for one kind of request, in the window
  function automatic longint open_mean(int kind);
    longint sum;
    longint count;
    sum = 0;
    count = 0;
    for (int c = 0; c < CORES; c++) begin
      sum += env.cores[c].open_sum[kind];
      count += env.cores[c].open_count[kind];
    end
    return sum / (count == 0 ? 1 : count);
  endfunction

  // Print what the line slots and back-invalidation records did in the measurement window, with a prefix for
  // the figures
  task automatic report_mechanisms(input string prefix, input longint replays, input longint span);
    reference_model m;
    longint samples;
    m = env.model;
    samples = (m.window_samples == 0) ? 1 : m.window_samples;
    $display("reads holding a line slot credit (RD on gr_*_out, second flit not yet on cr_*_out): mean %0.1f, max %0d of %0d",
             real'(m.window_slot_sum) / samples, m.window_slot_max, LINE_SLOTS);
    $display("FILL flits refused for a full ejection queue: %0d first flits, %0d second flits",
             m.window_first_refusals, m.window_second_refusals);
    $display("back-invalidation records busy (first BINV out to last SACK in): mean %0.1f, max %0d of %0d, all busy in %0d cycles",
             real'(m.window_record_sum) / samples, m.window_record_max, RECORDS, m.window_records_full);
    $display("replayed lookups (COUNTER3): %0d, %0d per 1,000 cycles", replays, replays * 1000 / span);
    $display("FIGURE %sfirst_flits_refused %0d", prefix, m.window_first_refusals);
    $display("FIGURE %sline_slots_busy_max %0d", prefix, m.window_slot_max);
    $display("FIGURE %srecords_busy_max %0d", prefix, m.window_record_max);
    $display("FIGURE %srecords_all_busy_cycles %0d", prefix, m.window_records_full);
    $display("FIGURE %sreplays_per_kcycle %0d", prefix, replays * 1000 / span);
  endtask

  // tests -------------------------------------------------------------------

  // Saturate the bridge with reads and writebacks of random lines and measure its throughput
  task automatic test_workload();
    bit [31:0] status;
    longint start;
    longint stop;
    longint span;
    longint status_sum;
    int status_samples;
    longint lookups;
    longint inbound;
    longint outbound;
    longint occupancy;
    longint open_tags;
    bit [31:0] replays_start;
    bit [31:0] replays_stop;
    bit window_open;
    int gap;
    bring_up();
    gap = 1;
    void'($value$plusargs("flit_gap=%d", gap));
    for (int c = 0; c < CORES; c++) begin
      env.cores[c].flit_gap = gap;
    end
    env.set_fillers(DIR_EB, LANE_SNP, 20);
    env.set_fillers(DIR_WB, LANE_SNP, 20);
    env.set_fillers(DIR_CW, LANE_REQ, 15);
    env.set_fillers(DIR_CCW, LANE_REQ, 15);
    start = cycle;
    env.model.window_start = start + 2000;
    env.mode = bench_env::MODE_WORKLOAD;
    status_sum = 0;
    status_samples = 0;
    window_open = 0;
    replays_start = 0;
    while (cycle < start + 6000) begin
      if (cycle >= start + 2000 && !window_open) begin
        read_reg(REG_COUNTER0 + 8'(4 * CNT_REPLAY), replays_start);
        window_open = 1;
      end
      read_reg(REG_STATUS, status);
      if (cycle >= start + 2000) begin
        status_sum += status[29:24];
        status_samples++;
      end
      if ((cycle - start) % 1000 < 160) begin
        $display("cycle %0d: %0d reads and %0d writebacks finished, %0d tracker entries open", cycle,
                 env.model.fills_done, env.model.counted[CNT_LOOKUP] - env.model.fills_done,
                 env.model.open_transactions);
      end
      wait_cycles(150);
    end
    read_reg(REG_COUNTER0 + 8'(4 * CNT_REPLAY), replays_stop);
    stop = cycle;
    span = stop - env.model.window_start;
    lookups = env.model.window_lookups;
    inbound = env.model.window_inbound;
    outbound = env.model.window_outbound;
    occupancy = env.model.occupancy_sum / (env.model.occupancy_cycles == 0 ? 1 : env.model.occupancy_cycles);
    env.model.window_start = -1;
    $display("measured over %0d cycles: %0d lookups, %0d inbound flits, %0d outbound flits", span, lookups, inbound,
             outbound);
    $display("FIGURE lookups_per_kcycle %0d", lookups * 1000 / span);
    $display("FIGURE inbound_flits_per_kcycle %0d", inbound * 1000 / span);
    $display("FIGURE outbound_flits_per_kcycle %0d", outbound * 1000 / span);
    $display("FIGURE tracker_occupancy_mean %0d", occupancy);
    open_tags = 0;
    for (int c = 0; c < CORES; c++) begin
      open_tags += env.tag_sum[c];
    end
    $display("FIGURE core_tags_open_mean %0.2f", real'(open_tags) / (CORES * env.tag_samples));
    $display("open tags of cores 0 to 3: %0.2f %0.2f %0.2f %0.2f of %0d, reads %0.2f per core of %0d tags",
             real'(env.tag_sum[0]) / env.tag_samples, real'(env.tag_sum[1]) / env.tag_samples,
             real'(env.tag_sum[2]) / env.tag_samples, real'(env.tag_sum[3]) / env.tag_samples, TAGS_PER_CORE,
             real'(env.read_sum) / (CORES * env.tag_samples), TAGS_PER_CORE);
    $display("%0d reads, %0d writebacks and %0d clean evicts finished in the window", env.model.hold_count[OP_RD],
             env.model.hold_count[OP_WB], env.model.hold_count[OP_CE]);
    $display("mean cycles that a core's tag stays open: read %0d, writeback %0d", open_mean(OP_RD),
             open_mean(OP_WB));
    $display("mean cycles from request on cr_*_in to response on cr_*_out: read %0d, writeback %0d, clean evict %0d",
             env.model.hold_sum[OP_RD] / (env.model.hold_count[OP_RD] + 1),
             env.model.hold_sum[OP_WB] / (env.model.hold_count[OP_WB] + 1),
             env.model.hold_sum[OP_CE] / (env.model.hold_count[OP_CE] + 1));
    $display("STATUS open tracker entries averaged %0.1f over %0d samples", real'(status_sum) / status_samples,
             status_samples);
    report_mechanisms("", longint'(replays_stop - replays_start), span);
    env.mode = bench_env::MODE_DRAIN;
    wait_settled(4000, "workload drain");
    final_checks(1'b0, 1'b0);
  endtask

  // Run the workload from full caches and a full filter. Each core first reads CACHE_LINES lines, two in every
  // set, so that the filter fills without a single eviction while the homes answer at once. Then the homes
  // answer in 36 cycles again, and every core reads random lines and evicts its oldest ones at its capacity.
  task automatic test_full_caches();
    bit [31:0] status;
    longint start;
    longint span;
    longint fills;
    bit [31:0] replays_start;
    bit [31:0] replays_stop;
    int sets;
    int answer_delay;
    string prefix;
    bring_up();
    sets = FILTER_ENTRIES / WAYS;
    for (int c = 0; c < CORES; c++) begin
      for (int k = 0; k < CACHE_LINES; k++) begin
        bit [10:0] slot;
        bit [26:0] tag;
        slot = 11'(k % sets);
        tag = {2'(c), 1'(k / sets), 24'($urandom)};
        env.cores[c].prefill.push_back(line_in_set(slot[10:8], slot[7:0], tag, env.model.hash));
      end
      env.cores[c].capacity = CACHE_LINES;
      env.cores[c].prefill_only = 1;
    end
    for (int s = 1; s < GLOBAL_STOPS; s += 2) begin
      env.homes[s].round_trip = 0;
    end
    env.set_fillers(DIR_EB, LANE_SNP, 20);
    env.set_fillers(DIR_WB, LANE_SNP, 20);
    env.set_fillers(DIR_CW, LANE_REQ, 15);
    env.set_fillers(DIR_CCW, LANE_REQ, 15);
    start = cycle;
    $display("cycle %0d: filling %0d lines into every core, two per set from each", cycle, CACHE_LINES);
    env.mode = bench_env::MODE_FULL;
    while (env.open_core_tags() != 0 || env.cores[0].prefill.size() + env.cores[1].prefill.size() +
           env.cores[2].prefill.size() + env.cores[3].prefill.size() != 0) begin
      wait_cycles(100);
      if ((cycle - start) % 4000 < 100) begin
        $display("cycle %0d: cores hold %0d lines, %0d fills and %0d back-invalidated lines so far", cycle,
                 env.model.lines_held(), env.model.fills_done, env.model.victims);
      end
      if (cycle - start > 60000) begin
        report_error("the caches did not fill within 60,000 cycles");
        finish();
      end
    end
    read_reg(REG_STATUS, status);
    $display("cycle %0d: caches full after %0d cycles with %0d lines, STATUS counts %0d valid entries, %0d evicted",
             cycle, cycle - start, env.model.lines_held(), status[14:0], env.model.victims);
    if (status[14:0] != 15'(FILTER_ENTRIES)) begin
      report_error($sformatf("STATUS counts %0d valid entries with the filter full, expected %0d", status[14:0],
                             FILTER_ENTRIES));
    end

    // random lines from here on, with the workload's home latency
    for (int s = 1; s < GLOBAL_STOPS; s += 2) begin
      env.homes[s].round_trip = 36;
    end
    for (int c = 0; c < CORES; c++) begin
      env.cores[c].prefill_only = 0;
    end

    // measure with cores that answer SINV and BINV at once, then with cores that answer 4 cycles late
    for (int pass = 0; pass < 2; pass++) begin
      answer_delay = 4 * pass;
      prefix = (pass == 0) ? "full_" : "full_late4_";
      $display("cycle %0d: cores answer SINV and BINV %0d cycles after they arrive", cycle, answer_delay);
      for (int c = 0; c < CORES; c++) begin
        env.cores[c].answer_delay = answer_delay;
      end
      env.model.clear_window();
      start = cycle + 1500;
      env.model.window_start = start;
      while (cycle < start) begin
        @(negedge clk);
      end
      read_reg(REG_COUNTER0 + 8'(4 * CNT_REPLAY), replays_start);
      while (cycle < start + 4000) begin
        wait_cycles(500);
        $display("cycle %0d: cores hold %0d lines, %0d tracker entries open, %0d back-invalidated lines so far", cycle,
                 env.model.lines_held(), env.model.open_transactions, env.model.victims);
      end
      read_reg(REG_COUNTER0 + 8'(4 * CNT_REPLAY), replays_stop);
      span = cycle - start;
      fills = env.model.hold_count[OP_RD];
      env.model.window_start = -1;
      $display("measured over %0d cycles from full caches: %0d lookups, %0d inbound flits, %0d outbound flits", span,
               env.model.window_lookups, env.model.window_inbound, env.model.window_outbound);
      $display("%0d fills, %0d of them evicting a line (%0d per 100), %0d writebacks, %0d BINV messages",
               fills, env.model.window_victims, env.model.window_victims * 100 / (fills == 0 ? 1 : fills),
               env.model.hold_count[OP_WB], env.model.window_backinv_messages);
      $display("FIGURE %slookups_per_kcycle %0d", prefix, env.model.window_lookups * 1000 / span);
      $display("FIGURE %sinbound_flits_per_kcycle %0d", prefix, env.model.window_inbound * 1000 / span);
      $display("FIGURE %soutbound_flits_per_kcycle %0d", prefix, env.model.window_outbound * 1000 / span);
      $display("FIGURE %sevictions_per_kcycle %0d", prefix, env.model.window_victims * 1000 / span);
      $display("mean cycles from request on cr_*_in to response on cr_*_out: read %0d, writeback %0d",
               env.model.hold_sum[OP_RD] / (env.model.hold_count[OP_RD] + 1),
               env.model.hold_sum[OP_WB] / (env.model.hold_count[OP_WB] + 1));
      $display("mean cycles from a BINV on cr_*_out to the end of its back-invalidation: %0d over %0d",
               env.model.backinv_time_sum / (env.model.backinv_time_count == 0 ? 1 : env.model.backinv_time_count),
               env.model.backinv_time_count);
      report_mechanisms(prefix, longint'(replays_stop - replays_start), span);
    end
    final_checks(1'b0, 1'b0);
  endtask

  // Time single reads from every core to the global ring on an idle bridge
  task automatic test_latency();
    bring_up();
    for (int c = 0; c < CORES; c++) begin
      for (int i = 0; i < 4; i++) begin
        env.cores[c].read(i, line_toward(i % 2 == 0));
        wait_settled(400, "latency read");
        $display("cycle %0d: core %0d read to the %s: %0d cycles from cr_*_in to gr_*_out", cycle, c,
                 i % 2 == 0 ? "east" : "west", env.model.latency_last);
        wait_cycles(10);
      end
    end
    $display("request latency over %0d reads: mean %0.2f, max %0d cycles", env.model.latency_count,
             real'(env.model.latency_sum) / env.model.latency_count, env.model.latency_max);
    $display("FIGURE request_latency_cycles %0d", env.model.latency_max);
    if (env.model.latency_max > 8) begin
      report_error($sformatf("request latency %0d cycles exceeds 8", env.model.latency_max));
    end
    final_checks(1'b1, 1'b0);
  endtask

  // Give each core a pool of lines spread over the homes and start random traffic on them
  task automatic start_pool_traffic(input int lines_per_core, input int snoop_per_mille);
    env.snoop_lines.delete();
    for (int c = 0; c < CORES; c++) begin
      env.cores[c].pool.delete();
      env.cores[c].write_percent = 50;
      for (int i = 0; i < lines_per_core; i++) begin
        line_t line;
        line = env.cores[0].random_line();
        env.cores[c].pool.push_back(line);
        env.snoop_lines.push_back(line);
      end
    end
    env.snoop_percent = snoop_per_mille;
    env.mode = bench_env::MODE_POOL;
  endtask

  // Reset the ring domain alone in mid-traffic, with a message and an access right after the clear
  task automatic test_ring_reset();
    longint first_delay;
    longint snoops_before;
    longint arrival;
    line_t line;
    bit [31:0] data;
    bit error;
    bit cut;
    bring_up();
    first_delay = env.ready_delay;
    set_hash(27'h2A5_1C3);
    for (int lane = 0; lane < LANES; lane++) begin
      env.set_fillers(DIR_EB, lane, 15);
      env.set_fillers(DIR_WB, lane, 15);
      env.set_fillers(DIR_CCW, lane, 10);
    end
    start_pool_traffic(16, 20);
    wait_cycles(1500);
    $display("cycle %0d: %0d tracker entries open, asserting rst_n during a COUNTER0 read", cycle,
             env.model.open_transactions);
    fork
      begin
        ahb_access(1'b0, REG_COUNTER0, 32'h0, data, error, cut);
        $display("cycle %0d: COUNTER0 read across the reset ended with %s", cycle,
                 cut ? "cut off" : error ? "ERROR" : "OKAY");
      end
      begin
        @(posedge hclk);
        @(posedge hclk);
        @(negedge clk);
        rst_n = 1'b0;
      end
    join
    env.mode = bench_env::MODE_IDLE;
    wait_cycles(4);
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID during the ring reset");
    expect_error(1'b0, REG_STATUS, 32'h0);
    expect_error(1'b1, REG_CONTROL, 32'h0);
    wait_cycles(16);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    env.rings[DIR_EB].block_lane[LANE_SNP] = 1;
    env.rings[DIR_CCW].block_lane[LANE_ACK] = 1;
    $display("cycle %0d: rst_n released; fillers reach the inputs from the first cycle after the reset ends", cycle);
    wait_cycles(4);
    env.rings[DIR_EB].block_lane[LANE_SNP] = 0;
    env.rings[DIR_CCW].block_lane[LANE_ACK] = 0;
    wait_cycles(7);
    start_probe();
    line = env.cores[0].random_line();
    arrival = env.rise_cycle + first_delay;
    snoops_before = env.snoop_circulations;
    void'(env.home_of_line(line).snoop(line, arrival, 1'b1));
    while (cycle < arrival) begin
      @(negedge clk);
    end
    ahb_access(1'b0, REG_STATUS, 32'h0, data, error, cut);
    $display("cycle %0d: STATUS read started in the first hclk cycle after the clear: %s, %h", cycle,
             error ? "ERROR" : "OKAY", data);
    if (!error && !data[17]) begin
      report_error("STATUS answered OKAY after the clear with the filter-cleared bit low");
    end
    if (error) begin
      repeat (4) begin
        @(negedge hclk);
      end
      expect_reg(REG_STATUS, 32'h0002_0000, 32'h0002_0000, "STATUS four hclk cycles later");
    end
    wait_settled(1000, "after ring reset");
    if (env.ready_delay != first_delay) begin
      report_error($sformatf("filter clear took %0d cycles after this reset, %0d after power-up", env.ready_delay,
                             first_delay));
    end
    if (env.snoop_circulations != snoops_before) begin
      report_error("SNP that arrived in the first cycle after the clear circulated");
    end
    expect_reg(REG_HASH, 32'hFFFF_FFFF, 32'h0, "HASH after the ring reset");
    expect_reg(REG_CONTROL, 32'h0000_0003, 32'h1, "CONTROL after the ring reset");
    check_counters("after the ring reset");
    ring_reset_during_accesses();
    start_pool_traffic(16, 20);
    wait_cycles(1500);
    final_checks(1'b1, 1'b0);
  endtask

  // Reset the AHB side alone in the middle of accesses while ring traffic runs
  task automatic test_ahb_reset();
    bit [31:0] data;
    bit [31:0] previous;
    bit error;
    bit cut;
    bit [7:0] offsets[4];
    bit writes[4];
    bring_up();
    set_hash(27'h135_79BD);
    for (int lane = 0; lane < LANES; lane++) begin
      env.set_fillers(DIR_EB, lane, 10);
      env.set_fillers(DIR_WB, lane, 10);
    end
    start_pool_traffic(16, 20);
    offsets = '{REG_COUNTER0, REG_CONTROL, REG_ERROR_CLEAR, REG_ID};
    writes = '{1'b0, 1'b1, 1'b1, 1'b0};
    for (int k = 0; k < 8; k++) begin
      wait_cycles(300);
      read_reg(REG_COUNTER0, previous);
      fork
        begin
          ahb_access(writes[k % 4], offsets[k % 4], 32'h1, data, error, cut);
        end
        begin
          repeat (1 + k / 4 + k % 3) begin
            @(posedge hclk);
          end
          #1.3;
          hresetn = 1'b0;
        end
      join
      $display("cycle %0d: hresetn asserted during a %s of offset %h, the access was %s", cycle,
               writes[k % 4] ? "write" : "read", offsets[k % 4], cut ? "cut off" : "complete");
      repeat (3) begin
        @(posedge hclk);
      end
      fork
        begin
          @(negedge hclk);
          hresetn = 1'b1;
        end
        begin
          ahb_access(1'b0, (k % 2 == 0) ? REG_HASH : REG_ID, 32'h0, data, error, cut);
        end
      join
      if (error || cut) begin
        report_error("access in the first hclk cycle after hresetn rose did not complete normally");
      end else if (k % 2 == 0 && data != 32'h0135_79BD) begin
        report_error($sformatf("HASH reads %h after hresetn, expected it kept", data));
      end else if (k % 2 == 1 && data != ID_VALUE) begin
        report_error($sformatf("ID reads %h in the first access after hresetn", data));
      end
      read_reg(REG_CONTROL, data);
      if (data[0] != 1'b1) begin
        write_reg(REG_CONTROL, 32'h1);
      end
      read_reg(REG_COUNTER0, data);
      if (data < previous) begin
        report_error($sformatf("COUNTER0 went from %0d to %0d across hresetn", previous, data));
      end
    end
    final_checks(1'b1, 1'b0);
  endtask

  // test=ahb_select: address phases that the slave must not sample ----------------------------------------

  string bus_phases[$];

  // At a falling hclk edge: check the data phase of the address phase set two calls before (the one the slave
  // sampled at the last rising edge, or ignored), which must end at once with OKAY unless it is a transfer
  // to this slave; then set what the bus shows from the next rising edge
  task automatic bus_set(input string phase, input bit hsel, input bit [1:0] htrans, input bit hwrite,
                         input bit [7:0] offset, input bit [31:0] hwdata, input bit other_wait);
    if (bus_phases.size() >= 2 && bus_phases[bus_phases.size() - 2] != "" &&
        (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      report_error($sformatf("ahb_select: HREADYOUT %b HRESP %b in the cycle after %s, expected 1 and OKAY",
                             ahb_hreadyout, ahb_hresp, bus_phases[bus_phases.size() - 2]));
    end
    bus_phases.push_back(phase);
    ahb_drive_hsel = hsel;
    ahb_drive_htrans = htrans;
    ahb_drive_hwrite = hwrite;
    ahb_drive_offset = offset;
    ahb_drive_hwdata = hwdata;
    ahb_drive_wait = other_wait;
    ahb_drive = 1'b1;
  endtask

  task automatic bus_step(input string phase, input bit hsel, input bit [1:0] htrans, input bit hwrite,
                          input bit [7:0] offset, input bit [31:0] hwdata, input bit other_wait);
    @(negedge hclk);
    bus_set(phase, hsel, htrans, hwrite, offset, hwdata, other_wait);
  endtask

  // An idle bus for three cycles, checking the last address phases, then the master takes the bus back
  task automatic bus_release(input bit [31:0] hwdata);
    for (int i = 0; i < 3; i++) begin
      bus_step("an idle bus", 1'b0, 2'b00, 1'b0, 8'h00, hwdata, 1'b0);
    end
    @(negedge hclk);
    ahb_drive = 1'b0;
    bus_phases.delete();
  endtask

  // Hold the current address phase until the bus HREADY is high at a falling edge; the slave samples it at the
  // next rising edge. With the bridge's data phase in progress, HREADYOUT may be low meanwhile.
  task automatic bus_hold_address(input string what);
    int waited;
    waited = 0;
    @(negedge hclk);
    while (ahb_hready !== 1'b1) begin
      waited++;
      if (waited > 40) begin
        report_error($sformatf("ahb_select: bus HREADY still low 40 cycles into %s", what));
        return;
      end
      @(negedge hclk);
    end
  endtask

  // Address phases with HTRANS IDLE or BUSY, with HSEL low, or with HREADY low, each a write of the complement
  // of HASH to HASH, must not write. The bus shows the address of a writable register throughout.
  task automatic test_ahb_select();
    bit [31:0] value;
    bit [31:0] stray;
    bring_up();
    bus_phases.delete();

    $display("cycle %0d: ahb_select: IDLE and BUSY with HSEL high", cycle);
    value = 32'h02B4_C96A;
    stray = ~value;
    set_hash(value[26:0]);
    bus_step("IDLE with HSEL high, a write of HASH", 1'b1, 2'b00, 1'b1, REG_HASH, stray, 1'b0);
    bus_step("a second IDLE with HSEL high", 1'b1, 2'b00, 1'b1, REG_HASH, stray, 1'b0);
    bus_step("BUSY with HSEL high, a write of HASH", 1'b1, 2'b01, 1'b1, REG_HASH, stray, 1'b0);
    bus_step("a second BUSY with HSEL high", 1'b1, 2'b01, 1'b1, REG_HASH, stray, 1'b0);
    bus_step("IDLE with HSEL high after BUSY", 1'b1, 2'b00, 1'b1, REG_HASH, stray, 1'b0);
    bus_release(stray);
    expect_reg(REG_HASH, 32'hFFFF_FFFF, value, "ahb_select: HASH after IDLE and BUSY with HSEL high");

    $display("cycle %0d: ahb_select: BUSY and IDLE with HSEL high at the end of a write's wait states", cycle);
    value = 32'h0159_A6C3;
    stray = ~value;
    bus_step("", 1'b1, 2'b10, 1'b1, REG_HASH, stray, 1'b0);
    // the write's data phase, with a BUSY address phase held until it ends
    bus_step("", 1'b1, 2'b01, 1'b1, REG_HASH, value, 1'b0);
    bus_hold_address("the write of HASH");
    if (ahb_hresp !== 1'b0) begin
      report_error("ahb_select: the write of HASH ended with ERROR");
    end
    bus_phases.delete();
    bus_phases.push_back("BUSY with HSEL high, sampled as the write ended");
    bus_set("IDLE with HSEL high after that BUSY", 1'b1, 2'b00, 1'b1, REG_HASH, stray, 1'b0);
    bus_release(stray);
    env.model.set_hash(value[26:0]);
    expect_reg(REG_HASH, 32'hFFFF_FFFF, value, "ahb_select: HASH after a write followed by BUSY and IDLE");

    $display("cycle %0d: ahb_select: NONSEQ writes with HSEL low", cycle);
    value = 32'h0465_1E9B;
    stray = ~value;
    set_hash(value[26:0]);
    bus_step("NONSEQ write of HASH's offset with HSEL low", 1'b0, 2'b10, 1'b1, REG_HASH, stray, 1'b0);
    bus_step("SEQ write of HASH's offset with HSEL low", 1'b0, 2'b11, 1'b1, REG_HASH, stray, 1'b0);
    bus_step("NONSEQ write of CONTROL's offset with HSEL low", 1'b0, 2'b10, 1'b1, REG_CONTROL, stray, 1'b0);
    bus_release(32'h0);
    expect_reg(REG_HASH, 32'hFFFF_FFFF, value, "ahb_select: HASH after writes with HSEL low");
    expect_reg(REG_CONTROL, 32'h0000_0003, 32'h1, "ahb_select: CONTROL after writes with HSEL low");

    $display("cycle %0d: ahb_select: NONSEQ write with HSEL high while HREADY is low", cycle);
    value = 32'h0723_5D0E;
    stray = ~value;
    set_hash(value[26:0]);
    // another slave stretches its data phase (its write data on HWDATA) while the bus already shows the
    // write of HASH; the bridge is not in a data phase and keeps HREADYOUT 1
    for (int i = 0; i < 4; i++) begin
      bus_step("a NONSEQ write of HASH with HSEL high and HREADY low", 1'b1, 2'b10, 1'b1, REG_HASH, stray, 1'b1);
    end
    bus_step("a NONSEQ write of HASH with HSEL high and HREADY low", 1'b1, 2'b10, 1'b1, REG_HASH, stray, 1'b0);
    // from here the other slave is ready: the write of HASH is sampled once HREADY is high
    value = 32'h0316_B4F1;
    stray = ~value;
    bus_hold_address("the NONSEQ write of HASH held over HREADY low");
    bus_phases.delete();
    bus_set("", 1'b0, 2'b00, 1'b0, 8'h00, value, 1'b0);
    bus_hold_address("the data phase of the write of HASH after HREADY rose");
    if (ahb_hresp !== 1'b0) begin
      report_error("ahb_select: the write of HASH after HREADY rose ended with ERROR");
    end
    bus_phases.delete();
    bus_release(stray);
    env.model.set_hash(value[26:0]);
    expect_reg(REG_HASH, 32'hFFFF_FFFF, value,
               "ahb_select: HASH after a write held over HREADY low, expected the data of its own data phase");

    // the same with a read of an unmapped offset, which the error log counts: sampled once, not also early
    $display("cycle %0d: ahb_select: NONSEQ read of an unmapped offset with HSEL high while HREADY is low", cycle);
    for (int i = 0; i < 4; i++) begin
      bus_step("a NONSEQ read of offset 1C with HSEL high and HREADY low", 1'b1, 2'b10, 1'b0, 8'h1C, stray, 1'b1);
    end
    bus_step("a NONSEQ read of offset 1C with HSEL high and HREADY low", 1'b1, 2'b10, 1'b0, 8'h1C, stray, 1'b0);
    bus_hold_address("the NONSEQ read of offset 1C held over HREADY low");
    bus_phases.delete();
    bus_set("", 1'b0, 2'b00, 1'b0, 8'h00, stray, 1'b0);
    bus_hold_address("the data phase of the read of offset 1C after HREADY rose");
    if (ahb_hresp !== 1'b1) begin
      report_error("ahb_select: the read of unmapped offset 1C after HREADY rose ended with OKAY, expected ERROR");
    end
    bus_phases.delete();
    bus_release(stray);
    expect_reg(REG_ERROR_LOG, 32'h8000_FF0F, 32'h8000_0102,
               "ahb_select: ERROR_LOG after one read of an unmapped offset held over HREADY low");
    expect_reg(REG_ERROR_INFO, 32'hFFFF_FFFF, 32'h1C, "ahb_select: ERROR_INFO of that read");
    write_reg(REG_ERROR_CLEAR, 32'h0);
    expect_reg(REG_ERROR_LOG, 32'hFFFF_FFFF, 32'h0, "ahb_select: ERROR_LOG");
    final_checks(1'b0, 1'b0);
  endtask

  // Check every register, the HASH write rule, the error log and the counters
  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] previous[8];
    line_t shared_line;
    payload_t odd;
    bring_up();
    $display("cycle %0d: read-only, unmapped and ERROR_LOG", cycle);
    expect_reg(REG_ERROR_CLEAR, 32'hFFFF_FFFF, 32'h0, "ERROR_CLEAR read");
    expect_error(1'b1, REG_STATUS, 32'h1234);
    expect_error(1'b1, REG_ID, 32'h1);
    expect_error(1'b1, REG_COUNTER0 + 8'h0C, 32'h1);
    expect_error(1'b0, 8'h1C, 32'h0);
    expect_error(1'b1, 8'h40, 32'h0);
    expect_error(1'b0, 8'hFC, 32'h0);
    expect_reg(REG_ERROR_LOG, 32'h8000_FF0F, 32'h8000_0603, "ERROR_LOG after six errors");
    expect_reg(REG_ERROR_INFO, 32'hFFFF_FFFF, {24'h0, REG_STATUS}, "ERROR_INFO of the first error");
    write_reg(REG_ERROR_CLEAR, 32'h0);
    expect_reg(REG_ERROR_LOG, 32'hFFFF_FFFF, 32'h0, "ERROR_LOG after ERROR_CLEAR");
    expect_reg(REG_ERROR_INFO, 32'hFFFF_FFFF, 32'h0, "ERROR_INFO after ERROR_CLEAR");
    expect_error(1'b0, 8'h24 + 8'h20, 32'h0);
    expect_reg(REG_ERROR_LOG, 32'h8000_FF0F, 32'h8000_0102, "ERROR_LOG after an unmapped read");
    expect_reg(REG_ERROR_INFO, 32'hFFFF_FFFF, 32'h44, "ERROR_INFO of the unmapped read");
    write_reg(REG_ERROR_CLEAR, 32'h0);

    $display("cycle %0d: HASH on an empty filter", cycle);
    write_reg(REG_HASH, 32'hFFFF_FFFF);
    expect_reg(REG_HASH, 32'hFFFF_FFFF, 32'h07FF_FFFF, "HASH keeps bits 26:0");
    set_hash(27'h4C3_A517);
    expect_reg(REG_ERROR_LOG, 32'hFFFF_FFFF, 32'h0, "ERROR_LOG after accepted HASH writes");

    $display("cycle %0d: counters stopped, running and cleared", cycle);
    write_reg(REG_CONTROL, 32'h0);
    expect_reg(REG_CONTROL, 32'h3, 32'h0, "CONTROL stopped");
    for (int i = 0; i < 8; i++) begin
      read_reg(REG_COUNTER0 + 8'(4 * i), previous[i]);
    end
    env.model.counting = 0;
    fill_caches(2);
    for (int i = 0; i < 8; i++) begin
      if (i != CNT_REPLAY) begin
        expect_reg(REG_COUNTER0 + 8'(4 * i), 32'hFFFF_FFFF, previous[i], "stopped counter");
      end
    end
    write_reg(REG_CONTROL, 32'h3);
    expect_reg(REG_CONTROL, 32'h3, 32'h1, "CONTROL after clearing");
    env.model.clear_counts();
    env.model.counting = 1;
    for (int i = 0; i < 8; i++) begin
      if (i != CNT_REPLAY) begin
        expect_reg(REG_COUNTER0 + 8'(4 * i), 32'hFFFF_FFFF, 32'h0, "cleared counter");
      end
    end

    $display("cycle %0d: HASH refused while the filter holds lines", cycle);
    expect_error(1'b1, REG_HASH, 32'h0000_0001);
    expect_reg(REG_HASH, 32'hFFFF_FFFF, 32'h04C3_A517, "HASH after a refused write");
    expect_reg(REG_ERROR_LOG, 32'h8000_FF0F, 32'h8000_0101, "ERROR_LOG after a refused HASH write");
    expect_reg(REG_ERROR_INFO, 32'hFFFF_FFFF, {24'h0, REG_HASH}, "ERROR_INFO of the refused HASH write");
    write_reg(REG_ERROR_CLEAR, 32'h0);

    $display("cycle %0d: traffic for every counter", cycle);
    for (int c = 0; c < CORES; c++) begin
      env.cores[c].write_percent = 50;
      for (int t = 0; t < 3; t++) begin
        env.cores[c].read(t, line_in_set(3'd6, 8'h21, 27'(c * 27'h1111 + t * 27'h222 + 27'h15), 27'h4C3_A517));
      end
    end
    wait_settled(2000, "set overflow");
    for (int i = 0; i < 4; i++) begin
      line_t line;
      line = env.cores[0].random_line();
      void'(env.home_of_line(line).snoop(line, 0, 1'b1));
    end
    for (int c = 0; c < 2; c++) begin
      line_t line;
      line = env.cores[c].cache_order[0];
      void'(env.home_of_line(line).snoop(line, 0, 1'b1));
    end
    env.cores[2].evict(0, env.cores[2].cache_order[0]);
    env.cores[3].evict(0, env.cores[3].cache_order[0]);
    wait_settled(2000, "counter traffic");
    if (env.model.backinv_messages == 0) begin
      report_error("twelve lines in one set caused no back-invalidation");
    end
    check_counters("after directed traffic");

    $display("cycle %0d: HASH accepted again once the filter is empty", cycle);
    env.mode = bench_env::MODE_DRAIN;
    wait_settled(2000, "drain before the HASH write");
    env.mode = bench_env::MODE_IDLE;
    expect_reg(REG_STATUS, 32'h0001_7FFF, 32'h0001_0000, "STATUS of an empty filter");
    set_hash(27'h0);

    $display("cycle %0d: error count saturates", cycle);
    for (int i = 0; i < 260; i++) begin
      bit error;
      bit cut;
      ahb_access(1'b0, 8'h1C, 32'h0, data, error, cut);
    end
    expect_reg(REG_ERROR_LOG, 32'h8000_FF0F, 32'h8000_FF02, "ERROR_LOG after 260 errors");
    write_reg(REG_ERROR_CLEAR, 32'h0);

    $display("cycle %0d: ring message with an unexpected opcode", cycle);
    begin
      home_agent home;
      home = env.homes[7];
      odd = make_request(STOP_ID, 5'd7, OP_CE, 6'd9, line_t'(38'h12_3456_789A));
      home.ring.send(home.position, LANE_REQ, odd, 0);
    end
    wait_cycles(60);
    expect_reg(REG_ERROR_LOG, 32'h8000_FF0F, 32'h8000_0104, "ERROR_LOG after an unexpected ring message");
    expect_reg(REG_ERROR_INFO, 32'hFFFF_FFFF, {12'h0, odd[19:0]}, "ERROR_INFO of the unexpected message");
    write_reg(REG_ERROR_CLEAR, 32'h0);
    refused_messages();
    refused_global_messages();
    final_checks(1'b1, 1'b0);

    $display("cycle %0d: dirty SACK for a line that no core held unique", cycle);
    shared_line = env.cores[0].random_line();
    env.home_of_line(shared_line).force_unique = 0;
    env.cores[0].read(1, shared_line);
    env.cores[2].read(1, shared_line);
    wait_settled(1000, "shared reads");
    env.cores[0].cache[shared_line].dirty = 1;
    env.model.ignored_line = shared_line;
    env.model.ignore_line = 1;
    void'(env.home_of_line(shared_line).snoop(shared_line, 0, 1'b0));
    wait_cycles(200);
    expect_reg(REG_ERROR_LOG, 32'h8000_000F, 32'h8000_0005, "ERROR_LOG after a dirty SACK for a shared line");
    read_reg(REG_ERROR_INFO, data);
    if (data[13:10] != OP_SACK || data[9:5] != 5'd0) begin
      report_error($sformatf("ERROR_INFO %h is not the header of core 0's SACK", data));
    end
    wait_settled(1000, "dirty SACK for a shared line");

    // A clean evict that leaves two cores present keeps the line shared. Eight lines take every way of a set,
    // and each logs code 5 for its SACK and code 4 for each of the two flits that follow it.
    $display("cycle %0d: dirty SACKs after clean evicts from shared lines, in every way of every bank", cycle);
    for (int b = 0; b < 8; b++) begin
      line_t lines[WAYS];
      bit [7:0] set;
      set = 8'($urandom);
      write_reg(REG_ERROR_CLEAR, 32'h0);
      for (int w = 0; w < WAYS; w++) begin
        lines[w] = line_in_set(3'(b), set, 27'($urandom), env.model.hash);
        env.home_of_line(lines[w]).force_unique = 0;
        env.cores[0].read(w, lines[w]);
        env.cores[2].read(w, lines[w]);
        env.cores[3].read(w, lines[w]);
      end
      wait_settled(1000, "shared reads");
      for (int w = 0; w < WAYS; w++) begin
        env.cores[2].evict(env.cores[2].free_tag(), lines[w]);
      end
      wait_settled(1000, "clean evicts of shared lines");
      for (int w = 0; w < WAYS; w++) begin
        env.cores[0].cache[lines[w]].dirty = 1;
        env.model.ignored_line = lines[w];
        void'(env.home_of_line(lines[w]).snoop(lines[w], 0, 1'b0));
        wait_settled(1000, "snoop of a shared line");
        env.home_of_line(lines[w]).force_unique = -1;
      end
      expect_reg(REG_ERROR_LOG, 32'h8000_FF0F, {16'h8000, 8'(3 * WAYS), 8'h05},
                 $sformatf("ERROR_LOG after dirty SACKs for shared lines in bank %0d", b));
    end
  endtask

  // Put one message on a ring at a stop and wait until the bridge has had it, so that no two errors share a cycle
  task automatic send_stray(input int direction, input int stop, input int lane, input payload_t message);
    ring_segment ring;
    ring = env.rings[direction];
    ring.send(ring.position_of(stop), lane, message, 0);
    wait_cycles(16);
  endtask

  // Check that a group of messages was dropped and logged with code 4, then clear the log
  task automatic expect_dropped(input int count, input payload_t first, input string what);
    wait_cycles(8);
    expect_reg(REG_ERROR_LOG, 32'h8000_FF0F, {16'h8000, 8'(count), 8'h04}, what);
    expect_reg(REG_ERROR_INFO, 32'hFFFF_FFFF, {12'h0, first[19:0]}, {what, ": ERROR_INFO"});
    write_reg(REG_ERROR_CLEAR, 32'h0);
  endtask

  // Send cluster messages that no core may send, each of which the bridge must drop with code 4
  task automatic refused_messages();
    payload_t message;
    payload_t first;
    line_t lines[CORES][TAGS_PER_CORE];
    bit [3:0] opcodes[4];
    int count;

    $display("cycle %0d: RD with a tag above the core's tags", cycle);
    count = 0;
    for (int c = 0; c < CORES; c++) begin
      for (int t = TAGS_PER_CORE; t < 16; t++) begin
        message = make_request(5'(BRIDGE_CLUSTER_STOP), 5'(c), OP_RD, 6'(t), env.cores[c].random_line());
        if (count == 0) begin
          first = message;
        end
        send_stray(cluster_direction_from_core(c), c, LANE_REQ, message);
        count++;
      end
    end
    expect_dropped(count, first, "RD with a tag above the core's tags");

    $display("cycle %0d: request lane messages with other opcodes", cycle);
    opcodes = '{4'd0, OP_SNP, OP_SACK, OP_WBDAT};
    count = 0;
    for (int c = 0; c < CORES; c++) begin
      foreach (opcodes[i]) begin
        message = make_request(5'(BRIDGE_CLUSTER_STOP), 5'(c), opcodes[i], 6'(i), env.cores[c].random_line());
        if (count == 0) begin
          first = message;
        end
        send_stray(cluster_direction_from_core(c), c, LANE_REQ, message);
        count++;
      end
    end
    expect_dropped(count, first, "request lane messages with other opcodes");

    $display("cycle %0d: requests on the wrong direction for their core", cycle);
    count = 0;
    for (int c = 0; c < CORES; c++) begin
      message = make_request(5'(BRIDGE_CLUSTER_STOP), 5'(c), OP_CE, 6'(c), env.cores[c].random_line());
      if (count == 0) begin
        first = message;
      end
      send_stray(cluster_direction_to_core(c), c, LANE_REQ, message);
      count++;
    end
    expect_dropped(count, first, "requests on the wrong direction");

    // Tags, snoop numbers and record numbers with nothing open, then the numbers that name nothing at all
    $display("cycle %0d: WBDAT flits with no writeback or invalidation open", cycle);
    count = 0;
    for (int c = 0; c < CORES; c++) begin
      for (int number = 0; number < 64; number++) begin
        if (!(number < TAGS_PER_CORE || is_snoop_number(number) || is_record_number(number))) begin
          continue;
        end
        message = make_data(5'(BRIDGE_CLUSTER_STOP), 5'(c), OP_WBDAT, 6'(number), 1'(number), 1'b0,
                            line_data(env.cores[c].random_line(), 1, 1'(number)));
        if (count == 0) begin
          first = message;
        end
        send_stray(cluster_direction_from_core(c), c, LANE_DAT, message);
        count++;
      end
    end
    expect_dropped(count, first, "WBDAT flits with nothing open");

    $display("cycle %0d: WBDAT flits with numbers that are neither a tag, a SINV nor a BINV number", cycle);
    count = 0;
    for (int c = 0; c < CORES; c++) begin
      for (int number = 0; number < 64; number++) begin
        if (number < TAGS_PER_CORE || is_snoop_number(number) || is_record_number(number) || (number + c) % 3 != 0) begin
          continue;
        end
        message = make_data(5'(BRIDGE_CLUSTER_STOP), 5'(c), OP_WBDAT, 6'(number), 1'(number), 1'b0,
                            line_data(env.cores[c].random_line(), 1, 1'(number)));
        if (count == 0) begin
          first = message;
        end
        send_stray(cluster_direction_from_core(c), c, LANE_DAT, message);
        count++;
      end
    end
    expect_dropped(count, first, "WBDAT flits with numbers that name nothing");

    // Reads whose homes hold the answer keep every tag open while a clean evict reuses it
    $display("cycle %0d: requests on tags that are already open", cycle);
    for (int c = 0; c < CORES; c++) begin
      for (int t = 0; t < TAGS_PER_CORE; t++) begin
        lines[c][t] = env.cores[c].random_line();
        env.home_of_line(lines[c][t]).hold_lines[lines[c][t]] = 1;
        env.cores[c].read(t, lines[c][t]);
      end
    end
    wait_cycles(80);
    count = 0;
    for (int c = 0; c < CORES; c++) begin
      for (int t = 0; t < TAGS_PER_CORE; t++) begin
        message = make_request(5'(BRIDGE_CLUSTER_STOP), 5'(c), OP_CE, 6'(t), env.cores[c].random_line());
        if (count == 0) begin
          first = message;
        end
        send_stray(cluster_direction_from_core(c), c, LANE_REQ, message);
        count++;
      end
    end
    expect_dropped(count, first, "requests on open tags");

    // release the held answers. An RD still waiting for a line slot credit is answered when it arrives.
    for (int c = 0; c < CORES; c++) begin
      for (int t = 0; t < TAGS_PER_CORE; t++) begin
        home_agent home;
        home = env.home_of_line(lines[c][t]);
        if (!home.release_answer(lines[c][t], 2'b11, cycle + 4 + home.ring.cycles_to_bridge(home.position))) begin
          home.hold_lines.delete(lines[c][t]);
        end
      end
    end
    wait_settled(2000, "reads on reused tags");
    for (int c = 0; c < CORES; c++) begin
      for (int t = 0; t < TAGS_PER_CORE; t++) begin
        if (!env.cores[c].holds(lines[c][t])) begin
          report_error($sformatf("core %0d lost its read of line %h on tag %0d to a request on the open tag", c,
                                 lines[c][t], t));
        end
      end
    end
  endtask

  // Give the home next to the bridge whose messages arrive on a global direction
  function automatic bit [4:0] neighbor_home(int direction);
    return (direction == DIR_EB) ? STOP_ID - 5'd1 : STOP_ID + 5'd1;
  endfunction

  // Send global messages that no home sends to the bridge, from both sides, each of which the bridge must drop
  // with code 4
  task automatic refused_global_messages();
    payload_t message;
    payload_t first;
    bit [5:0] entries[5];
    int count;

    $display("cycle %0d: global requests, snoop lane messages other than SNP, acknowledges other than WBACK", cycle);
    count = 0;
    for (int d = DIR_EB; d <= DIR_WB; d++) begin
      bit [4:0] home;
      home = neighbor_home(d);
      message = make_request(STOP_ID, home, OP_RD, 6'd5, env.cores[0].random_line());
      if (count == 0) begin
        first = message;
      end
      send_stray(d, home, LANE_REQ, message);
      message = make_request(STOP_ID, home, OP_SINV, 6'd33, env.cores[0].random_line());
      send_stray(d, home, LANE_SNP, message);
      message = make_ack(STOP_ID, home, OP_SRSP, 6'd7, 1'b1, 1'b0);
      send_stray(d, home, LANE_ACK, message);
      count += 3;
    end
    expect_dropped(count, first, "global messages that no home sends to the bridge");

    // Entry 2 serves snoops and 63 is a record, neither of which a FILL names. Core 1's last tag has no read open.
    $display("cycle %0d: global data flits that match no open read", cycle);
    entries = '{6'd2, 6'(entry_of(1, TAGS_PER_CORE - 1)), 6'(entry_of(2, 3)), 6'd63, 6'(entry_of(3, 0))};
    count = 0;
    for (int d = DIR_EB; d <= DIR_WB; d++) begin
      bit [4:0] home;
      home = neighbor_home(d);
      foreach (entries[i]) begin
        bit [3:0] opcode;
        opcode = (i == 4) ? OP_WBDAT : OP_FILL;
        message = make_data(STOP_ID, home, opcode, entries[i], 1'(i), 1'b0,
                            line_data(env.cores[0].random_line(), 1, 1'(i)));
        if (count == 0) begin
          first = message;
        end
        send_stray(d, home, LANE_DAT, message);
        count++;
      end
    end
    expect_dropped(count, first, "global data flits with no open read");
  endtask

  // Reset the ring domain in each hclk cycle of a CONTROL write and the read that follows it. Every access must
  // end, a read that completes must see the write, and the first access after the clear must complete normally.
  task automatic ring_reset_during_accesses();
    for (int k = 0; k < 14; k++) begin
      bit [31:0] data;
      bit write_error;
      bit write_cut;
      bit read_error;
      bit read_cut;

      // start the pair and reset k hclk cycles in
      fork
        begin
          ahb_access(1'b1, REG_CONTROL, 32'h0, data, write_error, write_cut);
          ahb_access(1'b0, REG_CONTROL, 32'h0, data, read_error, read_cut);
        end
        begin
          repeat (k) begin
            @(posedge hclk);
          end
          @(negedge clk);
          rst_n = 1'b0;
        end
      join
      $display("cycle %0d: rst_n fell %0d hclk cycles into a CONTROL write and read: write %s, read %s", cycle, k,
               write_error ? "ERROR" : "OKAY", read_error ? "ERROR" : "OKAY");

      // check the pair
      if (write_cut || read_cut) begin
        report_error($sformatf("CONTROL write or read cut off by a ring reset %0d hclk cycles in", k));
      end
      if (!read_error && (write_error || data[0] != 1'b0)) begin
        report_error($sformatf("CONTROL read %h with the write before it %s", data, write_error ? "refused" : "done"));
      end

      // release and wait for the clear
      wait_cycles(8);
      release_ring_reset();
      wait_ring_registers();
      expect_reg(REG_CONTROL, 32'h0000_0003, 32'h1, "CONTROL after a ring reset during an access");
    end

    // Restart the progress watchdog, which counts these idle resets against the traffic that follows
    env.last_progress = cycle;
  endtask

  // Make one message on a lane the last that a direction grants before the block
  task automatic prime_lane(input int direction, input int lane);
    line_t line;
    if (direction == DIR_CW) begin
      if (lane == LANE_ACK) begin
        env.cores[0].evict(TAGS_PER_CORE - 1, env.cores[0].cache_order[0]);
      end else if (lane == LANE_SNP) begin
        line = env.cores[1].cache_order[0];
        void'(env.home_of_line(line).snoop(line, 0, 1'b0));
      end else begin
        env.cores[0].read(TAGS_PER_CORE - 1, env.cores[0].random_line());
      end
    end else begin
      if (lane == LANE_ACK) begin
        line = line_toward(1'b1);
        void'(env.home_of_line(line).snoop(line, 0, 1'b0));
      end else if (lane == LANE_REQ) begin
        env.cores[1].read(TAGS_PER_CORE - 1, line_toward(1'b1));
      end else begin
        env.cores[0].evict(TAGS_PER_CORE - 1, env.cores[0].cache_order[0]);
      end
    end
    wait_settled(1000, "injection priming");
    if (env.monitors[direction].last_lane != lane || !env.monitors[direction].last_known) begin
      report_error($sformatf("%s: priming left lane %s as the last granted, not %s", direction_name(direction),
                             lane_name(env.monitors[direction].last_lane), lane_name(lane)));
    end
  endtask

  // Block three lanes of a direction, build a backlog on each, and check the grants when the slots free
  task automatic injection_episode(input int direction, input int prime);
    int first;
    first = TAGS_PER_CORE - 4;
    prime_lane(direction, prime);
    for (int lane = 0; lane < LANES; lane++) begin
      env.rings[direction].block_lane[lane] = (direction == DIR_EB) ? lane != LANE_SNP : lane != LANE_REQ;
    end
    wait_cycles(4);
    if (direction == DIR_CW) begin
      for (int c = 0; c < 2; c++) begin
        line_t line;
        env.cores[c].evict(first, env.cores[c].cache_order[0]);
        env.cores[c].evict(first + 1, env.cores[c].cache_order[0]);
        env.cores[c].read(first + 2, env.cores[c].random_line());
        if (env.cores[c].cache_order.size() != 0) begin
          line = env.cores[c].cache_order[0];
          void'(env.home_of_line(line).snoop(line, 0, 1'b0));
        end
      end
    end else begin
      for (int c = 0; c < CORES; c++) begin
        env.cores[c].evict(first, env.cores[c].cache_order[0]);
        env.cores[c].read(first + 1, line_toward(1'b1));
      end
      for (int i = 0; i < 3; i++) begin
        line_t line;
        line = line_toward(1'b1);
        void'(env.home_of_line(line).snoop(line, 0, 1'b0));
      end
    end
    wait_cycles(150);
    env.expect_waiting[direction] = direction == DIR_EB ? 4'b1101 : 4'b1110;
    env.order_check_at = cycle + 3 + env.rings[direction].links;
    for (int lane = 0; lane < LANES; lane++) begin
      env.rings[direction].block_lane[lane] = 0;
    end
    wait_cycles(26);
    env.expect_waiting[direction] = '0;
    wait_settled(2000, "injection episode");
    $display("cycle %0d: %s episode after lane %s done, %0d exact order checks so far", cycle,
             direction_name(direction), lane_name(prime), env.order_checks);
  endtask

  task automatic test_inject_order();
    int primes[3];
    bring_up();
    for (int c = 0; c < CORES; c++) begin
      env.cores[c].write_percent = 0;
    end
    primes = '{LANE_ACK, LANE_SNP, LANE_DAT};
    for (int episode = 0; episode < 3; episode++) begin
      for (int c = 0; c < 2; c++) begin
        for (int t = 0; t < 3; t++) begin
          env.cores[c].read(t, env.cores[c].random_line());
        end
      end
      wait_settled(1000, "injection setup");
      injection_episode(DIR_CW, primes[episode]);
      env.mode = bench_env::MODE_DRAIN;
      wait_settled(1000, "injection drain");
      env.mode = bench_env::MODE_IDLE;
    end
    for (int c = 0; c < CORES; c++) begin
      env.cores[c].write_percent = 100;
    end
    primes = '{LANE_ACK, LANE_REQ, LANE_DAT};
    for (int episode = 0; episode < 3; episode++) begin
      for (int c = 0; c < CORES; c++) begin
        for (int t = 0; t < 3; t++) begin
          env.cores[c].read(t, line_toward(1'b1));
        end
      end
      wait_settled(1000, "injection setup");
      injection_episode(DIR_EB, primes[episode]);
      env.mode = bench_env::MODE_DRAIN;
      wait_settled(1000, "injection drain");
      env.mode = bench_env::MODE_IDLE;
    end
    if (env.order_checks != 6) begin
      report_error($sformatf("only %0d of 6 injection-order checks could be made", env.order_checks));
    end
    final_checks(1'b1, 1'b0);
  endtask

  // Overflow two sets from every core at its transaction limit, with snoops, so back-invalidations race
  task automatic test_full_filter();
    bit [26:0] hash;
    hash = 27'h5A3_C21;
    bring_up();
    set_hash(hash);
    env.snoop_lines.delete();
    for (int c = 0; c < CORES; c++) begin
      env.cores[c].pool.delete();
      env.cores[c].write_percent = 50;
      env.cores[c].evict_percent = 15;
      for (int i = 0; i < 12; i++) begin
        line_t line;
        if (i < 8) begin
          line = line_in_set(3'd5, 8'h3C, 27'(c * 27'h1111 + i * 27'h0222 + 27'h55), hash);
        end else begin
          line = line_in_set(3'd2, 8'hA7, 27'(c * 27'h1111 + i * 27'h0222 + 27'h55), hash);
        end
        env.cores[c].pool.push_back(line);
        env.snoop_lines.push_back(line);
      end
    end

    // Lines that every core reads and none writes, so that entries have several cores present
    for (int i = 0; i < 2; i++) begin
      line_t line;
      line = line_in_set(3'd5, 8'h3C, 27'(27'h7_7000 + i * 27'h0246), hash);
      env.snoop_lines.push_back(line);
      for (int c = 0; c < CORES; c++) begin
        env.cores[c].pool.push_back(line);
        env.cores[c].read_only[line] = 1;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      env.set_fillers(DIR_EB, lane, 10);
      env.set_fillers(DIR_WB, lane, 10);
    end
    env.set_fillers(DIR_CW, LANE_REQ, 10);
    env.snoop_percent = 25;
    env.mode = bench_env::MODE_POOL;
    for (int part = 0; part < 8; part++) begin
      wait_cycles(500);
      $display("cycle %0d: %0d core tags open, %0d BINV, %0d snoop hits, %0d misses", cycle, env.open_core_tags(),
               env.model.backinv_messages, env.model.snoop_hits, env.model.snoop_misses);
    end
    if (env.model.backinv_messages == 0) begin
      report_error("the full sets caused no back-invalidation");
    end
    final_checks(1'b1, 1'b0);
  endtask

  // Fill the staging slots so that WBDAT flits circulate, halves in reverse and random order, each round in one bank
  task automatic test_staging();
    bring_up();
    for (int round = 0; round < 8; round++) begin
      for (int c = 0; c < CORES; c++) begin
        env.cores[c].write_percent = (round % 2 == 0) ? 100 : 60;
        env.cores[c].reverse_halves = round % 2 == 0;
        env.cores[c].flit_gap = 1 + round % 2;
      end
      fill_caches(TAGS_PER_CORE, round);
      env.rings[DIR_EB].block_lane[LANE_DAT] = 1;
      env.rings[DIR_WB].block_lane[LANE_DAT] = 1;
      env.rings[DIR_EB].block_lane[LANE_ACK] = 1;
      env.mode = bench_env::MODE_DRAIN;
      for (int i = 0; i < 8; i++) begin
        line_t line;
        line = line_toward(1'b1);
        void'(env.home_of_line(line).snoop(line, 0, 1'b1));
      end
      wait_cycles(300);
      $display("cycle %0d: global data lanes blocked, %0d WBDAT and %0d SNP circulations so far", cycle,
               env.wbdat_circulations, env.snoop_circulations);
      env.rings[DIR_EB].block_lane[LANE_DAT] = 0;
      env.rings[DIR_WB].block_lane[LANE_DAT] = 0;
      env.rings[DIR_EB].block_lane[LANE_ACK] = 0;
      wait_settled(3000, "staging drain");
      env.mode = bench_env::MODE_IDLE;
      snoop_every(filled_lines, "snoops of the lines written back");
    end
    if (env.wbdat_circulations == 0) begin
      report_error("no WBDAT flit circulated with the staging slots full");
    end
    if (env.snoop_circulations == 0) begin
      report_error("no SNP circulated with the snoop queues full");
    end
    final_checks(1'b1, 1'b0);
  endtask

  // Read lines into every core and write them, so that each core holds a stock of dirty lines whose homes
  // lie on its side of the bridge (1 east, 0 west, -1 both in turn)
  task automatic fill_dirty(input int counts[CORES], input int sides[CORES]);
    longint start;
    for (int c = 0; c < CORES; c++) begin
      env.cores[c].write_percent = 100;
      env.cores[c].prefill.delete();
      for (int i = 0; i < counts[c]; i++) begin
        env.cores[c].prefill.push_back(line_toward((sides[c] < 0) ? 1'(i % 2) : 1'(sides[c])));
      end
      env.cores[c].prefill_only = 1;
    end
    for (int s = 1; s < GLOBAL_STOPS; s += 2) begin
      env.homes[s].round_trip = 0;
    end
    start = cycle;
    env.mode = bench_env::MODE_FULL;
    while (env.open_core_tags() != 0 || env.cores[0].prefill.size() + env.cores[1].prefill.size() +
           env.cores[2].prefill.size() + env.cores[3].prefill.size() != 0) begin
      wait_cycles(50);
      if (cycle - start > 8000) begin
        report_error("the stock of dirty lines was not read within 8,000 cycles");
        finish();
      end
    end
    env.mode = bench_env::MODE_IDLE;
    wait_settled(2000, "dirty stock");
    for (int s = 1; s < GLOBAL_STOPS; s += 2) begin
      env.homes[s].round_trip = 36;
    end
    for (int c = 0; c < CORES; c++) begin
      env.cores[c].prefill_only = 0;
    end
    $display("cycle %0d: cores hold %0d, %0d, %0d and %0d dirty lines after %0d cycles", cycle, dirty_lines(0, -1),
             dirty_lines(1, -1), dirty_lines(2, -1), dirty_lines(3, -1), cycle - start);
  endtask

  // Count a core's dirty lines whose homes lie on a side (1 east, 0 west, -1 either)
  function automatic int dirty_lines(int core, int side);
    int n;
    n = 0;
    foreach (env.cores[core].cache[line]) begin
      if (env.cores[core].cache[line].dirty && env.cores[core].on_side(line, side)) begin
        n++;
      end
    end
    return n;
  endfunction

  // Give a dirty line of a core whose home lies on a side and that no test has used yet
  function automatic line_t dirty_line(int core, bit east);
    foreach (env.cores[core].cache_order[i]) begin
      line_t line;
      line = env.cores[core].cache_order[i];
      if (env.cores[core].cache[line].dirty && env.cores[core].on_side(line, east) &&
          !env.cores[core].keep.exists(line)) begin
        env.cores[core].keep[line] = 1;
        return line;
      end
    end
    report_error($sformatf("bench: core %0d has no dirty line homed %s left", core, east ? "east" : "west"));
    return '0;
  endfunction

  // Give a global data lane passing traffic in seven of every eight cycles, or none
  function automatic void slow_data_lane(int direction, bit on);
    env.rings[direction].pattern_period[LANE_DAT] = on ? 8 : 0;
    env.rings[direction].pattern_busy[LANE_DAT] = on ? 7 : 0;
  endfunction

  // Writebacks on every tag while one global data lane lets the bridge inject once in eight cycles and the
  // other is empty. Cores 2 and 3, which reach the bridge clockwise, write back lines homed on the slow side
  // and cores 0 and 1 lines homed on the free side. The free side's writebacks must finish at least as fast
  // as the slow side's, and a snoop of a dirty line that core 0 keeps must be answered within
  // SHARE_SNOOP_BOUND cycles.
  //
  // The bound: the SNP crosses at most 16 stops to the bridge, and its SINV, SACK and the two flits cross the
  // cluster ring in under 20 cycles. Core 0 sends its flits behind at most 22 flits of its own open
  // writebacks, and while core 1 upstream sends too, at least every second slot reaches core 0 empty when the
  // bridge takes one flit a cycle for the free side, so 50 cycles cover them. The lookup, the staging slot,
  // the global injection and the SRSP's 16 stops back add a few tens, about 120 in all; 300 leaves margin
  // for the snoop waiting on lookups of the writebacks of its set.
  localparam int SHARE_WINDOW = 1200;
  localparam int SHARE_SNOOP_AT = 300;
  localparam int SHARE_SNOOP_BOUND = 300;

  task automatic share_episode(input bit slow_east);
    int counts[CORES];
    int sides[CORES];
    int slow_lane;
    longint start;
    longint base[CORES];
    longint done[CORES];
    longint free_done;
    longint slow_done;
    line_t snooped;
    home_agent home;
    longint snoop_sent;
    longint snoop_answered;
    string slow_name;
    string free_name;
    slow_lane = slow_east ? DIR_EB : DIR_WB;
    slow_name = slow_east ? "eastbound" : "westbound";
    free_name = slow_east ? "westbound" : "eastbound";
    sides = '{int'(!slow_east), int'(!slow_east), int'(slow_east), int'(slow_east)};
    counts = '{100, 100, 80, 80};
    fill_dirty(counts, sides);

    // keep one line of core 0 for the snoop
    snooped = dirty_line(0, !slow_east);
    home = env.home_of_line(snooped);
    $display("cycle %0d: core 0 keeps line %h modified for a snoop from home %0d", cycle, snooped, home_of(snooped));

    slow_data_lane(slow_lane, 1'b1);
    for (int c = 0; c < CORES; c++) begin
      env.cores[c].stream_writeback_tags = TAGS_PER_CORE;
      env.cores[c].stream_side = sides[c];
      base[c] = env.cores[c].completed[OP_WB];
    end
    start = cycle;
    snoop_sent = -1;
    snoop_answered = -1;
    $display("cycle %0d: %s_in_dat carries passing flits in 7 of 8 cycles; every tag writes back, cores 2 and 3 to the %s side",
             cycle, direction_name(slow_lane), slow_name);
    env.mode = bench_env::MODE_STREAM;
    while (cycle < start + SHARE_WINDOW) begin
      wait_cycles(1);
      if (cycle == start + SHARE_SNOOP_AT) begin
        if (!home.snoop(snooped, 0, 1'b0)) begin
          report_error("bench: the home has no snoop number free");
        end
        snoop_sent = cycle;
        $display("cycle %0d: home %0d snoops line %h, which core 0 holds modified", cycle, home_of(snooped),
                 snooped);
      end
      if (snoop_sent >= 0 && snoop_answered < 0 && !home.snooping(snooped)) begin
        snoop_answered = cycle;
        $display("cycle %0d: SRSP at home %0d, %0d cycles after the SNP was sent", cycle, home_of(snooped),
                 snoop_answered - snoop_sent);
      end
      if ((cycle - start) % 200 == 0) begin
        $display("cycle %0d: writebacks finished %s (cores 0, 1) %0d, %s (cores 2, 3) %0d, %0d WBDAT circulations",
                 cycle, free_name, env.cores[0].completed[OP_WB] + env.cores[1].completed[OP_WB] - base[0] - base[1],
                 slow_name, env.cores[2].completed[OP_WB] + env.cores[3].completed[OP_WB] - base[2] - base[3],
                 env.wbdat_circulations);
      end
    end
    for (int c = 0; c < CORES; c++) begin
      done[c] = env.cores[c].completed[OP_WB] - base[c];
    end
    free_done = done[0] + done[1];
    slow_done = done[2] + done[3];
    $display("in %0d cycles: writebacks finished by cores 0 to 3: %0d %0d %0d %0d", SHARE_WINDOW, done[0], done[1],
             done[2], done[3]);
    env.mode = bench_env::MODE_IDLE;
    slow_data_lane(slow_lane, 1'b0);
    wait_settled(4000, "writeback drain");
    if (snoop_answered < 0) begin
      $display("cycle %0d: the SRSP came only after the %s lane was freed", cycle, slow_name);
    end
    if (slow_done == 0) begin
      report_error($sformatf("no %s writeback finished, so the slow lane gave no room at all", slow_name));
    end
    if (free_done < slow_done) begin
      report_error($sformatf("%0d writebacks to the %s side, which has room, finished in %0d cycles, fewer than the %0d to the slow %s side",
                             free_done, free_name, SHARE_WINDOW, slow_done, slow_name));
    end
    if (snoop_answered < 0 || snoop_answered - snoop_sent > SHARE_SNOOP_BOUND) begin
      report_error($sformatf("the SNP of core 0's dirty line, homed %s, got no SRSP within %0d cycles (%s)", free_name,
                             SHARE_SNOOP_BOUND, snoop_answered < 0 ? $sformatf("none before the %s lane was freed",
                             slow_name) : $sformatf("%0d cycles", snoop_answered - snoop_sent)));
    end
  endtask

  // The staging slots are shared by the global directions, so a slow eastbound lane must not starve
  // writebacks and dirty snoop data for the westbound lane, nor the other way round. Then, with the
  // eastbound lane slow again, half of every core's tags write back as before and the other half read random
  // lines, and every core's reads must progress. A core with five read tags whose reads take about 70 cycles
  // finishes about 85 reads in the window; each core must finish a quarter of the fastest core's count.
  task automatic test_staging_share();
    int counts[CORES];
    int sides[CORES];
    longint start;
    longint base[CORES];
    longint done[CORES];
    longint best;
    bring_up();
    share_episode(1'b1);
    share_episode(1'b0);

    // Half of the tags write back and half read. The eastbound cores get the larger stock, so that their
    // writeback tags stay busy for the whole window at one flit in eight cycles.
    sides = '{0, 0, 1, 1};
    counts = '{40, 40, 120, 120};
    fill_dirty(counts, sides);
    slow_data_lane(DIR_EB, 1'b1);
    for (int c = 0; c < CORES; c++) begin
      env.cores[c].stream_writeback_tags = (TAGS_PER_CORE + 1) / 2;
      env.cores[c].stream_side = sides[c];
      base[c] = env.cores[c].completed[OP_RD];
    end
    start = cycle;
    $display("cycle %0d: gr_eb_in_dat slow again; %0d tags of each core write back and the others read random lines",
             cycle, (TAGS_PER_CORE + 1) / 2);
    env.mode = bench_env::MODE_STREAM;
    while (cycle < start + SHARE_WINDOW) begin
      wait_cycles(200);
      $display("cycle %0d: reads finished by cores 0 to 3: %0d %0d %0d %0d", cycle,
               env.cores[0].completed[OP_RD] - base[0], env.cores[1].completed[OP_RD] - base[1],
               env.cores[2].completed[OP_RD] - base[2], env.cores[3].completed[OP_RD] - base[3]);
    end
    best = 0;
    for (int c = 0; c < CORES; c++) begin
      done[c] = env.cores[c].completed[OP_RD] - base[c];
      if (done[c] > best) begin
        best = done[c];
      end
    end
    env.mode = bench_env::MODE_IDLE;
    slow_data_lane(DIR_EB, 1'b0);
    wait_settled(4000, "mixed drain");
    for (int c = 0; c < CORES; c++) begin
      if (done[c] * 4 < best || done[c] == 0) begin
        report_error($sformatf("core %0d finished %0d reads in %0d cycles, against %0d for the fastest core",
                               c, done[c], SHARE_WINDOW, best));
      end
    end

    // write every line back, so that the snoop sweep of the final checks stays short
    env.mode = bench_env::MODE_DRAIN;
    wait_settled(4000, "cache drain");
    final_checks(1'b1, 1'b0);
  endtask

  // Count the WBDAT flits that the bridge took or let circulate since a cycle, and find one flit among them
  function automatic int flits_since(input bit circulated, input longint since);
    int n;
    n = 0;
    if (circulated) begin
      foreach (env.flits_circulated[i]) begin
        if (env.flits_circulated[i].at >= since) begin
          n++;
        end
      end
    end else begin
      foreach (env.flits_taken[i]) begin
        if (env.flits_taken[i].at >= since) begin
          n++;
        end
      end
    end
    return n;
  endfunction

  function automatic longint flit_taken_at(payload_t p);
    foreach (env.flits_taken[i]) begin
      if (env.flits_taken[i].p == p) begin
        return env.flits_taken[i].at;
      end
    end
    return -1;
  endfunction

  function automatic int flit_passes(payload_t p);
    int n;
    n = 0;
    foreach (env.flits_circulated[i]) begin
      if (env.flits_circulated[i].p == p) begin
        n++;
      end
    end
    return n;
  endfunction

  // Block both global data lanes, fill seven staging slots with writeback flits, eastbound and westbound as
  // given, and then send one flit alone. Each writeback is core, side (1 east) and whether its second half
  // is held back; the lone flit is the held half of the last core named, or with 'fresh' set the first half
  // of a new writeback of the lone core. Give whether the lone flit must be taken at its first arrival.
  task automatic lone_episode(input string name, input int wb_core[$], input bit wb_east[$], input bit wb_split[$],
                              input int lone_core, input bit lone_east, input bit fresh, input bit expect_taken,
                              input int then_core = -1);
    int east_flits;
    int west_flits;
    longint start;
    longint arrival;
    longint taken_at;
    payload_t lone;
    int tag;
    int passes;
    east_flits = 0;
    west_flits = 0;
    foreach (wb_core[i]) begin
      if (wb_east[i]) begin
        east_flits += wb_split[i] ? 1 : 2;
      end else begin
        west_flits += wb_split[i] ? 1 : 2;
      end
    end
    $display("cycle %0d: episode %s: %0d eastbound and %0d westbound flits fill seven slots, then a lone %s flit from core %0d",
             cycle, name, east_flits, west_flits, lone_east ? "eastbound" : "westbound", lone_core);
    env.rings[DIR_EB].block_lane[LANE_DAT] = 1;
    env.rings[DIR_WB].block_lane[LANE_DAT] = 1;
    wait_cycles(4);
    env.flits_taken.delete();
    env.flits_circulated.delete();
    start = cycle;

    // the seven flits
    foreach (wb_core[i]) begin
      core_agent agent;
      agent = env.cores[wb_core[i]];
      agent.split_flits = wb_split[i];
      tag = agent.free_tag();
      agent.evict(tag, dirty_line(wb_core[i], wb_east[i]));
      while (agent.gated.size() != 0) begin
        @(negedge clk);
      end
      agent.split_flits = 0;
    end
    wait_cycles(40);
    $display("cycle %0d: %0d flits taken into staging, %0d circulated", cycle, flits_since(1'b0, start),
             flits_since(1'b1, start));
    if (flits_since(1'b0, start) != 7 || flits_since(1'b1, start) != 0) begin
      report_error($sformatf("episode %s: %0d of the seven flits were taken and %0d circulated with eight slots free",
                             name, flits_since(1'b0, start), flits_since(1'b1, start)));
    end

    // the lone flit, on an input whose other cluster direction is empty
    if (fresh) begin
      core_agent agent;
      agent = env.cores[lone_core];
      agent.split_flits = 1;
      tag = agent.free_tag();
      agent.evict(tag, dirty_line(lone_core, lone_east));
      while (agent.gated.size() != 0) begin
        @(negedge clk);
      end
      agent.split_flits = 0;
      lone = agent.ring.outbox[agent.position * LANES + LANE_DAT][0].p;
    end else begin
      lone = env.cores[lone_core].held_halves[0];
      arrival = cycle + 12;
      void'(env.cores[lone_core].release_half(arrival));
    end
    wait_cycles(60);
    taken_at = flit_taken_at(lone);
    passes = flit_passes(lone);
    $display("cycle %0d: lone flit %s: %0d passes, %s", cycle, describe(lone), passes,
             taken_at < 0 ? "not taken" : $sformatf("taken from the input of cycle %0d", taken_at));
    if (expect_taken && (taken_at < 0 || passes != 0)) begin
      report_error($sformatf("episode %s: the lone %s flit from core %0d %s with a slot free to its direction",
                             name, lone_east ? "eastbound" : "westbound", lone_core,
                             taken_at < 0 ? $sformatf("was not taken in 60 cycles and circulated %0d times", passes) :
                             $sformatf("circulated %0d times before it was taken", passes)));
    end
    if (!expect_taken && taken_at >= 0) begin
      report_error($sformatf("episode %s: the lone %s flit was taken while its direction held six slots", name,
                             lone_east ? "eastbound" : "westbound"));
    end

    // with the lone flit refused, a held westbound half of the seven must still take the last slot
    if (then_core >= 0 && taken_at < 0) begin
      lone = env.cores[then_core].held_halves[0];
      void'(env.cores[then_core].release_half(cycle + 12));
      wait_cycles(60);
      taken_at = flit_taken_at(lone);
      passes = flit_passes(lone);
      $display("cycle %0d: then flit %s: %0d passes, %s", cycle, describe(lone), passes,
               taken_at < 0 ? "not taken" : $sformatf("taken from the input of cycle %0d", taken_at));
      if (taken_at < 0 || passes != 0) begin
        report_error($sformatf("episode %s: a westbound flit from core %0d was not taken at its first arrival with one slot free and one westbound slot held",
                               name, then_core));
      end
    end

    // a held half of the seven goes last, then the global lanes open
    for (int c = 0; c < CORES; c++) begin
      while (env.cores[c].held_halves.size() != 0) begin
        void'(env.cores[c].release_half(cycle + 12));
        wait_cycles(1);
      end
    end
    wait_cycles(20);
    env.rings[DIR_EB].block_lane[LANE_DAT] = 0;
    env.rings[DIR_WB].block_lane[LANE_DAT] = 0;
    wait_settled(2000, "lone flit episode");
  endtask

  // A WBDAT flit alone on the cluster ring takes the free staging slot at its first arrival, from either cluster
  // direction and for either global direction, while seven slots are full and no slot can drain. With six
  // slots eastbound, an eastbound flit waits and a westbound one is still taken.
  task automatic test_staging_lone();
    int sides[CORES];
    int counts[CORES];
    bring_up();
    env.log_flits = 1;
    sides = '{-1, -1, -1, -1};
    counts = '{16, 16, 16, 16};
    fill_dirty(counts, sides);
    lone_episode("ccw-west", '{2, 2, 0, 1}, '{1, 1, 0, 0}, '{0, 0, 0, 1}, 1, 1'b0, 1'b0, 1'b1);
    lone_episode("cw-east", '{0, 0, 2, 3}, '{0, 0, 1, 1}, '{0, 0, 0, 1}, 3, 1'b1, 1'b0, 1'b1);
    lone_episode("ccw-east", '{3, 3, 1, 0}, '{0, 0, 1, 1}, '{0, 0, 0, 1}, 0, 1'b1, 1'b0, 1'b1);
    lone_episode("cw-west", '{1, 1, 2, 3}, '{1, 1, 0, 0}, '{0, 0, 0, 1}, 3, 1'b0, 1'b0, 1'b1);
    lone_episode("ccw-west-fresh", '{2, 3, 0, 1}, '{1, 0, 1, 0}, '{0, 0, 0, 1}, 0, 1'b0, 1'b1, 1'b1);
    lone_episode("cw-east-at-six", '{2, 3, 2, 0}, '{1, 1, 1, 0}, '{0, 0, 0, 1}, 3, 1'b1, 1'b1, 1'b0, 0);
    env.log_flits = 0;
    final_checks(1'b1, 1'b0);
  endtask

  // Hold FILL flits for cores 0 and 1 in the inbound buffer while passing traffic fills cr_cw_in_dat, then
  // empty the lane. The buffer reads one row per cycle, so one flit leaves on cr_cw_out_dat every cycle.
  // A flit on cr_cw_in_dat in cycle c leaves in cycle c + 2 at the earliest, and so does a flit injected
  // into the slot that arrives empty in cycle c. With the first empty slot in cycle T, the 32 flits must
  // leave in cycles T + 2 to T + 33; INBOUND_SLACK cycles are allowed for the row read after the first grant.
  localparam int INBOUND_READS = 16;
  localparam int INBOUND_SLACK = 2;

  task automatic test_inbound_drain();
    line_t lines[INBOUND_READS];
    int taken;
    longint opened;
    longint first;
    longint last;
    int count;
    string pattern;
    bring_up();
    for (int c = 0; c < CORES; c++) begin
      env.cores[c].write_percent = 0;
    end
    for (int round = 0; round < 2; round++) begin
      $display("cycle %0d: round %0d: cr_cw_in_dat full of passing traffic, %0d reads of cores 0 and 1", cycle,
               round, INBOUND_READS);
      env.rings[DIR_CW].block_lane[LANE_DAT] = 1;
      wait_cycles(12);
      for (int i = 0; i < INBOUND_READS; i++) begin
        lines[i] = (round == 0) ? env.cores[0].random_line() : line_arriving(1'(i % 2));
        env.cores[i % 2].read(i / 2, lines[i]);
      end

      // wait until the bridge has taken every flit and the fill lookups are long done
      taken = 0;
      for (int wait_round = 0; wait_round < 40 && taken != 2 * INBOUND_READS; wait_round++) begin
        wait_cycles(25);
        taken = 0;
        for (int i = 0; i < INBOUND_READS; i++) begin
          bit [1:0] halves;
          halves = env.model.transactions[i % 2][i / 2].halves_taken;
          taken += int'(halves[0]) + int'(halves[1]);
        end
      end
      wait_cycles(100);
      $display("cycle %0d: the bridge holds %0d FILL flits for cores 0 and 1", cycle, taken);
      if (taken != 2 * INBOUND_READS) begin
        report_error($sformatf("the bridge took %0d of %0d FILL flits within 1,000 cycles", taken,
                               2 * INBOUND_READS));
      end

      // open the lane and watch the flits leave
      env.rings[DIR_CW].block_lane[LANE_DAT] = 0;
      opened = -1;
      first = -1;
      last = -1;
      count = 0;
      pattern = "";
      while (count < 2 * INBOUND_READS && (opened < 0 || cycle < opened + 200)) begin
        @(negedge clk);
        if (opened < 0 && in_dat_v[DIR_CW] !== 1'b1) begin
          opened = cycle;
        end
        if (opened >= 0 && cycle >= opened + 2) begin
          if (out_dat_v[DIR_CW] === 1'b1 && out_dat[DIR_CW][13:10] == OP_FILL) begin
            count++;
            if (first < 0) begin
              first = cycle;
            end
            last = cycle;
            pattern = {pattern, "1"};
          end else begin
            pattern = {pattern, "0"};
          end
        end
      end
      $display("cycle %0d: first empty slot on cr_cw_in_dat in cycle %0d; %0d flits on cr_cw_out_dat from cycle %0d to %0d",
               cycle, opened, count, first, last);
      $display("cycle %0d: flits per cycle from cycle %0d: %s", cycle, opened + 2, pattern);
      if (count != 2 * INBOUND_READS || last > opened + 2 * INBOUND_READS + 1 + INBOUND_SLACK) begin
        report_error($sformatf("round %0d: %0d flits left on cr_cw_out_dat, the last %0d cycles after the first empty slot, bound %0d",
                               round, count, last - opened, 2 * INBOUND_READS + 1 + INBOUND_SLACK));
      end else begin
        $display("cycle %0d: round %0d: 32 flits left in %0d cycles of the open lane, within the bound of %0d", cycle,
                 round, last - opened - 1, 2 * INBOUND_READS + INBOUND_SLACK);
      end
      wait_settled(2000, "inbound drain");
    end
    final_checks(1'b1, 1'b0);
  endtask

  // Hold FILL flits in the inbound buffer as test_inbound_drain does, but end the passing traffic with WBDAT
  // flits of the other two cores, which staging takes because both global data lanes are free. The bridge
  // may put a FILL flit in the slot of every WBDAT that it takes, so the 32 flits must leave within the bound
  // of the empty lane, counted from the first WBDAT slot. TAKEN_SLACK keeps the two cycles of INBOUND_SLACK
  // for the row read after the first grant, since a taken slot frees its injection register at the same edge
  // as an empty one. Cores 0 and 1 read and cores 2 and 3 write back clockwise, and the pairs swap
  // counterclockwise.
  localparam int TAKEN_SLACK = 2;

  // Tell whether the bridge took a WBDAT flit from a direction's input in a cycle
  function automatic bit wbdat_taken_at(int direction, longint at);
    foreach (env.flits_taken[i]) begin
      if (env.flits_taken[i].direction == direction && env.flits_taken[i].at == at) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic taken_episode(input int direction);
    int readers[2];
    int writers[2];
    string name;
    core_agent agent;
    int taken;
    int forwarded;
    longint released;
    longint opened;
    longint first;
    longint last;
    int count;
    int early;
    int window;
    int slots_taken;
    string pattern;
    if (direction == DIR_CW) begin
      readers = '{0, 1};
      writers = '{2, 3};
    end else begin
      readers = '{2, 3};
      writers = '{0, 1};
    end
    name = direction_name(direction);
    $display("cycle %0d: %s_in_dat full of passing traffic, %0d reads of cores %0d and %0d, %0d writebacks of cores %0d and %0d with their flits held",
             cycle, name, INBOUND_READS, readers[0], readers[1], 2 * TAGS_PER_CORE, writers[0], writers[1]);
    env.rings[direction].block_lane[LANE_DAT] = 1;
    env.flits_taken.delete();
    env.flits_circulated.delete();
    wait_cycles(12);

    // send reads and writebacks
    for (int i = 0; i < INBOUND_READS; i++) begin
      env.cores[readers[i % 2]].read(i / 2, env.cores[0].random_line());
    end
    for (int i = 0; i < 2 * TAGS_PER_CORE; i++) begin
      agent = env.cores[writers[i % 2]];
      agent.evict(i / 2, dirty_line(writers[i % 2], 1'((i / 2) % 2)));
      if (agent.gated.size() == 0) begin
        report_error($sformatf("bench: core %0d sent no WB on tag %0d", writers[i % 2], i / 2));
        finish();
      end

      // Take both flits off the gate, so that they wait for the release below.
      agent.held_halves.push_back(agent.gated[agent.gated.size() - 1].flits[0]);
      agent.held_halves.push_back(agent.gated[agent.gated.size() - 1].flits[1]);
      agent.gated.delete(agent.gated.size() - 1);
    end

    // wait for every FILL flit and every forwarded WB
    taken = 0;
    forwarded = 0;
    for (int wait_round = 0; wait_round < 40 && (taken != 2 * INBOUND_READS || forwarded != 2 * TAGS_PER_CORE);
         wait_round++) begin
      wait_cycles(25);
      taken = 0;
      forwarded = 0;
      for (int i = 0; i < INBOUND_READS; i++) begin
        bit [1:0] halves;
        halves = env.model.transactions[readers[i % 2]][i / 2].halves_taken;
        taken += int'(halves[0]) + int'(halves[1]);
      end
      for (int i = 0; i < 2 * TAGS_PER_CORE; i++) begin
        forwarded += int'(env.model.transactions[writers[i % 2]][i / 2].forwarded);
      end
    end
    wait_cycles(100);
    $display("cycle %0d: the bridge holds %0d FILL flits for cores %0d and %0d and has forwarded %0d WB", cycle, taken,
             readers[0], readers[1], forwarded);
    if (taken != 2 * INBOUND_READS || forwarded != 2 * TAGS_PER_CORE) begin
      report_error($sformatf("%s: the bridge took %0d of %0d FILL flits and forwarded %0d of %0d WB within 1,000 cycles",
                             name, taken, 2 * INBOUND_READS, forwarded, 2 * TAGS_PER_CORE));
    end

    // stop the passing traffic and release the flits behind it
    env.rings[direction].block_lane[LANE_DAT] = 0;
    released = cycle;
    for (int w = 0; w < 2; w++) begin
      agent = env.cores[writers[w]];
      while (agent.held_halves.size() != 0) begin
        void'(agent.release_half(cycle + agent.ring.cycles_to_bridge(agent.position)));
      end
    end

    // watch the FILL flits leave in the slots of the WBDAT flits
    opened = -1;
    first = -1;
    last = -1;
    count = 0;
    early = 0;
    pattern = "";
    while (count < 2 * INBOUND_READS && cycle < released + 200) begin
      @(negedge clk);
      if (opened < 0 && in_dat_v[direction] === 1'b1 && in_dat[direction][13:10] == OP_WBDAT) begin
        opened = cycle;
      end
      if (opened < 0 || cycle < opened + 2) begin
        if (out_dat_v[direction] === 1'b1 && out_dat[direction][13:10] == OP_FILL) begin
          early++;
        end
        continue;
      end
      if (out_dat_v[direction] === 1'b1 && out_dat[direction][13:10] == OP_FILL) begin
        count++;
        if (first < 0) begin
          first = cycle;
        end
        last = cycle;
        pattern = {pattern, "1"};
      end else begin
        pattern = {pattern, "0"};
      end
    end

    // Count the taken WBDAT slots that the bound covers. The monitor sees a flit taken only when the output of
    // its slot is compared, two cycles later, so wait first.
    wait_cycles(4);
    window = 2 * INBOUND_READS + TAKEN_SLACK;
    slots_taken = 0;
    for (longint at = opened; opened >= 0 && at < opened + window; at++) begin
      slots_taken += int'(wbdat_taken_at(direction, at));
    end
    $display("cycle %0d: first WBDAT on %s_in_dat in cycle %0d, %0d cycles after the release; %0d FILL flits on %s_out_dat from cycle %0d to %0d",
             cycle, name, opened, opened - released, count, name, first, last);
    $display("cycle %0d: flits per cycle from cycle %0d: %s", cycle, opened + 2, pattern);
    $display("cycle %0d: WBDAT taken from %0d of the %0d slots of cycles %0d to %0d, %0d WBDAT circulated, %0d FILL flits left earlier",
             cycle, slots_taken, window, opened, opened + window - 1, env.flits_circulated.size(), early);
    if (opened < 0 || early != 0) begin
      report_error($sformatf("%s: %s", name, opened < 0 ? "no WBDAT flit reached the bridge within 200 cycles of the release" :
                             $sformatf("%0d FILL flits left in empty slots before the first WBDAT slot", early)));
    end else if (slots_taken != window || env.flits_circulated.size() != 0) begin
      report_error($sformatf("%s: the bridge took WBDAT flits from %0d of the %0d slots of the drain, and %0d circulated",
                             name, slots_taken, window, env.flits_circulated.size()));
    end
    if (count != 2 * INBOUND_READS || last > opened + 2 * INBOUND_READS + 1 + TAKEN_SLACK) begin
      report_error($sformatf("%s: %0d flits left on %s_out_dat, the last %0d cycles after the first WBDAT slot, bound %0d",
                             name, count, name, last - opened, 2 * INBOUND_READS + 1 + TAKEN_SLACK));
    end else begin
      $display("cycle %0d: %s: 32 flits left in %0d cycles of WBDAT slots, within the bound of %0d", cycle, name,
               last - opened - 1, 2 * INBOUND_READS + TAKEN_SLACK);
    end
    wait_settled(2000, "drain into taken slots");
  endtask

  // Drain the inbound buffer into slots whose WBDAT flits the bridge takes, on both cluster directions
  task automatic test_inbound_drain_taken();
    int counts[CORES];
    int sides[CORES];
    bring_up();
    counts = '{12, 12, 12, 12};
    sides = '{-1, -1, -1, -1};
    fill_dirty(counts, sides);
    for (int c = 0; c < CORES; c++) begin
      env.cores[c].write_percent = 0;
    end
    env.log_flits = 1;
    taken_episode(DIR_CW);
    taken_episode(DIR_CCW);
    env.log_flits = 0;
    final_checks(1'b1, 1'b0);
  endtask

  // Open a read on every tag with the answers held, from homes on one side (0 east, 1 west) or on both (2), and
  // count the RD messages that leave. Then send the second flits one at a time so that the slots free, and
  // answer each RD that a freed credit lets out.
  task automatic slots_episode(input int side);
    line_t lines[CORES][TAGS_PER_CORE];
    bit first_sent[CORES][TAGS_PER_CORE];
    bit second_sent[CORES][TAGS_PER_CORE];
    longint first_refused;
    longint second_refused;
    int forwarded;
    int holding;
    int remaining;
    $display("cycle %0d: %0d reads whose FILL flits arrive %s", cycle, CORES * TAGS_PER_CORE,
             side == 0 ? "eastbound" : side == 1 ? "westbound" : "from both sides");
    for (int c = 0; c < CORES; c++) begin
      for (int t = 0; t < TAGS_PER_CORE; t++) begin
        lines[c][t] = line_arriving(side == 2 ? 1'(t % 2) : side == 0);
        first_sent[c][t] = 0;
        second_sent[c][t] = 0;
        env.home_of_line(lines[c][t]).hold_lines[lines[c][t]] = 1;
        env.cores[c].read(t, lines[c][t]);
      end
    end
    wait_cycles(120);

    // count the RD messages that left. An RD takes a credit only while two are free, so the last one may
    // leave alone or beside one from the other direction.
    forwarded = 0;
    for (int c = 0; c < CORES; c++) begin
      for (int t = 0; t < TAGS_PER_CORE; t++) begin
        if (env.model.transactions[c][t].forwarded) begin
          forwarded++;
        end
      end
    end
    $display("cycle %0d: %0d RD messages sent, %0d wait for a line slot credit", cycle, forwarded,
             CORES * TAGS_PER_CORE - forwarded);
    if (forwarded != LINE_SLOTS - 1 && (side != 2 || forwarded != LINE_SLOTS)) begin
      report_error($sformatf("%0d RD messages left with every line slot credit free at the start, expected %s",
                             forwarded, side == 2 ? "31 or 32" : "31 from one side"));
    end

    // send the first flit of every read whose RD has reached its home, one a cycle
    first_refused = env.model.first_flit_refusals;
    second_refused = env.model.second_flit_refusals;
    for (int c = 0; c < CORES; c++) begin
      for (int t = 0; t < TAGS_PER_CORE; t++) begin
        home_agent home;
        home = env.home_of_line(lines[c][t]);
        if (home.holding(lines[c][t])) begin
          void'(home.release_answer(lines[c][t], 2'b01,
                                    cycle + 4 + c * TAGS_PER_CORE + t + home.ring.cycles_to_bridge(home.position)));
          first_sent[c][t] = 1;
        end
      end
    end
    wait_cycles(400);

    // every first flit must have been taken into its slot
    holding = 0;
    for (int c = 0; c < CORES; c++) begin
      for (int t = 0; t < TAGS_PER_CORE; t++) begin
        if (env.model.transactions[c][t].halves_taken != 2'b00) begin
          holding++;
        end
      end
    end
    $display("cycle %0d: %0d reads hold a line slot, %0d first flits refused", cycle, holding,
             env.model.first_flit_refusals - first_refused);
    if (holding != forwarded) begin
      report_error($sformatf("%0d reads took their first FILL flit, expected all %0d whose RD left", holding,
                             forwarded));
    end

    // send a second flit every eight cycles, and the first flit of each RD that a freed credit lets out
    remaining = CORES * TAGS_PER_CORE;
    while (remaining != 0) begin
      bit sent;
      sent = 0;
      for (int c = 0; c < CORES; c++) begin
        for (int t = 0; t < TAGS_PER_CORE; t++) begin
          home_agent home;
          home = env.home_of_line(lines[c][t]);
          if (!first_sent[c][t] && home.holding(lines[c][t])) begin
            void'(home.release_answer(lines[c][t], 2'b01, cycle + 4 + home.ring.cycles_to_bridge(home.position)));
            first_sent[c][t] = 1;
          end else if (!sent && !second_sent[c][t] && env.model.transactions[c][t].halves_taken == 2'b01) begin
            void'(home.release_answer(lines[c][t], 2'b10, cycle + 4 + home.ring.cycles_to_bridge(home.position)));
            second_sent[c][t] = 1;
            remaining--;
            sent = 1;
          end
        end
      end
      wait_cycles(8);
      if (env.last_progress < cycle - 1000) begin
        report_error($sformatf("%0d second flits still unsent, and the bridge has moved nothing for 1,000 cycles",
                               remaining));
        break;
      end
    end
    wait_settled(2000, "reads through the line slots");
    if (env.model.first_flit_refusals != first_refused) begin
      report_error($sformatf("%0d first FILL flits were refused, although every read holds a line slot credit",
                             env.model.first_flit_refusals - first_refused));
    end
    if (env.model.second_flit_refusals != second_refused) begin
      report_error($sformatf("%0d second FILL flits were refused, although their reads held a slot",
                             env.model.second_flit_refusals - second_refused));
    end
    for (int c = 0; c < CORES; c++) begin
      for (int t = 0; t < TAGS_PER_CORE; t++) begin
        if (!env.cores[c].holds(lines[c][t])) begin
          report_error($sformatf("core %0d did not receive line %h on tag %0d", c, lines[c][t], t));
        end
      end
    end
    env.mode = bench_env::MODE_DRAIN;
    wait_settled(2000, "slot episode drain");
    env.mode = bench_env::MODE_IDLE;
  endtask

  // Count the records with a BINV out and a SACK still to come
  function automatic int records_waiting();
    int n;
    n = 0;
    foreach (env.model.backinv[which]) begin
      if (env.model.backinv[which].open && env.model.backinv[which].sacked != env.model.backinv[which].sent) begin
        n++;
      end
    end
    return n;
  endfunction

  // Fill 17 sets of one bank, make the cores slow to answer, and read one more line into each set, so that the
  // 17th victim finds every record busy. While the records wait, read and snoop lines whose bits 23:8 match
  // two victims in empty sets of the same bank, and answer a read of the snooped line while the snoop waits.
  task automatic records_episode(input bit [26:0] hash);
    line_t lines[$];
    line_t extra[17];
    line_t victim;
    line_t partial_read;
    line_t partial_snoop;
    bit numbers[int];
    bit [31:0] status;
    int done;
    longint binv_before;
    longint binv_cycle;
    $display("cycle %0d: 17 full sets of bank 3, then one more fill into each with the cores slow to answer", cycle);
    for (int set = 0; set < 17; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        lines.push_back(line_in_set(3'd3, 8'(8'h40 + set), 27'($urandom), hash));
      end
    end
    while (lines.size() != 0) begin
      for (int i = 0; i < CORES * TAGS_PER_CORE && lines.size() != 0; i++) begin
        env.cores[i % CORES].read(i / CORES, lines.pop_front());
      end
      wait_settled(2000, "set fill");
    end
    for (int c = 0; c < CORES; c++) begin
      env.cores[c].answer_delay = 600;
    end
    binv_before = env.model.backinv_messages;
    for (int set = 0; set < 17; set++) begin
      extra[set] = line_in_set(3'd3, 8'(8'h40 + set), 27'($urandom), hash);
      env.cores[set % CORES].read(set / CORES, extra[set]);
    end
    binv_cycle = cycle;
    wait_cycles(400);

    // 16 records are busy and the 17th fill waits for one
    done = 0;
    foreach (extra[set]) begin
      if (env.cores[set % CORES].holds(extra[set])) begin
        done++;
      end
    end
    $display("cycle %0d: %0d of 17 evicting fills done, %0d records wait for SACKs, %0d BINV sent", cycle, done,
             records_waiting(), env.model.backinv_messages - binv_before);
    if (done != RECORDS) begin
      report_error($sformatf("%0d of 17 evicting fills finished while the cores held every SACK, expected %0d", done,
                             RECORDS));
    end
    if (records_waiting() != RECORDS) begin
      report_error($sformatf("%0d back-invalidation records wait for SACKs, expected all %0d", records_waiting(),
                             RECORDS));
    end
    foreach (env.model.backinv[which]) begin
      if (env.model.backinv[which].open) begin
        numbers[which] = 1;
      end
    end
    if (numbers.num() != RECORDS) begin
      report_error($sformatf("BINV used %0d different numbers, expected %0d to %0d", numbers.num(), RECORD_FIRST,
                             RECORD_FIRST + RECORDS - 1));
    end

    // STATUS counts the waiting fill's entry and no record, and shows the tracker busy
    read_reg(REG_STATUS, status);
    if (status[29:24] != 1 || status[16]) begin
      report_error($sformatf("STATUS %h with 16 records busy and one read open: %0d open entries, tracker empty %0d",
                             status, status[29:24], status[16]));
    end

    // bits 23:8 of two victims, with set bit 7 or 6 changed, which gives an empty set of the same bank
    victim = env.model.backinv[0].line;
    partial_read = victim ^ (38'd1 << 7);
    victim = env.model.backinv[1].line;
    partial_snoop = victim ^ (38'd1 << 6);
    $display("cycle %0d: read of line %h and snoop of line %h, which match two busy records in bits 23:8", cycle,
             partial_read, partial_snoop);
    env.cores[0].read(TAGS_PER_CORE - 1, partial_read);

    // core 1's read of the snooped line gets its data while the snoop waits, so the snoop must then hit core 1
    env.home_of_line(partial_snoop).hold_lines[partial_snoop] = 1;
    env.cores[1].read(TAGS_PER_CORE - 1, partial_snoop);
    wait_cycles(20);
    void'(env.home_of_line(partial_snoop).snoop(partial_snoop, 0, 1'b0));
    wait_cycles(20);
    void'(env.home_of_line(partial_snoop).release_answer(partial_snoop, 2'b11, 0));
    wait_cycles(100);
    if (env.cores[0].holds(partial_read)) begin
      report_error($sformatf("read of line %h finished while a record with the same line bits 23:8 was busy",
                             partial_read));
    end
    if (!env.home_of_line(partial_snoop).snooping(partial_snoop)) begin
      report_error($sformatf("snoop of line %h was answered while a record with the same line bits 23:8 was busy",
                             partial_snoop));
    end
    if (env.model.transactions[1][TAGS_PER_CORE - 1].halves_taken == 2'b00) begin
      report_error($sformatf("no FILL flit of core 1's read of line %h was taken while its snoop waited", partial_snoop));
    end

    // wait for every read, then check STATUS while the last record still waits for its SACK. The snoop that
    // hit core 1 may still hold its entry.
    done = 0;
    while (done < 17 && cycle < binv_cycle + 2000) begin
      wait_cycles(10);
      done = 0;
      foreach (extra[set]) begin
        if (env.cores[set % CORES].holds(extra[set])) begin
          done++;
        end
      end
    end
    while (!env.cores[0].holds(partial_read) && cycle < binv_cycle + 2000) begin
      wait_cycles(10);
    end
    if (records_waiting() == 0) begin
      report_error("every record ended before STATUS could be read with a record alone busy");
    end else begin
      read_reg(REG_STATUS, status);
      $display("cycle %0d: STATUS %h with %0d records busy and every read done", cycle, status, records_waiting());
      if (status[29:24] > (env.home_of_line(partial_snoop).snooping(partial_snoop) ? 1 : 0) || status[16]) begin
        report_error($sformatf("STATUS %h with records busy and no read open: %0d open entries, tracker empty %0d",
                               status, status[29:24], status[16]));
      end
    end
    wait_settled(3000, "evicting fills");
    for (int c = 0; c < CORES; c++) begin
      env.cores[c].answer_delay = 0;
    end
    done = 0;
    foreach (extra[set]) begin
      if (env.cores[set % CORES].holds(extra[set])) begin
        done++;
      end
    end
    if (done != 17 || !env.cores[0].holds(partial_read)) begin
      report_error($sformatf("%0d of 17 evicting fills finished after the SACKs, partial-match read done %0d", done,
                             env.cores[0].holds(partial_read)));
    end
    if (env.cores[1].tags[TAGS_PER_CORE - 1].kind != 0 || env.cores[1].holds(partial_snoop)) begin
      report_error($sformatf("core 1's read of line %h, whose data came while its snoop waited, %s", partial_snoop,
                             env.cores[1].holds(partial_snoop) ? "kept the line after the snoop" : "is still open"));
    end
    $display("cycle %0d: every fill done, %0d BINV sent", cycle, env.model.backinv_messages - binv_before);
  endtask

  // Line slots and back-invalidation records at their limits
  task automatic test_capacity();
    bit [26:0] hash;
    hash = 27'h1C0;
    bring_up();
    set_hash(hash);
    for (int c = 0; c < CORES; c++) begin
      env.cores[c].write_percent = 0;
    end
    slots_episode(0);
    slots_episode(1);
    slots_episode(2);
    records_episode(hash);
    final_checks(1'b1, 1'b0);
  endtask

  // Run race scenarios from tests/cases one after the other, each from the cores' default behaviour and
  // each followed by the quiet-bridge checks
  task automatic test_case();
    string list;
    string names[$];
    string name;
    if (!$value$plusargs("case=%s", list)) begin
      report_error("test=case needs +case=NAME or +case=NAME,NAME,...");
      return;
    end
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (name.len() != 0) begin
          names.push_back(name);
        end
        name = "";
      end else begin
        name = {name, string'(list[i])};
      end
    end
    bring_up();
    foreach (names[i]) begin
      for (int c = 0; c < CORES; c++) begin
        env.cores[c].write_percent = 0;
        env.cores[c].random_halves = 1;
        env.cores[c].reverse_halves = 0;
        env.cores[c].flit_gap = 1;
        env.cores[c].answer_delay = 0;
        env.cores[c].writeback_first = 0;
      end
      for (int d = 0; d < DIRECTIONS; d++) begin
        env.rings[d].refusals.delete();
      end
      scenario = new(env, {"tests/cases/", names[i], ".case"});
      if (scenario.hash != env.model.hash) begin
        set_hash(scenario.hash);
      end
      @(negedge clk);
      env.scenario = scenario;
      while (!scenario.done) begin
        @(negedge clk);
      end
      env.scenario = null;
      $display("cycle %0d: scenario %s finished, %0d errors so far", cycle, names[i], error_count);
      final_checks(1'b1, 1'b0);
    end
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "ring_reset": test_ring_reset();
      "ahb_reset": test_ahb_reset();
      "ahb_select": test_ahb_select();
      "registers": test_registers();
      "inject_order": test_inject_order();
      "full_filter": test_full_filter();
      "staging": test_staging();
      "staging_share": test_staging_share();
      "staging_lone": test_staging_lone();
      "inbound_drain": test_inbound_drain();
      "inbound_drain_taken": test_inbound_drain_taken();
      "full_caches": test_full_caches();
      "capacity": test_capacity();
      "case": test_case();
      default: report_error($sformatf("unknown test %s", name));
    endcase
  endtask

  // test selection and watchdog
  initial begin
    string name;
    int started;
    rst_n = 1'b0;
    hresetn = 1'b0;
    ahb_go = 1'b0;
    ahb_done = 1'b0;
    ahb_drive = 1'b0;
    ahb_state = AHB_IDLE;
    ahb_request_write = 1'b0;
    ahb_request_offset = '0;
    ahb_request_data = '0;
    ahb_result_data = '0;
    ahb_result_error = 1'b0;
    ahb_result_cut = 1'b0;
    ahb_error_first = 1'b0;
    ahb_waits = 0;
    scenario = null;
    for (int d = 0; d < DIRECTIONS; d++) begin
      in_req_v[d] = 1'b0;
      in_snp_v[d] = 1'b0;
      in_ack_v[d] = 1'b0;
      in_dat_v[d] = 1'b0;
      in_req[d] = '0;
      in_snp[d] = '0;
      in_ack[d] = '0;
      in_dat[d] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    cycle = 0;
    error_count = 0;
    env = new(STOP_ID);
    $display("test %s, ring clock period %0.3f ns, %0d tags per core", test_name, clk_period, TAGS_PER_CORE);
    if (TAGS_PER_CORE < 5 || TAGS_PER_CORE > 11) begin
      report_error($sformatf("the bench supports 5 to 11 tags per core, not %0d", TAGS_PER_CORE));
    end

    // A comma-separated list runs its tests one after the other, each from its own reset
    name = "";
    started = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        if (name.len() != 0) begin
          if (started != 0) begin
            $display("cycle %0d: test %s starts from the default settings, %0d errors so far", cycle, name,
                     error_count);
            env.default_policy();
          end
          run_test(name);
          started++;
        end
        name = "";
      end else begin
        name = {name, string'(test_name[i])};
      end
    end
    finish();
  end

  // Stop a run that hangs or that stops making progress
  initial begin
    #(200_000.0);
    report_error("watchdog: run exceeded 200 us of simulated time");
    finish();
  end

  always @(negedge clk) begin
    if (env != null && rst_n === 1'b1 && (env.open_core_tags() != 0 || env.model.open_work() != 0) &&
        cycle - env.last_progress > 3000) begin
      report_error($sformatf("watchdog: core transactions or snoops open and no bridge traffic for %s, busy:%s",
                             "3,000 cycles", env.busy_parts()));
      finish();
    end
  end

endmodule
