// Ring injection queue

module inject_queue #(
  parameter int WIDTH = 16,
  parameter bit GATED = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic offer,
  input  logic [WIDTH-1:0] offer_data,
  input  logic grant,
  output logic loaded,
  output logic message_v,
  output logic [WIDTH-1:0] message
);

  logic [1:0] count;
  logic write_slot;
  logic read_slot;
  logic [1:0][WIDTH-1:0] slot;

  // Two slots let a message load whenever one is free, so the ring stop's
  // grant reaches only this queue's pointers and never the wide pick.
  assign loaded = offer && count != 2'd2;

  // move pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      count <= count + 2'(loaded) - 2'(grant);
      if (loaded) begin
        write_slot <= !write_slot;
      end
      if (grant) begin
        read_slot <= !read_slot;
      end
    end
  end

  // write slots
  for (genvar s = 0; s < 2; s++) begin : slots
    logic write;
    logic [WIDTH-1:0] value;

    assign write = loaded && (write_slot == 1'(s));

    if (GATED) begin : gated
      logic gated_clk;

      clock_gate gate (
        .clk(clk),
        .enable(write),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= offer_data;
      end
    end else begin : plain
      always_ff @(posedge clk) begin
        if (write) begin
          value <= offer_data;
        end
      end
    end

    assign slot[s] = value;
  end

  // present the oldest message
  assign message_v = count != 2'd0;
  assign message = slot[read_slot];

endmodule
