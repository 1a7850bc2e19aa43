// Patch of the three-input XOR, mapped by hand onto two XOR spares
module eco_patch(in_a, in_b, in_d, new_u_blk_lone_target);
  input in_a;
  input in_b;
  input in_d;
  output new_u_blk_lone_target;
  wire _0_;
  XOR2x1_ASAP7_75t_L _1_ (
    .Y(_0_),
    .A(in_a),
    .B(in_b)
  );
  XOR2x1_ASAP7_75t_L _2_ (
    .Y(new_u_blk_lone_target),
    .A(_0_),
    .B(in_d)
  );
endmodule
