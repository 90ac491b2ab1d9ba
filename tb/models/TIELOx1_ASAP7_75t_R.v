// Behaviour of the kit's low tie cell for the project's own simulations.
module TIELOx1_ASAP7_75t_R (L);
  output L;

  assign L = 1'b0;

endmodule
