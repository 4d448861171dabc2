// Round-robin arbiter

module round_robin_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic [WIDTH-1:0] request,
  input  logic advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] plain_below;
  logic masked_any;

  // Mark every bit that has a set bit below it. A parallel prefix keeps this
  // at log2(WIDTH) levels, where the usual carry form would ripple.
  function automatic logic [WIDTH-1:0] below(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] prefix;
    prefix = bits << 1;
    for (int distance = 1; distance < WIDTH; distance = distance * 2) begin
      prefix = prefix | (prefix << distance);
    end
    return prefix;
  endfunction

  // pick above the last grant first, else from the bottom
  assign masked_request = request & priority_mask;
  assign masked_below = below(masked_request);
  assign plain_below = below(request);
  assign masked_any = masked_below[WIDTH-1] || masked_request[WIDTH-1];
  assign grant = masked_any ? (masked_request & ~masked_below) : (request & ~plain_below);

  // Move the priority past the grant. The bits above the lowest request are
  // the prefix already computed, so no second prefix follows the grant.
  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '1;
    end else if (advance) begin
      priority_mask <= masked_any ? masked_below : plain_below;
    end
  end

endmodule
