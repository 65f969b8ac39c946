# Fixed outline and the utilization that it gives (PRE_FLOORPLAN_TCL)
source $::env(TCM_FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[tcm::um [$master getWidth]] * [tcm::um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline was sized at the first floorplan for 54% utilization, a die 1.5
# times as tall as wide, and is fixed since RTL freeze. A later RTL change
# moves the utilization instead, which scripts/check_floorplan.tcl holds
# within 1 point of 54%.
set die_width 116.694
set die_height 174.960
set margin $tcm::core_margin
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "Floorplan: utilization %.2f%%, die aspect %.4f" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {$die_height / $die_width}]]
