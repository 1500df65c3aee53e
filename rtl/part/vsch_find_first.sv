// Lowest set bit

module vsch_find_first #(
  parameter int WIDTH = 256,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int PADDED = 1 << LEVELS;

  logic [PADDED-1:0] any_node;
  logic [LEVELS-1:0] index_node [PADDED];

  // Merge pairs level by level in place, lower half first
  always_comb begin
    any_node = '0;
    any_node[WIDTH-1:0] = bits;
    for (int n = 0; n < PADDED; n++) begin
      index_node[n] = '0;
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int n = 0; n < (PADDED >> (level + 1)); n++) begin
        if (any_node[2*n]) begin
          index_node[n] = index_node[2*n];
        end else begin
          index_node[n] = index_node[2*n+1];
          index_node[n][level] = 1'b1;
        end
        any_node[n] = any_node[2*n] | any_node[2*n+1];
      end
    end
  end

  assign found = any_node[0];
  assign index = INDEX_BITS'(index_node[0]);

endmodule
