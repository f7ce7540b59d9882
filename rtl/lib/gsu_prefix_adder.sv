// ============================================================================
// gsu_prefix_adder.sv : parallel-prefix adder for wide address sums
// ============================================================================

// Synthesis maps a plain add to a ripple carry chain, which at 34 bits
// takes most of a cycle behind an SRAM read. The Kogge-Stone prefix tree
// here needs six levels.
module gsu_prefix_adder #(
  parameter int WIDTH = 34
) (
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_level  [LEVELS + 1];
  logic [WIDTH-1:0] propagate_level [LEVELS + 1];
  logic [WIDTH-1:0] carry;

  // Bit generate and propagate, then the prefix tree
  always_comb begin
    generate_level[0]  = left & right;
    propagate_level[0] = left ^ right;

    for (int level = 1; level <= LEVELS; level++) begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (bit_index >= (1 << (level - 1))) begin
          generate_level[level][bit_index]  = generate_level[level - 1][bit_index]
                                            | (propagate_level[level - 1][bit_index]
                                               & generate_level[level - 1][bit_index - (1 << (level - 1))]);
          propagate_level[level][bit_index] = propagate_level[level - 1][bit_index]
                                            & propagate_level[level - 1][bit_index - (1 << (level - 1))];
        end else begin
          generate_level[level][bit_index]  = generate_level[level - 1][bit_index];
          propagate_level[level][bit_index] = propagate_level[level - 1][bit_index];
        end
      end
    end
  end

  // Sum
  assign carry = {generate_level[LEVELS][WIDTH-2:0], 1'b0};
  assign sum   = propagate_level[0] ^ carry;

endmodule
