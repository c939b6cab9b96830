# Wide banks of the inferred gates, and the unit gates' registers, shared out between copies of their gate

# With every other branch padded up to the latest unpadded one, the unit gates with the deepest trees set the
# clock's insertion: the decoder's metric registers in two copies of 592, then the detectors' line and detect
# registers, about 280 behind each gate. Copies of at most 150 registers take a stage out of those trees.
set unit_limit 150

source flow_1_2/gate_banks.tcl
