# Link controller, reduced configuration for CI

include = "signoff/linkctl.limits.toml"
design = "blocks/linkctl/design_ci.json"

[files]
synth = "build/linkctl_ci/results/asap7/linkctl_ci/base/1_2_yosys.v"
odb = "build/linkctl_ci/results/asap7/linkctl_ci/base/6_final.odb"
gds = "build/linkctl_ci/results/asap7/linkctl_ci/base/6_final.gds"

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
