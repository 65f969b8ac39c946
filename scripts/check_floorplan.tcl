# Placed design against the floorplan and scan targets; exits non-zero on any miss
source $::env(TCM_FLOW_DIR)/setup.tcl

set odb [expr {[info exists ::env(TCM_ODB)] ? $::env(TCM_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set synth_odb "$::env(RESULTS_DIR)/1_synth.odb"
read_db $odb
set block [ord::get_db_block]
set failures {}

proc miss {text} {
    lappend ::failures $text
    puts "MISS $text"
}

proc box_um {box} {
    return [list [tcm::um [$box xMin]] [tcm::um [$box yMin]] [tcm::um [$box xMax]] [tcm::um [$box yMax]]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# Areas
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[tcm::um [$master getWidth]] * [tcm::um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Die outline
set aspect [expr {($die_y1 - $die_y0) / ($die_x1 - $die_x0)}]
puts [format "Die %.3f x %.3f um, aspect %.4f (target %.2f within 1%%)" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect $tcm::aspect]
if {abs($aspect / $tcm::aspect - 1.0) > 0.01} {
    miss "die aspect $aspect is not within 1% of $tcm::aspect"
}

# Utilization at the floorplan, from the synthesized netlist
set synth_db [odb::dbDatabase_create]
if {[catch {odb::read_db $synth_db $synth_odb} message]} {
    miss "cannot read the synthesized netlist $synth_odb: $message"
} else {
    set synth_cell_area 0.0
    foreach inst [[[$synth_db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set synth_cell_area [expr {$synth_cell_area + [tcm::um [$master getWidth]] * [tcm::um [$master getHeight]]}]
        }
    }
    set utilization [expr {($synth_cell_area + $macro_area) / $core_area}]
    puts [format "Utilization at the floorplan: (%.1f + %.1f) / %.1f um2 = %.2f%% (target %.0f%%)" \
        $synth_cell_area $macro_area $core_area [expr {100 * $utilization}] [expr {100 * $tcm::utilization}]]
    if {abs($utilization - $tcm::utilization) > 0.01} {
        miss "utilization at the floorplan is [format %.2f [expr {100 * $utilization}]]%, not within 1 point of 54%"
    }
}
puts [format "Utilization after placement: (%.1f + %.1f) / %.1f um2 = %.2f%%" \
    $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Density of the free area
# Free area is the core less the macros and their halos, which hold no rows.
set row_area 0.0
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set density [expr {$cell_area / $row_area}]
puts [format "Density of the free area: %.1f / %.1f um2 = %.1f%% (plan: under 65%%)" $cell_area $row_area [expr {100 * $density}]]
if {$density > 0.65} {
    miss "free-area density [format %.1f [expr {100 * $density}]]% is above 65%"
}

# Ports on their edges
set expected_sides {
    {^(cap_|trig_|core_clk$|core_rst_n$)} west
    {^rec_}                               east
    {^reg_}                               north
    {^scan_}                              south
}
set sides_seen {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $expected_sides {
        if {[regexp $pattern $name]} {
            set wanted $side
            break
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        miss "port $name is not placed"
        continue
    }
    foreach pin $pins {
        lassign [box_um [$pin getBBox]] x0 y0 x1 y1
        set found ""
        if {abs($x0 - $die_x0) < 1e-3} { set found west }
        if {abs($x1 - $die_x1) < 1e-3} { set found east }
        if {abs($y1 - $die_y1) < 1e-3} { set found north }
        if {abs($y0 - $die_y0) < 1e-3} { set found south }
        if {$found ne $wanted} {
            miss "port $name is on the [expr {$found eq {} ? {inside} : $found}] edge, the plan puts it $wanted"
        }
        dict incr sides_seen $found
    }
}
puts "Ports by edge: $sides_seen"

# Macros
# Table read port 0 replicas face west and read port 1 replicas east, the
# FIFOs face west. Origins sit on the track grid and a halo of rows is cut.
set faces {}
if {[catch {
    dict for {slot inst} [tcm::table_macros] {
        dict set faces [$inst getName] [expr {[lindex $slot 1] == 0 ? "west" : "east"}]
    }
    dict for {slot inst} [tcm::fifo_macros] {
        dict set faces [$inst getName] west
    }
} message]} {
    miss $message
}
set grid_dbu [tcm::dbu $tcm::grid]
set blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        lappend blockages [box_um [$blockage getBBox]]
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [box_um [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set face [tcm::pin_face $inst]
    puts [format "Macro %-40s %-3s (%.3f, %.3f) pins %s" $name [$inst getOrient] $x0 $y0 $face]

    if {![dict exists $faces $name]} {
        miss "macro $name is not one the plan places"
    } elseif {$face ne [dict get $faces $name]} {
        miss "macro $name has its pins facing $face, the plan faces them [dict get $faces $name]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "macro $name is [$inst getPlacementStatus], not fixed"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid_dbu || $y % $grid_dbu} {
        miss "macro $name origin ([tcm::um $x], [tcm::um $y]) is off the $tcm::grid um grid"
    }
    if {$x0 < $core_x0 - 1e-3 || $y0 < $core_y0 - 1e-3 || $x1 > $core_x1 + 1e-3 || $y1 > $core_y1 + 1e-3} {
        miss "macro $name lies outside the core"
    }

    set halo [list [expr {$x0 - $tcm::halo + 0.01}] [expr {$y0 - $tcm::halo + 0.01}] \
        [expr {$x1 + $tcm::halo - 0.01}] [expr {$y1 + $tcm::halo - 0.01}]]
    foreach row [$block getRows] {
        if {[overlap $halo [box_um [$row getBBox]]]} {
            miss "row [$row getName] runs into the halo of $name"
            break
        }
    }

    set front [expr {$face eq "west" ? [list [expr {$x0 - $tcm::halo - 0.1}] $y0 $x0 $y1] \
        : [list $x1 $y0 [expr {$x1 + $tcm::halo + 0.1}] $y1]}]
    set kept 0
    foreach area $blockages {
        if {[overlap $front $area]} {
            set kept 1
        }
    }
    if {!$kept} {
        miss "macro $name has no partial blockage in front of its pins"
    }
}
foreach a $macros {
    foreach b $macros {
        if {$a ne $b && [overlap [box_um [$a getBBox]] [box_um [$b getBBox]]]} {
            miss "macros [$a getName] and [$b getName] overlap"
        }
    }
}

# Routing layers
# Signals and the block grid stop at M7, since M8 and M9 carry the chip grid.
if {$::env(MAX_ROUTING_LAYER) ne $tcm::top_routing_layer} {
    miss "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the plan stops signals at $tcm::top_routing_layer"
}
set top_level [[[[ord::get_db] getTech] findLayer $tcm::top_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                miss "port [$bterm getName] has a pin on [$layer getName]"
            }
        }
    }
}
set grid_layers {}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            set layer [expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}]
            if {$layer ne "" && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
                miss "net [$net getName] has a wire on $layer"
            }
            if {$layer ne ""} {
                dict set grid_layers $layer 1
            }
        }
    }
    if {[$net getWire] ne "NULL"} {
        miss "net [$net getName] is routed already"
        break
    }
}
puts "Supply layers: [lsort [dict keys $grid_layers]]"
if {![dict exists $grid_layers $tcm::top_routing_layer]} {
    miss "the block grid has no straps on $tcm::top_routing_layer for the chip grid to drop onto"
}

# Scan flops
# The reset synchronizer stages need an asynchronous preset and clear, which
# no scan flop of the kit has, so they are the only flops left off the chains.
set scan 0
set plain {}
set reset_stages 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFASRH} $master] && [regexp {_reset[./]u_(first|second)_stage$} [$inst getName]]} {
        incr reset_stages
    } elseif {[regexp {^SDFH} $master]} {
        incr scan
        foreach pin {SE SI} {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] eq "NULL"} {
                miss "scan flop [$inst getName] has $pin unconnected"
            }
        }
    } elseif {[regexp {^(DFF|SDFL|ASYNC)} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
puts "Scan flops: $scan, reset synchronizer stages: $reset_stages, flops without scan: [llength $plain]"
foreach flop $plain {
    miss "flop $flop has no scan"
}
if {!$scan} {
    miss "the design has no scan flops"
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] misses"
    exit 1
}
puts "check_floorplan: passed"
