module grouper_boundary (
  input logic clk,
  input logic rst_n,
  input logic boundary,
  input logic issue,
  input logic merge
);
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    // the object state update gives a boundary priority, and relies on this
    if (rst_n) begin
      assert (!(boundary && (issue || merge)));
    end
  end
endmodule

bind hds_grouper grouper_boundary u_boundary_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .boundary(boundary),
  .issue   (issue),
  .merge   (merge)
);
