// Patch of the shared case, mapped by hand onto spare types
module eco_patch(in_a, in_b, in_d, new_u_blk_shared_target);
  input in_a;
  input in_b;
  input in_d;
  output new_u_blk_shared_target;
  wire _0_;
  wire _1_;
  NAND2x1_ASAP7_75t_L _2_ (
    .Y(_0_),
    .A(in_a),
    .B(in_b)
  );
  INVx1_ASAP7_75t_L _3_ (
    .Y(_1_),
    .A(_0_)
  );
  XOR2x1_ASAP7_75t_L _4_ (
    .Y(new_u_blk_shared_target),
    .A(_1_),
    .B(in_d)
  );
endmodule
