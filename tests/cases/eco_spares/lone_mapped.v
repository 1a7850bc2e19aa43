// Patch of the replaced cone, mapped by hand onto spare types
module eco_patch(in_b, in_d, new_u_blk_lone_target);
  input in_b;
  input in_d;
  output new_u_blk_lone_target;
  wire _0_;
  wire _1_;
  INVx1_ASAP7_75t_L _2_ (
    .Y(_0_),
    .A(in_b)
  );
  INVx1_ASAP7_75t_L _3_ (
    .Y(_1_),
    .A(in_d)
  );
  NOR2x1_ASAP7_75t_L _4_ (
    .Y(new_u_blk_lone_target),
    .A(_0_),
    .B(_1_)
  );
endmodule
