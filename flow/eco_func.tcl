# Timing ECO, first step: the functional mode (written as 6_0_eco_func.odb)
#
# Repairs the routed database of the base variant with the sign-off
# parasitics (TCM_ECO_SPEF_DIR/SS.spef and FF.spef) and places no wire:
# flow/eco.tcl then repairs hold in shift mode and routes every change of
# both steps at once. The masters before any change go to eco_before.txt.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set out_dir $::env(RESULTS_DIR)
file mkdir $out_dir
read_db $::env(TCM_ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]

set channel [open $out_dir/eco_before.txt w]
foreach inst [$block getInsts] {
    puts $channel [list [$inst getName] [[$inst getMaster] getName]]
}
close $channel

# Pins of every signal net before any change: a net whose pins change
# without a new or resized cell on it (repair_timing swaps the inputs of
# unchanged cells) is routed again too.
set channel [open $out_dir/eco_before_nets.txt w]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    puts $channel [list [$net getName] [lsort $pins]]
}
close $channel

# Constraints and parasitics
# The functional constraints with the tree built, and scan_en free, so that
# the shift paths through SI keep their hold checks.
set ::clock_tree_built 1
source $::env(TCM_FUNC_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
foreach {corner name} {slow SS fast FF} {
    set spef $::env(TCM_ECO_SPEF_DIR)/$name.spef
    if {![file exists $spef]} {
        error "eco_func: no $spef"
    }
    read_spef -corner $corner $spef
}

proc report_slack {label} {
    foreach corner {slow fast} {
        puts [format "eco_func: %s, %s corner, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
}
report_slack "before"
set_dont_use $::env(DONT_USE_CELLS)

# Port buffer on scan_clk
# scan_clk feeds both clock muxes, at the south-west and the north-west
# corners, and is the one port that meets logic without a buffer. The
# buffer stands at the port; repair_design below breaks the wire north.
set port [get_ports scan_clk]
set scan_clk_net [[$block findBTerm scan_clk] getNet]
set loads 0
set buffered 0
foreach iterm [$scan_clk_net getITerms] {
    incr loads
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        incr buffered
    }
}
if {!($loads == 1 && $buffered == 1)} {
    set pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
    set x [expr {[ord::dbu_to_microns [$pin_box xMin]] + 0.5}]
    set y [expr {[ord::dbu_to_microns [$pin_box yMax]] + 1.0}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net scan_clk -location [list $x $y] \
        -buffer_name port_buffer_scan_clk -net_name scan_clk_port
    puts "eco_func: port buffer on scan_clk at $x $y"
}

# Clock gates with a slow leaf
# Sign-off holds clock-pin slew at TT to 60 ps. A gate that drives its 12 to
# 16 flops over a long leaf reached 77 ps there. Every clock gate whose
# flops see more than 65 ps at SS (about 50 at TT) takes the strongest gate.
set strong_gate ICGx8DC_ASAP7_75t_SL
set upsized 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master] || $master eq $strong_gate} continue
    set worst 0.0
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    if {$worst > 65.0} {
        replace_cell [get_cells [$inst getName]] $strong_gate
        puts [format "eco_func: %s %s to %s, leaf slew %.1f ps at SS" [$inst getName] $master $strong_gate $worst]
        incr upsized
    }
}
puts "eco_func: $upsized clock gates upsized"

# Leaves still slow at the strongest gate
# A gate clone whose flops lie far apart (clkgate_clone_259: 13 flops over
# 54 x 24 um) kept 69 ps at TT on ICGx8DC. The farther half of its flops,
# by distance from the gate, move behind a BUFx8 at their centroid; the
# repair below then takes care of hold at those flops, now clocked later.
# In the second round (runs/route-1.rst) this printed its line for
# clkgate_clone_259 but left no buffer in the database; the cause is open.
set leaf_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $strong_gate} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] gx gy
    set worst 0.0
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list [expr {abs($x - $gx) + abs($y - $gy)}] $x $y [$iterm getName]]
    }
    if {$worst <= 65.0 || [llength $sinks] < 4} continue
    set far [lrange [lsort -real -decreasing -index 0 $sinks] 0 [expr {[llength $sinks] / 2 - 1}]]
    set sx 0
    set sy 0
    foreach sink $far {
        incr sx [lindex $sink 1]
        incr sy [lindex $sink 2]
    }
    set location [list [ord::dbu_to_microns [expr {$sx / [llength $far]}]] \
        [ord::dbu_to_microns [expr {$sy / [llength $far]}]]]
    set name [$inst getName]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -net [get_nets [$net getName]] \
        -load_pins [get_pins [lmap sink $far {lindex $sink 3}]] -location $location \
        -buffer_name ${name}_leaf -net_name [$net getName]_leaf
    puts [format "eco_func: %s, leaf slew %.1f ps at SS: %d of %d flops behind a buffer at %s" \
        $name $worst [llength $far] [llength $sinks] $location]
    incr leaf_buffers
}
puts "eco_func: $leaf_buffers leaf buffers"

# Slew and capacitance
# Liberty's 320 ps slew limit was broken at 537 pins with the sign-off
# parasitics at SS, the flow's repair having judged by estimates. The clock
# muxes' select nets are constant under case analysis in both modes and
# get no repair then, yet they cross the block; the case analysis on
# scan_mode is lifted for this repair only.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports scan_mode]

# Setup and hold
repair_timing -setup -setup_margin 5 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose

report_slack "after"

write_db $out_dir/6_0_eco_func.odb
