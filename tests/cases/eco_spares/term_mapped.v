// Patch of the added term, mapped by hand onto spare types
module eco_patch(old_u_blk_term_target, in_a, new_u_blk_term_target);
  input old_u_blk_term_target;
  input in_a;
  output new_u_blk_term_target;
  wire _0_;
  NAND2x1_ASAP7_75t_L _1_ (
    .Y(_0_),
    .A(old_u_blk_term_target),
    .B(in_a)
  );
  INVx1_ASAP7_75t_L _2_ (
    .Y(new_u_blk_term_target),
    .A(_0_)
  );
endmodule
