// Reset synchronizer

// Asserts at once with async_reset_n and releases two clocks after it rises.
module linkctl_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset_n
);

  logic reset_stage;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      reset_stage <= 1'b0;
      reset_n <= 1'b0;
    end else begin
      reset_stage <= 1'b1;
      reset_n <= reset_stage;
    end
  end

endmodule
