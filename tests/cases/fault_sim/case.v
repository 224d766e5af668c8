module fault_case (a,
    b,
    clk,
    scan_en,
    y,
    scan_in,
    scan_out);
 input a;
 input b;
 input clk;
 input scan_en;
 output y;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire ck;
 wire se;
 wire si0;
 wire si2;
 wire gck;
 wire en;
 wire n1;
 wire n2;
 wire n3;
 wire q0n;
 wire q1n;
 wire spare_g00_tie_net;

 BUFx2_ASAP7_75t_L clock_buffer (.A(clk),
    .Y(ck));
 BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en),
    .Y(se));
 BUFx2_ASAP7_75t_L port_buffer (.A(scan_in[0]),
    .Y(si0));
 BUFx2_ASAP7_75t_L hop_buffer (.A(q1n),
    .Y(si2));
 ICGx2_ASAP7_75t_L \gate.icg  (.ENA(en),
    .GCLK(gck),
    .SE(se),
    .CLK(ck));
 SDFHx1_ASAP7_75t_L \f0$_DFF_P_  (.CLK(ck),
    .QN(q0n),
    .D(n1),
    .SE(se),
    .SI(si0));
 SDFHx1_ASAP7_75t_L \f1$_DFF_P_  (.CLK(gck),
    .QN(q1n),
    .D(n2),
    .SE(se),
    .SI(q0n));
 SDFHx1_ASAP7_75t_L \f2$_DFF_P_  (.CLK(gck),
    .QN(scan_out[0]),
    .D(n3),
    .SE(se),
    .SI(si2));
 NAND2x1_ASAP7_75t_L g_nand (.A(a),
    .B(b),
    .Y(n1));
 NOR2x1_ASAP7_75t_L g_nor (.A(q0n),
    .B(a),
    .Y(n2));
 XOR2x1_ASAP7_75t_L g_xor (.A(q1n),
    .B(b),
    .Y(n3));
 AND2x2_ASAP7_75t_L g_and (.A(b),
    .B(b),
    .Y(en));
 INVx1_ASAP7_75t_L g_inv (.A(scan_out[0]),
    .Y(y));
 TIELOx1_ASAP7_75t_L spare_g00_tie (.L(spare_g00_tie_net));
 NOR2x1_ASAP7_75t_L spare_g00_nor2_1 (.A(spare_g00_tie_net),
    .B(spare_g00_tie_net));
endmodule
