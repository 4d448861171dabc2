// Scan chains with one inverted and one broken chain

module scan_chains_faulty (clk,
    rst_n,
    scan_clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_clk;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire test_mode_n;
 wire root_clk;
 wire leaf_clk;
 wire gated_clk;
 wire enable_low;
 wire tie_low;
 wire scan_in_0;
 wire \chain0.q[0] ;
 wire \chain0.q[1] ;
 wire \chain0.q[2] ;
 wire \chain1.q[0] ;
 wire \chain1.q[1] ;
 wire \chain1.q[2] ;
 wire \chain1.q[3] ;
 wire chain1_hold;
 wire \chain2.q[0] ;
 wire \chain2.q[1] ;
 wire \chain2.q[2] ;
 wire chain2_inverted;
 wire \chain3.q[0] ;
 wire \chain3.q[1] ;
 wire \chain3.q[2] ;
 wire data_0;
 wire data_1;

 // clock mux, tree and gate
 INVx1_ASAP7_75t_L mux_inverter (.A(test_mode),
    .Y(test_mode_n));
 AO22x1_ASAP7_75t_L mux (.A1(test_mode),
    .A2(scan_clk),
    .B1(test_mode_n),
    .B2(clk),
    .Y(root_clk));
 BUFx4_ASAP7_75t_L clock_buffer (.A(root_clk),
    .Y(leaf_clk));
 TIELOx1_ASAP7_75t_L enable_tie (.L(enable_low));
 ICGx1_ASAP7_75t_L clock_gate (.CLK(leaf_clk),
    .ENA(enable_low),
    .SE(scan_en),
    .GCLK(gated_clk));

 // functional data
 NAND2xp5_ASAP7_75t_L data_gate_0 (.A(rst_n),
    .B(\chain0.q[2] ),
    .Y(data_0));
 NOR2xp33_ASAP7_75t_L data_gate_1 (.A(rst_n),
    .B(\chain1.q[3] ),
    .Y(data_1));

 // chain 0, in through a buffer and out through the gated leaf
 BUFx2_ASAP7_75t_L scan_in_buffer (.A(scan_in[0]),
    .Y(scan_in_0));
 SDFHx1_ASAP7_75t_L \chain0.flop[0]  (.CLK(leaf_clk),
    .D(data_0),
    .SE(scan_en),
    .SI(scan_in_0),
    .QN(\chain0.q[0] ));
 SDFHx2_ASAP7_75t_SL \chain0.flop[1]  (.CLK(leaf_clk),
    .D(data_1),
    .SE(scan_en),
    .SI(\chain0.q[0] ),
    .QN(\chain0.q[1] ));
 SDFHx1_ASAP7_75t_L \chain0.flop[2]  (.CLK(gated_clk),
    .D(data_0),
    .SE(scan_en),
    .SI(\chain0.q[1] ),
    .QN(\chain0.q[2] ));
 BUFx2_ASAP7_75t_L scan_out_buffer (.A(\chain0.q[2] ),
    .Y(scan_out[0]));

 // chain 1, with a hold buffer and an assigned output
 SDFHx1_ASAP7_75t_L \chain1.flop[0]  (.CLK(gated_clk),
    .D(data_1),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(\chain1.q[0] ));
 SDFHx1_ASAP7_75t_L \chain1.flop[1]  (.CLK(leaf_clk),
    .D(data_0),
    .SE(scan_en),
    .SI(\chain1.q[0] ),
    .QN(\chain1.q[1] ));
 HB1xp67_ASAP7_75t_L hold_buffer (.A(\chain1.q[1] ),
    .Y(chain1_hold));
 SDFHx3_ASAP7_75t_L \chain1.flop[2]  (.CLK(leaf_clk),
    .D(data_1),
    .SE(scan_en),
    .SI(chain1_hold),
    .QN(\chain1.q[2] ));
 SDFHx1_ASAP7_75t_L \chain1.flop[3]  (.CLK(gated_clk),
    .D(data_0),
    .SE(scan_en),
    .SI(\chain1.q[2] ),
    .QN(\chain1.q[3] ));

 // chain 2, with an inverter that the flops do not account for
 SDFHx1_ASAP7_75t_L \chain2.flop[0]  (.CLK(leaf_clk),
    .D(data_0),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(\chain2.q[0] ));
 SDFHx1_ASAP7_75t_L \chain2.flop[1]  (.CLK(leaf_clk),
    .D(data_1),
    .SE(scan_en),
    .SI(\chain2.q[0] ),
    .QN(\chain2.q[1] ));
 INVx1_ASAP7_75t_L extra_inverter (.A(\chain2.q[1] ),
    .Y(chain2_inverted));
 SDFHx1_ASAP7_75t_L \chain2.flop[2]  (.CLK(gated_clk),
    .D(data_0),
    .SE(scan_en),
    .SI(chain2_inverted),
    .QN(\chain2.q[2] ));

 // chain 3, broken after its first flop by a tied scan input
 TIELOx1_ASAP7_75t_L scan_tie (.L(tie_low));
 SDFHx1_ASAP7_75t_L \chain3.flop[0]  (.CLK(leaf_clk),
    .D(data_1),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(\chain3.q[0] ));
 SDFHx1_ASAP7_75t_L \chain3.flop[1]  (.CLK(leaf_clk),
    .D(data_0),
    .SE(scan_en),
    .SI(tie_low),
    .QN(\chain3.q[1] ));
 SDFHx1_ASAP7_75t_L \chain3.flop[2]  (.CLK(gated_clk),
    .D(data_1),
    .SE(scan_en),
    .SI(\chain3.q[1] ),
    .QN(\chain3.q[2] ));

 assign scan_out[1] = \chain1.q[3] ;
 assign scan_out[2] = \chain2.q[2] ;
 assign scan_out[3] = \chain3.q[2] ;
endmodule
