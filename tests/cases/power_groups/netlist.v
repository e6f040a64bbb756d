// written for the power_groups test: a clock pad, a tree buffer, a dummy load, a clock gate, two
// registers and a gate between them; a macro on the buffered clock
module kingfisher (clk, d, q);
 input clk;
 input d;
 output q;
 wire clk_core;
 wire clk_buf;
 wire gclk;
 wire n1;
 wire n2;
 sg13g2_IOPadIn u_clk_pad (.pad(clk), .p2c(clk_core));
 sg13g2_buf_16 clkbuf_0 (.A(clk_core), .X(clk_buf));
 sg13g2_inv_1 clkload0 (.A(clk_buf));
 sg13g2_slgcp_1 u_gate (.GATE(n2), .SCE(d), .CLK(clk_buf), .GCLK(gclk));
 sg13g2_sdfrbpq_1 r0 (.CLK(gclk), .D(d), .Q(n1));
 sg13g2_nand2_1 g0 (.A(n1), .B(d), .Y(n2));
 sg13g2_sdfrbpq_1 r1 (.CLK(clk_buf), .D(n2), .Q(q));
 RM_IHPSG13_2P_256x32_c2_bm_bist u_ram (.A_CLK(clk_buf), .A_DIN(n1));
endmodule
