# Tree stage of the patched layout

source $::env(FLOW_DIR)/cts.tcl

# Repair hold into cfg_clk with the shift arrival
# In test mode cfg_clk reaches its registers through the test clock mux, up
# to 70 ps after the divider's arrival that the functional constraints give
# (r25's base at SS), and the patched register block reads core state over
# short paths (core_data_q to csr_rdata held 0 ps at FF in shift). Paths from
# core_clk into cfg_clk therefore get that much more hold uncertainty, which
# the stage's SDC carries to the repair after global routing.
set shift_extra [expr { $::env(CFG_SHIFT_HOLD_PS) }]
set_clock_uncertainty -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk] [expr { $corrected + $shift_extra }]
utl::info FLW 1201 [format "hold uncertainty %.1f ps from core_clk into cfg_clk" [expr { $corrected + $shift_extra }]]
estimate_parasitics -placement
repair_hold $::env(HOLD_MARGIN) $::env(LEAF_HOLD_MARGIN)
detailed_placement
check_placement -verbose
