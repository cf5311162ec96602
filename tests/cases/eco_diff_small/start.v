module top (a,
    b,
    c,
    clk,
    en,
    rst_n,
    scan_en,
    scan_in,
    t,
    x);
 input a;
 input b;
 input c;
 input clk;
 input en;
 input rst_n;
 input scan_en;
 input scan_in;
 input t;
 input [15:0] x;

 wire clknet_0_clk;
 wire rst_buf;
 wire n10;
 wire n11;
 wire n12;
 wire n12d;
 wire n13;
 wire n15;
 wire r0;
 wire r1;
 wire r2;
 wire r3;
 wire r4;
 wire _r2q_;
 wire nx2;
 wire nx3;
 wire nx4;
 wire nx5;
 wire nx9;
 wire nx11;
 wire nx12;
 wire nx14;
 wire d0;
 wire d1;
 wire d2;
 wire d3;
 wire dec;
 wire e1;

 sg13g2_antennanp ANTENNA_1 (.A(n10));
 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_buf_4 rstbuf (.A(rst_n),
    .X(rst_buf));
 sg13g2_nand2_1 _10_ (.A(a),
    .B(b),
    .Y(n10));
 sg13g2_inv_1 _11_ (.A(n10),
    .Y(n11));
 sg13g2_xor2_1 _12_ (.A(r0),
    .B(c),
    .X(n12));
 sg13g2_dlygate4sd3_1 hold1 (.A(n12),
    .X(n12d));
 sg13g2_nor2_1 _13_ (.A(a),
    .B(c),
    .Y(n13));
 sg13g2_inv_1 _14_ (.A(_r2q_),
    .Y(r2));
 sg13g2_and2_1 _15_ (.A(r2),
    .B(en),
    .X(n15));
 sg13g2_inv_1 _20_ (.A(x[2]),
    .Y(nx2));
 sg13g2_inv_1 _21_ (.A(x[3]),
    .Y(nx3));
 sg13g2_inv_1 _22_ (.A(x[4]),
    .Y(nx4));
 sg13g2_inv_1 _23_ (.A(x[5]),
    .Y(nx5));
 sg13g2_inv_1 _24_ (.A(x[9]),
    .Y(nx9));
 sg13g2_inv_1 _25_ (.A(x[11]),
    .Y(nx11));
 sg13g2_inv_1 _26_ (.A(x[12]),
    .Y(nx12));
 sg13g2_inv_1 _27_ (.A(x[14]),
    .Y(nx14));
 sg13g2_nand4_1 _30_ (.A(x[0]),
    .B(x[1]),
    .C(nx2),
    .D(nx3),
    .Y(d0));
 sg13g2_nand4_1 _31_ (.A(nx4),
    .B(nx5),
    .C(x[6]),
    .D(x[7]),
    .Y(d1));
 sg13g2_nand4_1 _32_ (.A(x[8]),
    .B(nx9),
    .C(x[10]),
    .D(nx11),
    .Y(d2));
 sg13g2_nand4_1 _33_ (.A(nx12),
    .B(x[13]),
    .C(nx14),
    .D(x[15]),
    .Y(d3));
 sg13g2_nor4_1 _34_ (.A(d0),
    .B(d1),
    .C(d2),
    .D(d3),
    .Y(dec));
 sg13g2_and2_1 _35_ (.A(dec),
    .B(en),
    .X(e1));
 sg13g2_sdfrbpq_1 \r0$_DFF_PN0_  (.Q(r0),
    .CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .D(n11),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \r1$_DFF_PN0_  (.Q(r1),
    .CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .SCD(r0),
    .D(n12d),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \r2$_DFF_PN1_  (.Q(_r2q_),
    .CLK(clknet_0_clk),
    .RESET_B(rst_buf),
    .SCD(r1),
    .D(n13),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \r4$_DFF_PN0_  (.Q(r4),
    .CLK(clknet_0_clk),
    .RESET_B(rst_buf),
    .SCD(_r2q_),
    .D(n15),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \r3[0]$_DFF_PN0_  (.Q(r3),
    .CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .SCD(r4),
    .D(e1),
    .SCE(scan_en));
endmodule
