// Reset and mode controller

module linkctl_reset_control #(
  parameter int HOLD_CYCLES = 16
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic tx_rst_n,
  input  logic rx_rst_n,
  input  logic loopback,
  input  logic link_active,

  output logic core_reset_n,
  output logic core_link_reset_n,
  output logic domain_enable,
  output logic link_live,
  output logic move_enable,
  output logic take_back,
  output logic link_up
);

  logic tx_running_n, rx_running_n, pins_running, pins_seen, link_enable, link_active_seen;
  logic loopback_sync, loopback_seen;
  logic [$clog2(HOLD_CYCLES+1)-1:0] hold;

  linkctl_reset_sync u_core_reset (.clk(core_clk), .async_reset_n(core_rst_n), .reset_n(core_reset_n));
  linkctl_reset_sync u_tx_seen (.clk(core_clk), .async_reset_n(tx_rst_n), .reset_n(tx_running_n));
  linkctl_reset_sync u_rx_seen (.clk(core_clk), .async_reset_n(rx_rst_n), .reset_n(rx_running_n));

  // Reset the transmit and receive domains at once when either pin falls
  // The pins are asynchronous to core_clk, so the core side, its ports included, acts on pins_seen, sampled at
  // each edge. The ports close after the edge that finds a pin asserted and its transfers count; only the moves
  // between the queues and the crossings at that edge are taken back.
  assign pins_running = tx_running_n && rx_running_n;
  assign domain_enable = link_enable && pins_running;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pins_seen <= 1'b0;
    end else begin
      pins_seen <= pins_running;
    end
  end

  linkctl_sync u_loopback_sync (
    .clk(core_clk), .reset_n(core_reset_n), .async_in(loopback), .sync_out(loopback_sync)
  );

  // Hold the link while any domain is in reset and for a while after
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      hold <= ($bits(hold))'(HOLD_CYCLES);
      link_enable <= 1'b0;
      loopback_seen <= 1'b0;
    end else begin
      loopback_seen <= loopback_sync;
      if (!pins_seen || loopback_sync != loopback_seen) begin
        hold <= ($bits(hold))'(HOLD_CYCLES);
        link_enable <= 1'b0;
      end else if (hold != '0) begin
        hold <= hold - 1'b1;
      end else begin
        link_enable <= 1'b1;
      end
    end
  end

  linkctl_reset_sync u_core_link_reset (
    .clk(core_clk), .async_reset_n(core_reset_n & link_enable), .reset_n(core_link_reset_n)
  );

  linkctl_sync u_active_sync (
    .clk(core_clk), .reset_n(core_link_reset_n), .async_in(link_active), .sync_out(link_active_seen)
  );

  // Gate the core side with registers only
  // core_link_reset_n asserts after link_enable falls, over an arc that is not timed, so link_enable masks it.
  // The core side may see the ports up to an output delay before its edge, so they change only at edges.
  assign move_enable = core_link_reset_n && link_enable && pins_seen;
  assign link_live = link_active_seen && link_enable && pins_seen;
  assign take_back = !pins_seen;
  assign link_up = link_live;

endmodule
