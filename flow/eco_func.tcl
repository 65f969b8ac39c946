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
# The parasitics come first, as sign-off reads them, so that the port
# delays that the SDC refers to a register clock pin (at_mean_arrival) are
# referred to the pin that sign-off chooses.
source $::env(LAYER_PARASITICS_FILE)
foreach {corner name} {slow SS fast FF} {
    set spef $::env(TCM_ECO_SPEF_DIR)/$name.spef
    if {![file exists $spef]} {
        error "eco_func: no $spef"
    }
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(TCM_FUNC_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

proc report_slack {label} {
    foreach corner {slow fast} {
        puts [format "eco_func: %s, %s corner, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
}
report_slack "before"
set_dont_use $::env(DONT_USE_CELLS)

# Supply pins of held cells
# global_connect passes over dont-touch cells, so a cell held before the
# flow tied its supplies keeps them open. On the base of make signoff 2 the
# scan_clk port buffer and the three shift delay buffers did, and sign-off
# failed grid and ir on them.
set held {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend held $inst
            break
        }
    }
}
foreach inst $held {
    $inst setDoNotTouch 0
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}
puts "eco_func: supplies tied on [llength $held] held cells"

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
# 54 x 24 um, ten of them 36 um from the gate) kept 69 ps at TT on ICGx8DC.
# Such a gate is split: a copy of it, on the same clock, enable and test
# enable, drives the farther half of its flops (by distance from the gate)
# from their centroid, so that no stage is added. A leaf buffer, which
# earlier rounds put before the farther flops, added one: in make signoff 1
# the buffer before the 16 flops of g_counter[24] added about 17 ps of
# insertion, and skew outside the schedule rose to 88.2 ps
# (runs/make-signoff-1.rst). Such a buffer is taken out, its flops go back
# on the gate, and the gate is split. Pins are looked up one by one: a Tcl
# list of escaped names given to get_pins at once found none (STA-0363).
proc split_gate {block gate loads} {
    lassign [$gate getLocation] gx gy
    set sinks {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list [expr {abs($x - $gx) + abs($y - $gy)}] $x $y $iterm]
    }
    set sinks [lsort -real -index 0 $sinks]
    set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set name [$gate getName]_split
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    if {$clone eq "NULL"} {
        error "eco_func: no copy of [$gate getName] made"
    }
    foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set gclk [[$gate findITerm GCLK] getNet]
    set net [odb::dbNet_create $block [$gclk getName]_split]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sx 0
    set sy 0
    foreach sink $far {
        lassign $sink distance x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sx $x
        incr sy $y
    }
    $clone setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
    $clone setPlacementStatus PLACED
    puts [format "eco_func: %s split, %d of %d flops on %s at %.3f %.3f" [$gate getName] \
        [llength $far] [llength $sinks] $name [ord::dbu_to_microns [expr {$sx / [llength $far]}]] \
        [ord::dbu_to_microns [expr {$sy / [llength $far]}]]]
}
set leaf_buffers_removed 0
foreach inst [$block getInsts] {
    if {![string match *_leaf* [$inst getName]]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set gate NULL
    set others 0
    foreach iterm [$in_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
            set gate [$iterm getInst]
        } else {
            incr others
        }
    }
    if {$gate eq "NULL"} continue
    set loads [lmap iterm [$out_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set iterm
    }]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    puts "eco_func: leaf buffer $name removed, [llength $loads] flops back on [$gate getName]"
    incr leaf_buffers_removed
    split_gate $block $gate [lmap iterm [$in_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
}
puts "eco_func: $leaf_buffers_removed leaf buffers removed"
set split 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $strong_gate} continue
    if {[string match *_split [$inst getName]] || [$block findInst [$inst getName]_split] ne "NULL"} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set worst 0.0
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        lappend loads $iterm
    }
    if {$worst <= 65.0 || [llength $loads] < 4} continue
    puts [format "eco_func: %s, leaf slew %.1f ps at SS" [$inst getName] $worst]
    split_gate $block $inst $loads
    incr split
}
puts "eco_func: $split clock gates split"

