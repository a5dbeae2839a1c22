module hds_first_set #(
  parameter int WIDTH = 256
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN = 1 << LEVELS;

  logic [SPAN-1:0] node_found;
  logic [SPAN-1:0][LEVELS-1:0] node_index;

  // balanced tree, the lower half wins at every node
  always_comb begin
    node_found = SPAN'(bits);
    node_index = '0;
    for (int level = 0; level < LEVELS; level++) begin
      for (int node = 0; node < (SPAN >> (level + 1)); node++) begin
        node_index[node] = node_found[2*node] ? node_index[2*node] : node_index[2*node+1] | LEVELS'(1 << level);
        node_found[node] = node_found[2*node] | node_found[2*node+1];
      end
    end
    found = node_found[0];
    index = node_index[0];
  end

endmodule
