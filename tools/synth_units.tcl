# Synthesis of crx_top with the module borders kept, for the table of cells by unit

# Optimization runs across the borders, so that the count equals the flat netlist's.
set_keep_hierarchy -all -across
source tools/synth.tcl
