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

# TIMING VIEW
# From the functional constraints without the driving cells, which name
# the slow library, and with the routed block's parasitics
read_checkpoint final $view
set ::clock_tree_built 1
read_constraints $::env(FLOW_VIEW_SDC)
read_spef $build_dir/final/$design_name.spef
write_timing_model -library_name ${design_name}_$view $handoff_dir/${design_name}_$view.lib
