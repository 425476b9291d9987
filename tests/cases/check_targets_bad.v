// ----------------------------------------------------------------------------
// check_targets_bad.v  netlists over the SLVT share, short of macros
// ----------------------------------------------------------------------------

module mfc_partition (clk, a, y);
 input clk;
 input a;
 output y;
 wire n1;
 wire n2;
 wire [63:0] data;
 INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
 INVx1_ASAP7_75t_SL u_inv1 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(y));
 TAPCELL_ASAP7_75t_R u_tap ();
 fakeram_256x64 u_bank0 (.clk(clk), .ce_in(a), .we_in(1'b0), .addr_in(8'h00), .wd_in(64'h0), .rd_out(data));
endmodule

module mfc_top (clk, a, y);
 input clk;
 input a;
 output y;
 wire n1;
 INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
 BUFx2_ASAP7_75t_R u_buf (.A(n1), .Y(y));
 mfc_partition u_partition0 (.clk(clk), .a(a), .y());
endmodule