# Clock buffers with a stray sink
# A leaf buffer of the tree can get one flop placed far from the rest: in
# make signoff 8, clkbuf_3_0__f_host_clk drove nine flops beside it and the
# register port's core-reset synchronizer 129 um south, where the placer had
# put it by its D net, and its flops saw up to 169 ps at TT. A copy of such
# a buffer, on the same input net, drives the flops more than 50 um from it,
# from their centroid, so that no stage is added.
set stray_distance [ord::microns_to_dbu 50.0]
set copied 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] bx by
    set worst 0.0
    set far {}
    set near 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $bx) + abs($y - $by) > $stray_distance} {
            lappend far [list $x $y $iterm]
        } else {
            incr near
        }
    }
    if {$worst <= 65.0 || ![llength $far] || !$near} continue
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_stray]
    if {$copy eq "NULL"} {
        error "eco_func: no copy of [$inst getName] made"
    }
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set output [odb::dbNet_create $block [$net getName]_stray]
    $output setSigType CLOCK
    [$copy findITerm Y] connect $output
    set sx 0
    set sy 0
    foreach sink $far {
        lassign $sink x y iterm
        $iterm disconnect
        $iterm connect $output
        incr sx $x
        incr sy $y
    }
    set cx [expr {$sx / [llength $far]}]
    set cy [expr {$sy / [llength $far]}]
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    puts [format "eco_func: %s, leaf slew %.1f ps at SS, %d of %d flops on %s at %.3f %.3f" [$inst getName] \
        $worst [llength $far] [expr {[llength $far] + $near}] [$copy getName] [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
    incr copied
}
puts "eco_func: $copied clock buffers copied for stray flops"

# Slew and capacitance
# Liberty's 320 ps slew limit was broken at 537 pins with the sign-off
# parasitics at SS, the flow's repair having judged by estimates. The clock
# muxes' select nets are constant under case analysis in both modes and
# get no repair then, yet they cross the block; the case analysis on
# scan_mode is lifted for this repair only.
# A round touches only what sign-off fails: repair_design runs when some pin
# is over Liberty's slew or capacitance limit by the sign-off parasitics.
proc limit_violators {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -corner slow }
    return [regexp -all -line {\(VIOLATED\)} $text]
}
# scan_en is held at 0 for repair_design: judged by wire load models, it
# rebuffered the scan_en branches of make signoff 4 into nets of 51 and 52
# SE loads across the block, whose reroute stopped at 368 violations. The
# SE pins over the limit are left to the net split below.
unset_case_analysis [get_ports scan_mode]
set over_limit [limit_violators]
puts "eco_func: $over_limit pins over Liberty's slew or capacitance limit at SS"
if {$over_limit} {
    set_case_analysis 0 [get_ports scan_en]
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    unset_case_analysis [get_ports scan_en]
}
set_case_analysis 0 [get_ports scan_mode]

