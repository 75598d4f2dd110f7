lassign $argv out_dir file_list sdc_file
set parameters [lrange $argv 3 end]
file mkdir $out_dir/reports

# LIBRARIES

# The views of the layout and the sign-off: the layout platform's cells, and the kit's SRAMs, whose
# single-port views differ from the platform's copies only by a read-data capacitance limit that the
# platform writes in farads. The slow corner alone, cells first: the first Liberty file sets the units.
set flow_home /opt/orfs/flow
if {[info exists env(FLOW_HOME)]} {
    set flow_home $env(FLOW_HOME)
}
set pdk_root /opt/pdk
if {[info exists env(PDK_ROOT)]} {
    set pdk_root $env(PDK_ROOT)
}
set platform $flow_home/platforms/ihp-sg13g2
set kit $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram
set corner slow_1p08V_125C
set macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty $kit/lib/${macro}_$corner.lib
}

# Wires of the metal stack in place of the library's wire load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $kit/lef/$macro.lef
}

# CELLS

# Bus keeper, latches, the clock gate without a test enable, scan flops (swapped in after the floorplan),
# delay cells (hold repair only) and three-state drivers
set_dont_use {
    sg13g2_sighold
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_lgcp_1
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
}

# SETTINGS

set_thread_count 4

# Every register of the RTL keeps its name and its polarity, so that the sign-off's register-by-register
# comparison with the RTL can follow the netlist
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Where a choice's select is unknown after reset but both arms agree, the netlist gives their value as the
# RTL does, so that a four-state simulation of the netlist shows no unknown that the RTL lacks
set_design_rules -needed_arms

# Clock gates only where the RTL places them, with scan_en on their test pins. Inferred gates would have
# no test enable, and the registers behind a closed one would not shift.
set_clock_gating -off

# Synthesis spends on area any slack that its estimate shows. At 130 MHz 5% on top of the constraints' derate
# left the hazard lookup 0.41 ns after the tree and 8% left 0.59 ns, for the same cell area
set_layout_estimate -figures {derate 0.08}

# SOURCES

set files {}
set options {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {[string match +incdir+* $line]} {
        lappend options -include [string range $line 8 end]
    } elseif {$line ne ""} {
        lappend files $line
    }
}
close $list

foreach parameter $parameters {
    lappend options -parameter $parameter
}
set top moraine_fmt
if {[info exists env(SYN_TOP)]} {
    set top $env(SYN_TOP)
}
read_rtl -top $top {*}$options {*}$files
link_design

# The clock gates are instantiated in the RTL, inside fmt_clock_gate; one whose enable is constant must stay too
set gates {}
foreach cell [get_cells -hierarchical *.u_gate] {
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS

synthesize -stages $out_dir/stages

# REPORTS

report_results > $out_dir/reports/results.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 40 -digits 3 > $out_dir/reports/paths.txt
report_checks -path_count 400 -format end -digits 3 > $out_dir/reports/endpoints.txt
report_cell_usage > $out_dir/reports/cells.txt
report_memories > $out_dir/reports/memories.txt
report_check_types > $out_dir/reports/electrical.txt
report_self_check > $out_dir/reports/self_check.txt
write_register_record $out_dir/reports/registers.tsv

# NETLIST

write_netlist $out_dir/moraine_fmt.v
