// Cluster transaction entry

module cluster_entry
  import bluebell_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // allocation from an accepted request
  input  logic allocate,
  input  logic [3:0] allocate_opcode,
  input  logic [LINE_W-1:0] allocate_line,
  input  logic [2:0] allocate_bank,
  input  logic allocate_east,
  input  logic writeback_arriving,

  // data flits, counted per cycle
  input  logic [1:0] fill_arrived,
  input  logic fill_arrived_unique,
  input  logic fill_refused,
  input  logic [1:0] fill_sent,
  input  logic [1:0] flit_sent,

  // filter lookup
  input  logic lookup_started,
  input  logic lookup_ended,
  input  logic lookup_completed,
  input  logic [2:0] lookup_way,

  // messages taken
  input  logic request_sent,
  input  logic writeback_granted,
  input  logic answer_sent,

  // state
  output logic busy,
  output logic is_read,
  output logic is_clean_evict,
  output logic [LINE_W-1:0] line,
  output logic [2:0] bank,
  output logic east,
  output logic fill_unique,
  output logic [2:0] way,

  // wants
  output logic lookup_request,
  output logic request_want,
  output logic answer_want,

  // views for the data units and the address match
  output logic read_open,
  output logic data_expected,
  output logic snoop_block,
  output logic fill_block,
  output logic way_busy,
  output logic fill_in_flight,
  output logic writeback_unsent
);

  logic request_pending;
  logic lookup_done;
  logic lookup_in_flight;
  logic [1:0] arrived;
  logic refused;
  logic [1:0] sent;
  logic [1:0] sent_next;
  logic read_finished;
  logic busy_next;
  logic data_expected_next;
  logic gated_clk;

  // count flits sent to the core (read) or to the home (writeback)
  assign sent_next = sent + (is_read ? fill_sent : flit_sent);
  assign read_finished = is_read && sent_next == 2'd2;

  // update state
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      is_read <= 1'b0;
      is_clean_evict <= 1'b0;
      request_pending <= 1'b0;
      writeback_unsent <= 1'b0;
      lookup_done <= 1'b0;
      lookup_in_flight <= 1'b0;
      arrived <= 2'd0;
      refused <= 1'b0;
      sent <= 2'd0;
    end else if (allocate) begin
      busy <= 1'b1;
      is_read <= allocate_opcode == OP_RD;
      is_clean_evict <= allocate_opcode == OP_CE;
      request_pending <= allocate_opcode != OP_CE;
      writeback_unsent <= allocate_opcode == OP_WB;
      lookup_done <= 1'b0;
      lookup_in_flight <= 1'b0;
      arrived <= 2'd0;
      refused <= 1'b0;
      sent <= 2'd0;
    end else begin
      if (read_finished || answer_sent) begin
        busy <= 1'b0;
      end
      if (request_sent) begin
        request_pending <= 1'b0;
      end
      if (writeback_granted) begin
        writeback_unsent <= 1'b0;
      end
      if (lookup_started) begin
        lookup_in_flight <= 1'b1;
      end else if (lookup_ended) begin
        lookup_in_flight <= 1'b0;
      end
      if (lookup_completed) begin
        lookup_done <= 1'b1;
      end
      if (fill_refused) begin
        refused <= 1'b1;
      end
      arrived <= arrived + fill_arrived;
      sent <= sent_next;
    end
  end

  // keep the unique grant of the first fill flit
  always_ff @(posedge clk) begin
    if (fill_arrived != 2'd0 && arrived == 2'd0) begin
      fill_unique <= fill_arrived_unique;
    end
  end

  // record the way of the fill
  always_ff @(posedge clk) begin
    if (lookup_completed) begin
      way <= lookup_way;
    end
  end

  // hold address, bank and home direction
  clock_gate gate (
    .clk(clk),
    .enable(allocate),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    line <= allocate_line;
    bank <= allocate_bank;
    east <= allocate_east;
  end

  // derive wants
  assign lookup_request = busy && !lookup_done && !lookup_in_flight && (!is_read || arrived != 2'd0);
  assign request_want = busy && request_pending;
  assign answer_want = busy && !is_read && lookup_done && (is_clean_evict || (!writeback_unsent && sent == 2'd2));

  // derive views for the data units and the match
  assign read_open = busy && is_read && !request_pending && arrived != 2'd2;

  // Register data_expected a cycle ahead, because the staging ready reads it
  // and reaches the cluster stops' grants. A WB entering the request register
  // counts already, since its first flit can reach staging a cycle after it.
  assign busy_next = allocate || (busy && !read_finished && !answer_sent);
  assign data_expected_next = allocate ? allocate_opcode == OP_WB : (busy_next && !is_read && !is_clean_evict && sent_next != 2'd2) || (writeback_arriving && !busy_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      data_expected <= 1'b0;
    end else begin
      data_expected <= data_expected_next;
    end
  end

  // A refused FILL flit circulates, and a SNP that its home sent after it
  // could overtake it, so a refusal blocks snoops as an arrival does.
  // A WB blocks snoops of its line until the ring takes its request, so that
  // no SRSP reaches the home ahead of it.
  assign snoop_block = busy && ((is_read && (arrived != 2'd0 || refused)) || writeback_unsent);
  // A fill waits behind an unfinished clear of its line, so that a core's
  // clean-evict or writeback never lands after its own next fill.
  assign fill_block = busy && !is_read && !lookup_done;
  assign way_busy = busy && is_read && lookup_done;
  assign fill_in_flight = busy && is_read && lookup_in_flight;

endmodule
