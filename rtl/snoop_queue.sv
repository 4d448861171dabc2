// Global snoop queue

module snoop_queue
  import bluebell_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [4:0] stop_id,
  input  logic [TAG_W-1:0] hash_mask,

  // accepted snoops
  input  logic push,
  input  logic [SNP_W-1:0] push_message,
  output logic full,
  output logic empty,

  // head
  output logic head_request,
  output logic [LINE_W-1:0] head_line,
  output logic [2:0] head_bank,
  output logic [4:0] head_source,
  output logic [5:0] head_txn,
  output logic head_east,

  // lookup of the head
  input  logic lookup_started,
  input  logic lookup_ended,
  input  logic pop
);

  localparam int SLOT_W = LINE_W + 3 + 5 + 6 + 1;

  logic [1:0] count;
  logic write_slot;
  logic read_slot;
  logic in_flight;
  logic [LINE_W-1:0] push_line;
  logic [4:0] push_source;
  logic [SLOT_W-1:0] push_slot;
  logic [1:0][SLOT_W-1:0] slot;
  logic [SLOT_W-1:0] head;

  assign full = count == 2'd2;
  assign empty = count == 2'd0;

  // Precompute bank and answer direction
  assign push_line = push_message[ADDR_HI:ADDR_LO];
  assign push_source = push_message[SRC_HI:SRC_LO];
  assign push_slot = {push_line, bank_of(push_line, hash_mask), push_source, push_message[TXN_HI:TXN_LO], go_east(stop_id, push_source)};

  // write slots
  for (genvar s = 0; s < 2; s++) begin : slots
    logic gated_clk;
    logic write;
    logic [SLOT_W-1:0] value;

    assign write = push && (write_slot == 1'(s));

    clock_gate gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= push_slot;
    end

    assign slot[s] = value;
  end

  // move pointers, count and lookup state
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      if (push) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
      if (lookup_started) begin
        in_flight <= 1'b1;
      end else if (lookup_ended) begin
        in_flight <= 1'b0;
      end
    end
  end

  // read the head
  assign head = slot[read_slot];
  assign {head_line, head_bank, head_source, head_txn, head_east} = head;
  assign head_request = !empty && !in_flight;

endmodule
