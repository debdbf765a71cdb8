// Index of the lowest set bit, found by a tree of pairwise choices.
module crs_bank_lowest #(
  parameter int INDEX_BITS = 8
) (
  input  logic [(1<<INDEX_BITS)-1:0] bits,
  output logic                       found,
  output logic [INDEX_BITS-1:0]      index
);

  localparam int WIDTH = 1 << INDEX_BITS;

  // Node n of level l covers bits n * 2**l to (n + 1) * 2**l - 1.
  logic [WIDTH-1:0]      node_found [INDEX_BITS+1];
  logic [INDEX_BITS-1:0] node_index [INDEX_BITS+1][WIDTH];

  always_comb begin
    for (int level = 0; level <= INDEX_BITS; level++) begin
      node_found[level] = '0;
      for (int node = 0; node < WIDTH; node++) begin
        node_index[level][node] = '0;
      end
    end
    node_found[0] = bits;
    for (int level = 1; level <= INDEX_BITS; level++) begin
      for (int node = 0; node < (WIDTH >> level); node++) begin
        node_found[level][node] = node_found[level-1][2*node] || node_found[level-1][2*node+1];
        if (node_found[level-1][2*node]) begin
          node_index[level][node] = node_index[level-1][2*node];
        end else begin
          node_index[level][node] = node_index[level-1][2*node+1];
          node_index[level][node][level-1] = 1'b1;
        end
      end
    end
  end

  assign found = node_found[INDEX_BITS][0];

  assign index = node_index[INDEX_BITS][0];

endmodule
