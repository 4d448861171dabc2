// Snoop or back-invalidation entry

module invalidation_entry
  import bluebell_pkg::*;
#(
  parameter int NUMBER = 0,
  parameter bit BACKINV = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // allocation from a lookup result
  input  logic allocate,
  input  logic [LINE_W-1:0] allocate_line,
  input  logic [3:0] allocate_presence,
  input  logic allocate_unique,
  input  logic [4:0] allocate_source,
  input  logic [5:0] allocate_txn,
  input  logic allocate_east,

  // progress
  input  logic [3:0] message_sent,
  input  logic [3:0] sack_v,
  input  logic [3:0] sack_dirty,
  input  logic [1:0] flit_sent,
  input  logic response_sent,
  input  logic writeback_granted,

  // state
  output logic busy,
  output logic [LINE_W-1:0] line,
  output logic line_unique,
  output logic east,
  output logic [4:0] destination,
  output logic [5:0] txn,
  output logic dirty,

  // wants
  output logic [3:0] message_want,
  output logic [3:0] sack_expected,
  output logic response_want,
  output logic data_expected
);

  logic [3:0] message_pending;
  logic [3:0] sack_pending;
  logic response_done;
  logic writeback_left;
  logic [1:0] flits;
  logic sacks_done;
  logic flits_done;
  logic finished;
  logic gated_clk;

  assign sacks_done = sack_pending == 4'd0;
  assign flits_done = flits == 2'd2;

  // A snoop entry ends with its SRSP. A back-invalidation ends on its last
  // SACK, or when a core answered dirty, once the ring has taken its WB and
  // both flits. Its snoop stall lasts until then, so no SRSP of the victim
  // line can reach the home ahead of the WB.
  assign finished = BACKINV ? (sacks_done && (!dirty || (response_done && writeback_left && flits_done))) : response_sent;

  // update state
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      message_pending <= 4'd0;
      sack_pending <= 4'd0;
      dirty <= 1'b0;
      response_done <= 1'b0;
      writeback_left <= 1'b0;
      flits <= 2'd0;
    end else if (allocate) begin
      busy <= 1'b1;
      message_pending <= allocate_presence;
      sack_pending <= allocate_presence;
      dirty <= 1'b0;
      response_done <= 1'b0;
      writeback_left <= 1'b0;
      flits <= 2'd0;
    end else begin
      if (finished) begin
        busy <= 1'b0;
      end
      message_pending <= message_pending & ~message_sent;
      sack_pending <= sack_pending & ~sack_v;
      if ((sack_v & sack_dirty) != 4'd0) begin
        dirty <= 1'b1;
      end
      if (response_sent) begin
        response_done <= 1'b1;
      end
      if (writeback_granted) begin
        writeback_left <= 1'b1;
      end
      flits <= flits + flit_sent;
    end
  end

  // hold line and answer fields
  clock_gate gate (
    .clk(clk),
    .enable(allocate),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  generate
    if (BACKINV) begin : backinv
      always_ff @(posedge gated_clk) begin
        line <= allocate_line;
        line_unique <= allocate_unique;
        east <= allocate_east;
      end

      assign destination = home_stop(line);
      assign txn = 6'(NUMBER);
    end else begin : snoop
      always_ff @(posedge gated_clk) begin
        line <= allocate_line;
        line_unique <= allocate_unique;
        east <= allocate_east;
        destination <= allocate_source;
        txn <= allocate_txn;
      end
    end
  endgenerate

  // derive wants
  assign message_want = busy ? message_pending : 4'd0;
  assign sack_expected = busy ? (sack_pending & ~message_pending) : 4'd0;

  // Expect flits from allocation while the line is unique, not from the dirty
  // SACK, because a core's WBDAT may reach staging before its SACK is seen.
  assign data_expected = busy && line_unique && !(sacks_done && !dirty) && !flits_done;

  generate
    if (BACKINV) begin : backinv_response
      assign response_want = busy && dirty && !response_done;
    end else begin : snoop_response
      assign response_want = busy && sacks_done && (!dirty || flits_done);
    end
  endgenerate

endmodule
