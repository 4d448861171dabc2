// Filter SRAM

module filter_sram (
  input  logic clk,
  input  logic [7:0] addr_in,
  input  logic ce_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  fakeram7_256x256 u_memory (
    .clk(clk),
    .addr_in(addr_in),
    .ce_in(ce_in),
    .we_in(we_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule
