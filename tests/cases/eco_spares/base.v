// Base layout's netlist: four changed-register candidates and two spare groups
module hrre_demo (clk, scan_en, scan_in, in_a, in_b, in_c, in_d, scan_out, prev_out);
  input clk;
  input scan_en;
  input scan_in;
  input in_a;
  input in_b;
  input in_c;
  input in_d;
  output scan_out;
  output prev_out;

  wire q_flag;
  wire n_a;
  wire n_b;
  wire q_other;
  wire q_shared;
  wire n_t;
  wire q_term;
  wire n_l;
  wire n_l2;
  wire q_lone;
  wire q_spare_west;
  wire spare_west_0_low;
  wire spare_east_0_low;
  wire spare_east_0_buf_y;

  SDFHx1_ASAP7_75t_L \u_blk.flag  (.CLK(clk), .D(in_d), .SE(scan_en), .SI(scan_in), .QN(q_flag));

  // gate_a also drives u_blk.other
  AND2x2_ASAP7_75t_L gate_a (.A(in_a), .B(in_b), .Y(n_a));
  OR2x2_ASAP7_75t_L gate_b (.A(n_a), .B(in_c), .Y(n_b));
  SDFHx1_ASAP7_75t_L \u_blk.other  (.CLK(clk), .D(n_a), .SE(scan_en), .SI(q_flag), .QN(q_other));
  SDFHx1_ASAP7_75t_L \u_blk.shared_target  (.CLK(clk), .D(n_b), .SE(scan_en), .SI(q_other), .QN(q_shared));

  NAND2x1_ASAP7_75t_L gate_t (.A(in_b), .B(q_flag), .Y(n_t));
  SDFHx1_ASAP7_75t_L \u_blk.term_target  (.CLK(clk), .D(n_t), .SE(scan_en), .SI(q_shared), .QN(q_term));

  // hold_buf was added by the layout
  XOR2x1_ASAP7_75t_L gate_l (.A(in_a), .B(in_c), .Y(n_l));
  BUFx2_ASAP7_75t_L hold_buf (.A(n_l), .Y(n_l2));
  SDFHx1_ASAP7_75t_L \u_blk.lone_target  (.CLK(clk),
    .D(n_l2),
    .SE(scan_en),
    .SI(q_term),
    .QN(q_lone));

  // spare group west; nand0 was taken by an earlier change
  TIELOx1_ASAP7_75t_L spare_west_0_tie (.L(spare_west_0_low));
  INVx1_ASAP7_75t_L spare_west_0_inv0 (.A(spare_west_0_low), .Y());
  INVx1_ASAP7_75t_L spare_west_0_inv1 (.A(spare_west_0_low), .Y());
  NAND2x1_ASAP7_75t_L spare_west_0_nand0 (.A(in_a), .B(spare_west_0_low), .Y());
  NAND2x1_ASAP7_75t_L spare_west_0_nand1 (.A(spare_west_0_low), .B(spare_west_0_low), .Y());
  NOR2x1_ASAP7_75t_L spare_west_0_nor0 (.A(spare_west_0_low), .B(spare_west_0_low), .Y());
  NOR2x1_ASAP7_75t_L spare_west_0_nor1 (.A(spare_west_0_low), .B(spare_west_0_low), .Y());
  AOI22x1_ASAP7_75t_L spare_west_0_aoi (.A1(spare_west_0_low), .A2(spare_west_0_low), .B1(spare_west_0_low), .B2(spare_west_0_low), .Y());
  OAI22x1_ASAP7_75t_L spare_west_0_oai (.A1(spare_west_0_low), .A2(spare_west_0_low), .B1(spare_west_0_low), .B2(spare_west_0_low), .Y());
  XOR2x1_ASAP7_75t_L spare_west_0_xor (.A(spare_west_0_low), .B(spare_west_0_low), .Y());
  BUFx2_ASAP7_75t_L spare_west_0_buf (.A(spare_west_0_low), .Y());
  SDFHx1_ASAP7_75t_L spare_west_0_flop (.CLK(clk), .D(spare_west_0_low), .SE(scan_en), .SI(q_lone), .QN(q_spare_west));

  // spare group east; xor drives prev_out since an earlier change
  TIELOx1_ASAP7_75t_L spare_east_0_tie (.L(spare_east_0_low));
  INVx1_ASAP7_75t_L spare_east_0_inv0 (.A(spare_east_0_low), .Y());
  INVx1_ASAP7_75t_L spare_east_0_inv1 (.A(spare_east_0_low), .Y());
  NAND2x1_ASAP7_75t_L spare_east_0_nand0 (.A(spare_east_0_low), .B(spare_east_0_low), .Y());
  NAND2x1_ASAP7_75t_L spare_east_0_nand1 (.A(spare_east_0_low), .B(spare_east_0_low), .Y());
  NOR2x1_ASAP7_75t_L spare_east_0_nor0 (.A(spare_east_0_low), .B(spare_east_0_low), .Y());
  NOR2x1_ASAP7_75t_L spare_east_0_nor1 (.A(spare_east_0_low), .B(spare_east_0_low), .Y());
  AOI22x1_ASAP7_75t_L spare_east_0_aoi (.A1(spare_east_0_low), .A2(spare_east_0_low), .B1(spare_east_0_low), .B2(spare_east_0_low), .Y());
  OAI22x1_ASAP7_75t_L spare_east_0_oai (.A1(spare_east_0_low), .A2(spare_east_0_low), .B1(spare_east_0_low), .B2(spare_east_0_low), .Y());
  XOR2x1_ASAP7_75t_L spare_east_0_xor (.A(spare_east_0_low), .B(spare_east_0_low), .Y(prev_out));
  BUFx2_ASAP7_75t_L spare_east_0_buf (.A(spare_east_0_low), .Y(spare_east_0_buf_y));
  SDFHx1_ASAP7_75t_L spare_east_0_flop (.CLK(clk), .D(spare_east_0_low), .SE(scan_en), .SI(q_spare_west), .QN(scan_out));
endmodule
