# Link controller, full configuration

include = "signoff/linkctl.limits.toml"
design = "blocks/linkctl/design.json"

[files]
synth = "build/linkctl/results/asap7/linkctl/base/1_2_yosys.v"
odb = "build/linkctl/results/asap7/linkctl/base/6_final.odb"
gds = "build/linkctl/results/asap7/linkctl/base/6_final.gds"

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

# Name the merged top bits of the crossing pointers that synthesis kept under their binary names
[[crossing]]
scheme = "synchroniser"
from = ["*u_tx_crossing.read_pointer[4]", "*u_rx_crossing.published_pointer[4]", "*u_rx_crossing.read_pointer[4]",
        "*u_event_crossing.published_pointer[2]"]
reason = "the top bit of a Gray pointer, merged by synthesis with its binary count and named after it"
