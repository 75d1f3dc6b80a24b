# Link controller, limits from its specification

kind = "block"
kit = "asap7"
cells = 45000

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name = "core_clk"
period_ns = 0.9

[[timing.clock]]
name = "tx_clk"
period_ns = 0.9

[[timing.clock]]
name = "rx_clk"
period_ns = 0.9

[[timing.clock]]
name = "*"
uncertainty_ns = [0.01, 0.03]

[[timing.port]]
name = "*"
input_pct = [2, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[crossing]]
scheme = "qualified"
from = ["*u_tx_crossing.storage", "*u_rx_crossing.storage", "*u_event_crossing.storage"]
reason = "FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["*u_tx_crossing.write_gray", "*u_tx_crossing.read_gray", "*u_rx_crossing.write_gray", "*u_rx_crossing.read_gray",
        "*u_event_crossing.write_gray", "*u_event_crossing.read_gray"]
reason = "Gray-coded FIFO pointers into two-stage synchronizers. Synthesis merges the top bit of write_gray with that of published_pointer, and the top bit of read_gray with that of read_pointer, and may name the merged bit after the binary count, so each configuration names those bits. No other bit of a binary count crosses"

[[crossing]]
scheme = "synchroniser"
from = ["*u_transmit.quiet", "*u_transmit.active"]
reason = "the transmit state, read by the receive side and the core as a level through two-stage synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n", "rx_rst_n", "*u_reset_control.link_enable", "*u_reset_control.u_tx_seen.reset_n",
        "*u_reset_control.u_rx_seen.reset_n"]
reason = "asynchronous resets, and the core registers that gate the transmit and receive resets (link_enable and the core's reset synchronizers of tx_rst_n and rx_rst_n), each released through a reset synchronizer of its domain. Inside the core domain the two synchronizers of tx_rst_n and rx_rst_n feed only that gate and one register sampled at each core edge (pins_seen), on which the core ports and the rest of the core side act"
