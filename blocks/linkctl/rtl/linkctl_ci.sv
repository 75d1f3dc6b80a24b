// Reduced link controller for CI

module linkctl_ci (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        loopback,

  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [31:0] tx_data,
  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [31:0] rx_data,
  output logic        link_up,

  output logic [31:0] lane_tx_data,
  output logic [0:0]  lane_tx_control,
  input  logic [31:0] lane_rx_data,
  input  logic [0:0]  lane_rx_control
);

  // Size every queue and crossing for one two-word message, the least that holds a whole frame
  linkctl #(
    .LANES(1),
    .FRAME_BEATS(2),
    .QUEUE_SRAM(1'b0),
    .QUEUE_LOG2(1),
    .CROSSING_LOG2(1),
    .EVENT_LOG2(1)
  ) u_linkctl (.*);

endmodule
