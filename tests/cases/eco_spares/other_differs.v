// Patched: u_blk.shared_target changes, and so does u_blk.other, which is not listed
module hrre_demo (clk, scan_en, scan_in, in_a, in_b, in_c, in_d, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input in_a;
  input in_b;
  input in_c;
  input in_d;
  output scan_out;

  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  wire _09_;

  DFFHQNx1_ASAP7_75t_L \u_blk.flag  (
    .QN(_00_),
    .CLK(clk),
    .D(in_d)
  );
  OR2x2_ASAP7_75t_L _10_ (.A(in_a), .B(in_b), .Y(_01_));
  XOR2x1_ASAP7_75t_L _11_ (.A(_01_), .B(in_d), .Y(_02_));
  NAND2x1_ASAP7_75t_L _12_ (.A(in_b), .B(_00_), .Y(_03_));
  XOR2x1_ASAP7_75t_L _14_ (.A(in_c), .B(in_a), .Y(_07_));
  DFFHQNx1_ASAP7_75t_L \u_blk.other  (
    .QN(_04_),
    .CLK(clk),
    .D(_01_)
  );
  DFFHQNx1_ASAP7_75t_L \u_blk.shared_target  (
    .QN(_05_),
    .CLK(clk),
    .D(_02_)
  );
  DFFHQNx1_ASAP7_75t_L \u_blk.term_target  (
    .QN(_06_),
    .CLK(clk),
    .D(_03_)
  );
  DFFHQNx1_ASAP7_75t_L \u_blk.lone_target  (
    .QN(scan_out),
    .CLK(clk),
    .D(_07_)
  );
endmodule
