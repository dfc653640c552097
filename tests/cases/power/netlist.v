// Bad-input cases of scripts/lane_power.py: a register behind an input port and a hold cell, written by hand
module case_lane (clk, d, q);
 input clk;
 input d;
 output q;
 wire d_port;
 wire d_held;
 wire clk_leaf;
 BUFx2_ASAP7_75t_R input1 (.A(d), .Y(d_port));
 HB1xp67_ASAP7_75t_R hold1 (.A(d_port), .Y(d_held));
 BUFx4_ASAP7_75t_L clkbuf_leaf_0_clk (.A(clk), .Y(clk_leaf));
 SDFHx1_ASAP7_75t_L flop (.CLK(clk_leaf), .D(d_held), .SE(1'b0), .SI(1'b0), .QN(q));
endmodule
