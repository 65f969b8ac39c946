# Timing ECO on the routed block, written as 6_1_fill.odb of the eco variant
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(TCM_FLOW_DIR)/setup.tcl

set source_dir $::env(TCM_ECO_SOURCE)
set out_dir $::env(RESULTS_DIR)
read_db $source_dir/6_final.odb
set block [ord::get_db_block]

# Constraints and parasitics
# The functional constraints with the tree built, and scan_en free, so that
# the shift paths through SI keep their hold checks. Parasitics come from the
# sign-off extraction of this layout when it is given, else from OpenRCX.
set ::clock_tree_built 1
source $::env(TCM_FUNC_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

proc extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(RESULTS_DIR) $name.spef]
    write_spef $spef
    read_spef $spef
}
define_process_corner -ext_model_index 0 X
if {[info exists ::env(TCM_ECO_SPEF_DIR)] && $::env(TCM_ECO_SPEF_DIR) ne ""} {
    foreach corner {slow fast} {
        set spef $::env(TCM_ECO_SPEF_DIR)/$corner.spef
        if {![file exists $spef]} {
            error "eco: no $spef"
        }
        read_spef -corner $corner $spef
    }
} else {
    extract eco_before
}

proc report_slack {label} {
    foreach corner {slow fast} {
        puts [format "eco: %s, %s corner, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
}
report_slack "before"

# Repair
# Unchanged cells are locked, so that only new and resized cells move in
# legalization, and every other net keeps its wires.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
source $::env(TCM_FLOW_DIR)/route_pre.tcl
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin 5 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts "eco: [llength $changed] new or resized instances"

# Wires of every net on a changed instance are routed again.
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $nets] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Result
# The slack below comes from a fresh OpenRCX extraction, while sign-off
# extracts on its own.
extract eco_after
report_slack "after"

write_db $out_dir/6_1_fill.odb
foreach name {6_1_fill.sdc 6_final.sdc} {
    file copy -force $source_dir/6_final.sdc $out_dir/$name
}
