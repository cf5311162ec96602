/* Synthesis of the changed design, in the form Yosys writes */

module top(a, b, c, clk, en, rst_n, scan_en, scan_in, t, x);
  input a;
  wire a;
  input b;
  wire b;
  input c;
  wire c;
  input clk;
  wire clk;
  input en;
  wire en;
  input rst_n;
  wire rst_n;
  input scan_en;
  wire scan_en;
  input scan_in;
  wire scan_in;
  input t;
  wire t;
  input [15:0] x;
  wire [15:0] x;
  wire _100_;
  wire _101_;
  wire _102_;
  wire _103_;
  wire _104_;
  wire _105_;
  wire _106_;
  wire _120_;
  wire _121_;
  wire _122_;
  wire _123_;
  wire _124_;
  wire _125_;
  wire _126_;
  wire _127_;
  wire _130_;
  wire _131_;
  wire _132_;
  wire _133_;
  wire _134_;
  wire _135_;
  wire _136_;
  wire r0;
  wire r1;
  wire r2;
  wire r3;
  wire r4;
  wire \u_sync.meta ;
  wire \u_sync.q ;
  sg13g2_nor2b_1 _200_ (
    .A(b),
    .B_N(a),
    .Y(_100_)
  );
  sg13g2_xor2_1 _201_ (
    .A(r0),
    .B(c),
    .X(_101_)
  );
  sg13g2_or2_1 _202_ (
    .A(a),
    .B(c),
    .X(_102_)
  );
  sg13g2_tiehi _203_ (
    .L_HI(_103_)
  );
  sg13g2_and2_1 _204_ (
    .A(r2),
    .B(en),
    .X(_104_)
  );
  sg13g2_nor2b_1 _205_ (
    .A(\u_sync.q ),
    .B_N(_104_),
    .Y(_105_)
  );
  sg13g2_inv_1 _220_ (
    .A(x[2]),
    .Y(_120_)
  );
  sg13g2_inv_1 _221_ (
    .A(x[3]),
    .Y(_121_)
  );
  sg13g2_inv_1 _222_ (
    .A(x[4]),
    .Y(_122_)
  );
  sg13g2_inv_1 _223_ (
    .A(x[5]),
    .Y(_123_)
  );
  sg13g2_inv_1 _224_ (
    .A(x[9]),
    .Y(_124_)
  );
  sg13g2_inv_1 _225_ (
    .A(x[11]),
    .Y(_125_)
  );
  sg13g2_inv_1 _226_ (
    .A(x[12]),
    .Y(_126_)
  );
  sg13g2_inv_1 _227_ (
    .A(x[14]),
    .Y(_127_)
  );
  sg13g2_nand4_1 _230_ (
    .A(x[0]),
    .B(x[1]),
    .C(_120_),
    .D(_121_),
    .Y(_130_)
  );
  sg13g2_nand4_1 _231_ (
    .A(_122_),
    .B(_123_),
    .C(x[6]),
    .D(x[7]),
    .Y(_131_)
  );
  sg13g2_nand4_1 _232_ (
    .A(x[8]),
    .B(_124_),
    .C(x[10]),
    .D(_125_),
    .Y(_132_)
  );
  sg13g2_nand4_1 _233_ (
    .A(_126_),
    .B(x[13]),
    .C(_127_),
    .D(x[15]),
    .Y(_133_)
  );
  sg13g2_nor4_1 _234_ (
    .A(_130_),
    .B(_131_),
    .C(_132_),
    .D(_133_),
    .Y(_134_)
  );
  sg13g2_and2_1 _235_ (
    .A(_134_),
    .B(en),
    .X(_135_)
  );
  sg13g2_nor2b_1 _236_ (
    .A(t),
    .B_N(_135_),
    .Y(_136_)
  );
  sg13g2_dfrbpq_1 \r0$_DFF_PN0_  (
    .CLK(clk),
    .D(_100_),
    .Q(r0),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \r1$_DFF_PN0_  (
    .CLK(x[0]),
    .D(_101_),
    .Q(r1),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \r2$_DFF_P_  (
    .CLK(clk),
    .D(_102_),
    .Q(r2),
    .RESET_B(_103_)
  );
  sg13g2_dfrbpq_1 \r4$_DFF_PN0_  (
    .CLK(clk),
    .D(_105_),
    .Q(r4),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \r3[0]$_DFF_PN0_  (
    .CLK(clk),
    .D(_136_),
    .Q(r3),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_sync.meta$_DFF_PN0_  (
    .CLK(clk),
    .D(c),
    .Q(\u_sync.meta ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_sync.q$_DFF_PN0_  (
    .CLK(clk),
    .D(\u_sync.meta ),
    .Q(\u_sync.q ),
    .RESET_B(rst_n)
  );
endmodule
