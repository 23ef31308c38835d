# Hand-off views

# One session writes one corner's timing model, because with several corners
# loaded the fast view gets the slow corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]
file mkdir $out_dir

# Read the corner's libraries
foreach flavor {LVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavor}_${corner_tag}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach lib [lsort [glob $lib_dir/fakeram*.lib $lib_dir/fakeregfile*.lib]] {
  read_liberty $lib
}

# Read the routed design and its parasitics
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the functional constraints without the port drivers
# write_timing_model counts an input's driving cell into every arc, which
# would hide hold margin at the chip top.
set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name spinebill_rast_$corner -cell_name spinebill_rast \
  $out_dir/spinebill_rast_$corner.lib
puts "handoff: wrote $out_dir/spinebill_rast_$corner.lib"

# Write the corner-free views once
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $out_dir/spinebill_rast.lef
  write_verilog $out_dir/spinebill_rast.v
  write_sdc -no_timestamp $out_dir/spinebill_rast.sdc
  puts "handoff: wrote LEF, netlist and SDC to $out_dir"
}
