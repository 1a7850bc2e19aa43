module chain (clk, scan_in, scan_out, d, q);
  input clk;
  input scan_in;
  output scan_out;
  input d;
  output q;
  wire spare_a_1_low;
  wire spare_a_1_flop_scan;
  wire spare_a_2_low;
  wire spare_a_2_flop_scan;
  wire first_q;
  TIELOx1_ASAP7_75t_L spare_a_1_tie (.L(spare_a_1_low));
  TIELOx1_ASAP7_75t_L spare_a_2_tie (.L(spare_a_2_low));
  SDFHx1_ASAP7_75t_L first (.CLK(clk),
    .D(d),
    .QN(first_q),
    .SE(scan_en),
    .SI(scan_in));
  SDFHx1_ASAP7_75t_L spare_a_1_flop (.CLK(clk),
    .D(spare_a_1_low),
    .QN(spare_a_1_flop_scan),
    .SE(scan_en),
    .SI(first_q));
  SDFHx1_ASAP7_75t_L spare_a_2_flop (.CLK(clk),
    .D(spare_a_2_low),
    .QN(spare_a_2_flop_scan),
    .SE(scan_en),
    .SI(spare_a_1_flop_scan));
  SDFHx1_ASAP7_75t_L last (.CLK(clk),
    .D(first_q),
    .QN(scan_out),
    .SE(scan_en),
    .SI(spare_a_2_flop_scan));
  assign q = first_q;
endmodule
