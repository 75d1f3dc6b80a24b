# Link controller, reduced configuration for CI

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Design
export DESIGN_NAME = linkctl_ci
export DESIGN_NICKNAME = linkctl_ci

# Floorplan
# The one SRAM is 42 um tall, so the core is sized for it rather than for the logic alone.
export CORE_UTILIZATION = 45
export CORE_ASPECT_RATIO = 1.3

# Reports
# CI judges the block with signoff, so the flow's own timing reports at each stage are left out to save time.
export SKIP_REPORT_METRICS = 1
