// ============================================================================
// vcat_lcas_count.sv : member count of a 63-bit mask
// ============================================================================
module vcat_lcas_count
  import vcat_pkg::*;
(
  input  logic [NUM_MEMBERS-1:0] mask,
  output logic [COUNT_W-1:0]     count
);

  // Adder tree
  logic [63:0]  padded;
  logic [1:0]   pairs   [32];
  logic [2:0]   quads   [16];
  logic [3:0]   octets  [8];
  logic [4:0]   sixteens[4];
  logic [5:0]   halves  [2];

  assign padded = {{(64 - NUM_MEMBERS){1'b0}}, mask};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      pairs[i] = {1'b0, padded[2*i]} + {1'b0, padded[2*i+1]};
    end
    for (int i = 0; i < 16; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      sixteens[i] = {1'b0, octets[2*i]} + {1'b0, octets[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = {1'b0, sixteens[2*i]} + {1'b0, sixteens[2*i+1]};
    end
    count = {1'b0, halves[0]} + {1'b0, halves[1]};
  end

endmodule
