module held_case (a,
    test_mode,
    clk,
    scan_en,
    y,
    scan_in,
    scan_out);
 input a;
 input test_mode;
 input clk;
 input scan_en;
 output y;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire ck;
 wire se;
 wire tm;
 wire tmn;
 wire rd0;
 wire rdb;
 wire word;
 wire q1n;

 BUFx2_ASAP7_75t_L clock_buffer (.A(clk),
    .Y(ck));
 BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en),
    .Y(se));
 BUFx2_ASAP7_75t_L mode_buffer (.A(test_mode),
    .Y(tm));
 INVx1_ASAP7_75t_L mode_inverter (.A(tm),
    .Y(tmn));
 fakeram7_256x256 sram (.rd_out(rd0),
    .wd_in(scan_out[0]),
    .clk(ck),
    .ce_in(tmn));
 BUFx2_ASAP7_75t_L read_buffer (.A(rd0),
    .Y(rdb));
 AO22x1_ASAP7_75t_L bypass (.A1(rdb),
    .A2(tmn),
    .B1(scan_out[0]),
    .B2(tm),
    .Y(word));
 SDFHx1_ASAP7_75t_L \f1$_DFF_P_  (.CLK(ck),
    .QN(q1n),
    .D(word),
    .SE(se),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \f0$_DFF_P_  (.CLK(ck),
    .QN(scan_out[0]),
    .D(a),
    .SE(se),
    .SI(q1n));
 INVx1_ASAP7_75t_L g_inv (.A(q1n),
    .Y(y));
endmodule
