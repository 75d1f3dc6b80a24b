# Link controller after an ECO: the start, the unedited reroute, the repair or the baseline

include = "signoff/linkctl.limits.toml"
design = "blocks/linkctl/design.json"
name = "linkctl-$run"

[vars]
run = "repair"
odb = "build/repair/linkctl/final.odb"
gds = "build/repair/linkctl/final.gds"
start = "build/linkctl/results/asap7/linkctl/base/6_final.odb"

[files]
synth = "build/linkctl/results/asap7/linkctl/base/1_2_yosys.v"
odb = "$odb"
gds = "$gds"

[[mode]]
name = "func"
sdc = ["blocks/linkctl/flow/func.sdc"]

[[mode]]
name = "loopback"
sdc = ["blocks/linkctl/flow/loopback.sdc"]

[[macro]]
name = "fakeram7_256x32"

[decks]
own = ["deck/asap7_abutment.drc"]

# Cells move and are mirrored, so placement and the base layers change; the netlist, the ports, the clock tree and the
# outline must not.
[frozen]
start = "$start"
keep = ["netlist", "ports", "clock_tree", "pins", "pin_order", "outline"]
