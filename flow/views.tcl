source [file join [file dirname [info script]] common.tcl]

# One view a session: with several corners loaded, a timing view takes the
# slow corner's clock-to-output and hides hold at the top level
set view $::env(FLOW_VIEW)
set handoff_dir $::env(FLOW_HANDOFF)

if {$view eq "lef"} {
  read_checkpoint final
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef
  exit 0
}

# CONSTRAINTS OF A MODE AND CORNER
# The port budgets' reference pins depend on the corner and its parasitics,
# so the parasitics are read first and the resolved delays written out
if {$view eq "sdc"} {
  set corner $::env(FLOW_VIEW_CORNER)
  set view_mode $::env(FLOW_VIEW_MODE)
  read_checkpoint final $corner
  read_spef $::env(FLOW_VIEW_SPEF)
  set ::clock_tree_built 1
  read_constraints [expr {$view_mode eq "func" ? $sdc_file : $shift_sdc_file}]
  write_sdc -digits 6 $handoff_dir/${design_name}_${view_mode}_$corner.sdc
  exit 0
}

# TIMING VIEW
# From the functional constraints without the driving cells, which name
# the slow library, and with the parasitics of the corner's own extraction
read_checkpoint final $view
read_spef $::env(FLOW_VIEW_SPEF)
set ::clock_tree_built 1
read_constraints $::env(FLOW_VIEW_SDC)
write_timing_model -library_name ${design_name}_$view $handoff_dir/${design_name}_$view.lib
