# Gates and macros onto the tree, constraints with the tree, timing repair (POST_CTS_TCL)
source $::env(TCM_FLOW_DIR)/setup.tcl

set block [ord::get_db_block]

# Constraints with the tree
# Port budgets count from the mean clock arrival at the registers, which is
# known only now. scan_en is left free, so that hold repair sees the shift
# paths through SI as well as the functional ones.
set ::clock_tree_built 1
source $::env(TCM_FUNC_SDC)
unset_case_analysis [get_ports scan_en]

# Clock tree procedures
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $nets
}

proc pin_arrival {inst pin} {
    return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

proc sink_mean {nets} {
    set sum 0.0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] findMTerm SI] ne "NULL"} {
                set sum [expr {$sum + [pin_arrival $inst CLK]}]
                incr count
            }
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# Small gated subtrees collapsed
# The clock gate clones of PRE_CTS_TCL drive at most 16 flops each, and the
# tree builder still put one or two buffer levels under each. A gate whose subtree
# holds no more than collapse_max sinks and only buffers drives its sinks
# itself, which takes those levels out of the gated flops' insertion delay.
# The tree builder's dummy loads (inverters with no output) go with them.
set collapse_max 32
set collapsed 0
set gates [lmap inst [$block getInsts] {
    expr {[regexp {^ICG} [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach inst $gates {
    set gclk [[$inst findITerm GCLK] getNet]
    set subtree [clock_nets $gclk]
    if {[llength $subtree] < 2} continue
    set sinks {}
    set buffers {}
    set inverted 0
    foreach net $subtree {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^INV} [$master getName]]} {
                if {[[[$iterm getInst] findITerm Y] getNet] eq "NULL"} {
                    lappend buffers [$iterm getInst]
                } else {
                    set inverted 1
                }
            } elseif {[regexp {^BUF} [$master getName]]} {
                lappend buffers [$iterm getInst]
            } else {
                lappend sinks $iterm
            }
        }
    }
    if {$inverted || [llength $sinks] > $collapse_max} continue
    foreach buffer $buffers {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if {$output ne "NULL" && $output ne $gclk} {
            odb::dbNet_destroy $output
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $gclk
    }
    incr collapsed
}
puts "cts_post: $collapsed gated subtrees collapsed into their gates"

# Gates stay on the leaf nets where the tree builder put them: with the
# subtrees collapsed, a gated flop arrives one gate (about 30 ps) after the
# free flops. Moving 300 gates up the tree instead loaded its upper nets
# with their clock pins and wires, and every leaf arrived some 50 ps later.
estimate_parasitics -placement
set reach [tcm::dbu 40.0]
set tap_penalty 10.0

# Macro clock pins onto the register tree
# Each register file is clocked about 100 ps ahead of the mean flop. The read
# path (macro clock to the live-value select) gains it, while the address,
# enable and write inputs keep about 450 ps of setup slack and gain hold. A
# BUFx12f in front of the pin face drives rclk and wclk (25 fF each), so the
# tree net that it hangs on, chosen by arrival, sees one small load.
estimate_parasitics -placement
set macro_offset -100.0
set macro_buffer_delay 40.0
set macro_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macros {}
foreach pair $::tcm_macro_clocks {
    lassign $pair iterm root
    dict lappend macros [[$iterm getInst] getName] $iterm
    dict set macro_roots [[$iterm getInst] getName] $root
}
set users {}
set index 0
dict for {name iterms} $macros {
    set macro [[lindex $iterms 0] getInst]
    set root [dict get $macro_roots $name]
    set tree [clock_nets $root]
    set target [expr {[sink_mean $tree] + $macro_offset - $macro_buffer_delay}]

    # Buffer in front of the clock pins
    lassign [[lindex $iterms 0] getAvgXY] - pin_x pin_y
    set step [tcm::dbu [expr {$tcm::halo + 1.0}]]
    set buffer_x [expr {[tcm::pin_face $macro] eq "west" ? $pin_x - $step : $pin_x + [tcm::dbu $tcm::halo]}]
    set buffer [odb::dbInst_create $block $macro_buffer_master "clkbuf_macro_$index"]
    set clock_net [odb::dbNet_create $block "clknet_macro_$index"]
    $clock_net setSigType CLOCK
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $clock_net
    foreach iterm $iterms {
        $iterm connect $clock_net
    }
    incr index

    # Tree net by arrival
    set best ""
    set best_error 1e30
    foreach net $tree {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} continue
        if {[string match clkbuf_macro_* [[$driver getInst] getName]]} continue
        lassign [[$driver getInst] getLocation] x y
        if {abs($x - $buffer_x) + abs($y - $pin_y) > $reach} continue
        set used [expr {[dict exists $users [$net getName]] ? [dict get $users [$net getName]] : 0}]
        set error [expr {abs([pin_arrival [$driver getInst] Y] - $target) + $tap_penalty * $used}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best eq ""} {
        error "cts_post: no tree net within reach of $name"
    }
    dict incr users [$best getName]
    [$buffer findITerm A] connect $best
    puts [format "cts_post: %s clocked through %s from %s, target %.0f ps at the buffer" $name \
        [$buffer getName] [$best getName] $target]
}
detailed_placement

# The constraints again, since the port budgets follow the mean register
# arrival, which the collapsed subtrees and the macros have changed.
source $::env(TCM_FUNC_SDC)
unset_case_analysis [get_ports scan_en]

# Repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
    puts [format "cts_post: %s corner, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay min -corner fast -group_path_count 3 -format end
