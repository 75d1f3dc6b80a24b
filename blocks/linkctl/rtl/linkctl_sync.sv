// Two-stage synchronizer

module linkctl_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sync_stage <= RESET_VALUE;
      sync_out <= RESET_VALUE;
    end else begin
      sync_stage <= async_in;
      sync_out <= sync_stage;
    end
  end

endmodule
