module hds_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_en,
  output logic rst_out_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // scan shift takes the reset straight from the pin, so the chains see no reset pulses
  assign rst_out_n = scan_en ? rst_in_n : held;

endmodule
