// ============================================================================
// pads.v : logic of the pad cells for the equivalence check
// ============================================================================
// The pad cells are boxes in the kit's Liberty, which would stop the held
// test_mode input at its pad. These models give each the function that its
// Liberty states, so that the constant reaches the core.

module sg13g2_IOPadIn (
  input  pad,
  output p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut30mA (
  input  c2p,
  output pad
);
  assign pad = c2p;
endmodule
