// ----------------------------------------------------------------------------
// scan_shift_bad.v  three chains, one sound, one stuck, one open
// ----------------------------------------------------------------------------

module mfc_partition (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;
 wire a0;
 wire a1;
 wire a2;
 wire b0;
 wire b1;
 wire b2;
 wire c0;
 wire c1;

 // Chain 0
 SDFHx1_ASAP7_75t_R u_a0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_R u_a1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(a0), .QN(a1));
 INVx1_ASAP7_75t_L u_a_inv (.A(a1), .Y(a2));
 SDFHx1_ASAP7_75t_R u_a2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(a2), .QN(scan_out[0]));

 // Chain 1, its middle flop held in capture
 SDFHx1_ASAP7_75t_R u_b0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_R u_b1 (.CLK(clk), .D(1'b0), .SE(1'b0), .SI(b0), .QN(b1));
 BUFx2_ASAP7_75t_R u_b_buf (.A(b1), .Y(b2));
 SDFHx1_ASAP7_75t_R u_b2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(b2), .QN(scan_out[1]));

 // Chain 2, its output tied low
 SDFHx1_ASAP7_75t_R u_c0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(c0));
 SDFHx1_ASAP7_75t_R u_c1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c0), .QN(c1));
 assign scan_out[2] = 1'b0;
endmodule
