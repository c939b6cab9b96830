# Release 1.5: a new layout of the 1.5 RTL with release 1.0's outline, pins, SRAM places and grid
include = "signoff/crx_top.common.toml"
name = "crx_top_1_5"
design = "design_1_5.json"

# Power at the workload
[[goal]]
figure = "power_mw"
max = 100
