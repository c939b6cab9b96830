# Free sites of the detailed placement for the spare plan, as fill in a scratch copy

source flow/config.tcl
set out build/flow/spares
file mkdir $out

read_db build/flow/place/$top.odb
set block [ord::get_db_block]

# Until the trees are built the clk_core port reaches every register, and the plan keeps clear of the cells on
# clk_core's net, so the copy takes them off it. The trunk's keep-out comes from its plan instead.
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
    $iterm disconnect
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
write_def $out/sites.def
