# Round of the direction take-back case: a setup loss at func/slow with rerouted nets beside the lost path
# The path runs from launch_reg through d_1 and d_2 to capture_reg and carries no moved pin. Its capture clock
# runs through clk_trunk and clk_capture, and clk_root lies on both clock paths. The reroute moved away_net from
# beside d_1 (0.8 to 0.2 fF), laid toward_net beside d_2 (0.5 fF), moved shuffle_net from d_1 (0.4 fF) to d_2
# (0.45 fF), which sums to 0.05 fF only, and laid root_net beside clk_root (0.6 fF).

set scene func/slow

# Scene figures of the start and of the round, in ns
set start_summary {setup_wns_ns 0.0400 setup_tns_ns 0.0 hold_wns_ns 0.0150 hold_tns_ns 0.0}
set round_summary {setup_wns_ns 0.0310 setup_tns_ns 0.0 hold_wns_ns 0.0150 hold_tns_ns 0.0}

# Routed windows as {id cells}, and the signal nets on each moved cell
set windows {
    {w_away    {away}}
    {w_toward  {toward}}
    {w_shuffle {shuffle}}
    {w_root    {root}}
}
set cell_nets {
    away    {away_net away_out}
    toward  {toward_net toward_out}
    shuffle {shuffle_net shuffle_out}
    root    {root_net root_out}
}
