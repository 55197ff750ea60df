// ============================================================================
// vcat_k4_crc3.sv : CRC-3 of a K4 packet
// ============================================================================
module vcat_k4_crc3 (
  input  logic [28:0] bits,
  output logic [2:0]  crc
);

  // Bit 1 of the packet is bits[28]. Each CRC bit of g(x) = x^3 + x + 1 is the
  // parity of a fixed set of packet bits, written out so that it becomes a
  // balanced tree rather than a chain of 29 gates.
  localparam logic [28:0] MASK_0 = 29'h13A7_4E9D;
  localparam logic [28:0] MASK_1 = 29'h14E9_D3A7;
  localparam logic [28:0] MASK_2 = 29'h09D3_A74E;

  assign crc[0] = ^(bits & MASK_0);
  assign crc[1] = ^(bits & MASK_1);
  assign crc[2] = ^(bits & MASK_2);

endmodule
