// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst = !second_stage;

endmodule
