# Reduced link controller after an ECO: the start, the unedited reroute, the repair or the baseline

include = "signoff/linkctl.limits.toml"
design = "blocks/linkctl/design_ci.json"
name = "linkctl_ci-$run"

[vars]
run = "repair"
odb = "build/ci/repair/final.odb"
gds = "build/ci/repair/final.gds"
start = "build/linkctl_ci/results/asap7/linkctl_ci/base/6_final.odb"

[files]
synth = "build/linkctl_ci/results/asap7/linkctl_ci/base/1_2_yosys.v"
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
