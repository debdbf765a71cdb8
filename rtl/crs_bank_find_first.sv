// Lowest set bit of a vector as a one-hot vector, an index and a found flag.
module crs_bank_find_first #(
  parameter int WIDTH = 32,
  parameter int INDEX_BITS = 5
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [WIDTH-1:0]      lowest,
  output logic [INDEX_BITS-1:0] index
);

  // PREFIX OR IN LOG2(WIDTH) STEPS
  logic [WIDTH-1:0] below [INDEX_BITS+1];

  assign below[0] = bits;

  for (genvar step = 0; step < INDEX_BITS; step++) begin : g_step
    assign below[step+1] = below[step] | (below[step] << (1 << step));
  end

  // LOWEST SET BIT
  assign lowest = bits & ~(below[INDEX_BITS] << 1);

  assign found = below[INDEX_BITS][WIDTH-1];

  // ONE-HOT TO INDEX
  always_comb begin
    index = '0;
    for (int b = 0; b < INDEX_BITS; b++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> b) & 1) == 1) begin
          index[b] = index[b] | lowest[i];
        end
      end
    end
  end

endmodule