# Slew left after repair_design
# repair_design judges a routed net by wire load models here (EST-0027: it
# reads no SPEF), so it misses pins whose slew comes from the wire: in the
# second round, 3 pins stayed over at sign-off, each behind a 26 um wire
# from an x1 or x2 RVT gate. Each such pin's driver takes its SLVT twin
# (same footprint, no new placement), or if it is SLVT already, the next
# drive strength up, until no pin is over 300 ps at SS with the sign-off
# parasitics (20 ps under Liberty's limit, for the rerouted wires).
set_max_transition 300 [current_design]
proc slew_violators {} {
    with_output_to_variable text { report_check_types -max_slew -violators -corner slow }
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}
# Base name, drive strength and threshold suffix of an ASAP7 master
# (AO21x1_ASAP7_75t_R: AO21 1.0 _ASAP7_75t_R; xp5 0.5, x1p5 1.5)
proc drive_of {name} {
    if {![regexp {^(.*)x(p?\d+(?:p\d+)?)(_ASAP7_75t_\w+)$} $name -> base drive suffix]} {
        return {}
    }
    return [list $base [expr {double([string map {p .} [regsub {^p} $drive 0p]])}] $suffix]
}
proc stronger_master {name} {
    set db [ord::get_db]
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
        set master [$db findMaster ${stem}SL]
        if {$master ne "NULL"} {
            return $master
        }
    }
    lassign [drive_of $name] base drive suffix
    if {$base eq ""} {
        return NULL
    }
    set best NULL
    set best_drive 1e9
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            set other [$master getName]
            lassign [drive_of $other] other_base other_drive other_suffix
            if {$other_base ne $base || $other_suffix ne $suffix} continue
            if {$other_drive <= $drive || $other_drive >= $best_drive} continue
            set unusable 0
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $other]} {
                    set unusable 1
                }
            }
            if {$unusable} continue
            set best $master
            set best_drive $other_drive
        }
    }
    return $best
}
# A net whose driver has no stronger twin is split: a buffer of the
# driver's master (BUFx12f in SLVT behind a gate) drives the farther half of
# its loads, by distance from the driver, from their centroid. In make
# signoff 4 the scan_en branch behind wire2680, a BUFx16f in SLVT driving 26
# clock-gate and flop SE pins, kept 366 ps at SS: its slew comes from the
# wire, and repair_design judges the net by wire load models here. The cell
# is made in odb (insert_buffer -load_pins crashes in this OpenROAD); the new
# nets have no parasitics until flow/eco.tcl routes them. Until then the
# loads keep the slews of the sign-off parasitics, so a net is split at most
# once in an ECO round, and a net that this step made is not split again: the
# next round, with the parasitics of its own sign-off run, judges both.
set ::split_nets 0
set ::split_done {}
proc split_net {block driver net} {
    if {[dict exists $::split_done [$net getName]] || [dict exists $::split_done [$driver getName]]} {
        return 0
    }
    lassign [$driver getLocation] dx dy
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $iterm]
    }
    if {[llength $loads] < 2} {
        return 0
    }
    set loads [lsort -real -index 0 $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set master [$driver getMaster]
    if {![string match BUF* [$master getName]]} {
        set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
    }
    set index $::split_nets
    set buffer [odb::dbInst_create $block $master eco_slew_split_$index]
    set output [odb::dbNet_create $block eco_slew_split_net_$index]
    if {$buffer eq "NULL" || $output eq "NULL"} {
        error "eco_func: no split buffer made on [$net getName]"
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set sx 0
    set sy 0
    foreach load $far {
        lassign $load distance x y iterm
        $iterm disconnect
        $iterm connect $output
        incr sx $x
        incr sy $y
    }
    set sx [expr {$sx / [llength $far]}]
    set sy [expr {$sy / [llength $far]}]
    $buffer setLocation $sx $sy
    $buffer setPlacementStatus PLACED
    dict set ::split_done [$net getName] 1
    dict set ::split_done eco_slew_split_$index 1
    dict set ::split_done eco_slew_split_net_$index 1
    puts [format "eco_func: %s split, %d of %d loads on eco_slew_split_%d (%s) at %.3f %.3f" [$net getName] \
        [llength $far] [llength $loads] $index [$master getName] [ord::dbu_to_microns $sx] [ord::dbu_to_microns $sy]]
    incr ::split_nets
    return 1
}
for {set round 1} {$over_limit && $round <= 4} {incr round} {
    set pins [slew_violators]
    puts "eco_func: slew round $round, [llength $pins] pins over 300 ps at SS"
    if {$pins eq {}} break
    set swapped 0
    set seen {}
    foreach name $pins {
        set pin [get_pins [string map {[ {\[} ] {\]}} $name]]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} {
            puts "eco_func: $name has no single driver"
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set old [[$inst getMaster] getName]
        set master [stronger_master $old]
        if {$master eq "NULL"} {
            puts "eco_func: $name, driver [$inst getName] $old has no stronger twin"
            set net [[sta::sta_to_db_pin $driver] getNet]
            if {$net ne "NULL" && [split_net $block $inst $net]} {
                incr swapped
            }
            continue
        }
        $inst swapMaster $master
        puts "eco_func: $name, driver [$inst getName] $old to [$master getName]"
        incr swapped
    }
    if {$swapped == 0} break
}
puts "eco_func: $::split_nets nets split for slew"

# Setup and hold
# Each repair runs only when sign-off fails it. In make signoff 1 a third
# round repaired setup where it passed by 2 ps, against a 5 ps margin, and
# the reroute left the endpoint 0.345 ps short.
if {[worst_slack -max -corner slow] < 0} {
    repair_timing -setup -setup_margin 5 -skip_last_gasp -verbose
} else {
    puts "eco_func: setup passes, not repaired"
}
if {min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) < 0} {
    repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose
} else {
    puts "eco_func: hold passes, not repaired"
}

report_slack "after"

write_db $out_dir/6_0_eco_func.odb
