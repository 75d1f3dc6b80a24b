# Link controller, reduced configuration for CI

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Design
export DESIGN_NAME = linkctl_ci
export DESIGN_NICKNAME = linkctl_ci
export VERILOG_FILES = $(addprefix $(LINKCTL_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LINKCTL_ROOT)/blocks/linkctl/design_ci.json))

# Floorplan
# The one SRAM is 42 um tall, so the core is sized for it rather than for the logic alone. It stands alone at the core
# edge, where a narrow channel and dense placement packed at most two segments in trial placements, so the reduced
# block keeps the wide channel and the spread placement that CI has always run.
export CORE_UTILIZATION = 45
export CORE_ASPECT_RATIO = 1.3
export LINKCTL_SRAM_CHANNEL = 10
export PLACE_DENSITY = 0.68

# Reports
# CI judges the block with signoff, so the flow's own timing reports at each stage are left out to save time.
export SKIP_REPORT_METRICS = 1
