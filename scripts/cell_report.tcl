# Hold-buffer share, SLVT share, utilization and outline of one database

set results build/elmali_tcm/results/asap7/elmali_tcm/base
set odb [expr {[info exists ::env(TCM_ODB)] ? $::env(TCM_ODB) : "$results/6_final.odb"}]
if {![file exists $odb]} {
    puts "FAIL: no database $odb"
    exit 2
}
read_db $odb
set block [ord::get_db_block]

# Targets of the specification
set hold_share_limit 8.0
set slvt_share_limit 28.0
set aspect_target 1.5
set aspect_tolerance 0.01

set misses {}
proc miss {text} {
    lappend ::misses $text
    puts "MISS $text"
}

proc figure {name value} {
    if {[string is integer -strict $value]} {
        puts "FIGURE $name $value"
    } else {
        puts [format "FIGURE %s %.2f" $name $value]
    }
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Cell classes
# Filler and decap cells only fill the rows and count nowhere. Tap cells count
# towards utilization but stay out of the shares. Hold buffers are found by
# name, one pattern for each step that inserts them: the resizer's hold repair
# (hold<N>, in the flow's stages and in the ECO rounds), the load-pin buffers
# of flow/route_post.tcl (hold_pin_<N>) and the delay buffers that
# flow/cts_post.tcl puts on the register domain's shift clock to balance
# crossing hold (clkbuf_shift_<N>). A cell of such a name that is not a buffer
# is reported, since a later step may have reused the name.
set filler_pattern {^(FILLER|DECAP)}
set tap_pattern {^TAPCELL}
set hold_classes {
    repair   {(^|[./])hold[0-9]+$}
    load_pin {(^|[./])hold_pin_[0-9]+$}
    shift_clock {(^|[./])clkbuf_shift_[0-9]+$}
}
set hold_master_pattern {^(BUF|HB)}

set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set hold_area 0.0
set cells 0
set slvt_cells 0
set hold_cells 0
set hold_class_cells [dict create repair 0 load_pin 0 shift_clock 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp $filler_pattern $master_name]} continue
    if {[regexp $tap_pattern $master_name]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $master_name]} {
        incr slvt_cells
    }
    foreach {class pattern} $hold_classes {
        if {![regexp $pattern [$inst getName]]} continue
        if {![regexp $hold_master_pattern $master_name]} {
            miss "[$inst getName] is named as a hold buffer but is a $master_name"
        }
        incr hold_cells
        dict incr hold_class_cells $class
        set hold_area [expr {$hold_area + $area}]
    }
}
if {!$cells} {
    puts "FAIL: $odb holds no standard cells"
    exit 2
}

# Shares
figure standard_cells $cells
figure standard_cell_area_um2 $cell_area
figure hold_buffers $hold_cells
dict for {class count} $hold_class_cells {
    figure hold_buffers_$class $count
}
figure hold_buffer_area_um2 $hold_area
set hold_share [expr {100.0 * $hold_area / $cell_area}]
figure hold_buffer_share_pct $hold_share
if {$hold_share >= $hold_share_limit} {
    miss [format "hold buffers take %.2f%% of standard-cell area, limit under %.0f%%" $hold_share $hold_share_limit]
}
figure slvt_cells $slvt_cells
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
figure slvt_share_pct $slvt_share
if {$slvt_share > $slvt_share_limit} {
    miss [format "SLVT cells are %.2f%% of instances, limit %.0f%%" $slvt_share $slvt_share_limit]
}

# Utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
figure tap_cell_area_um2 $tap_area
figure macro_area_um2 $macro_area
figure core_area_um2 $core_area
figure utilization_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# Outline
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$height / $width}]
figure die_width_um $width
figure die_height_um $height
figure die_area_um2 [expr {$width * $height}]
puts [format "FIGURE die_aspect %.4f" $aspect]
if {abs($aspect / $aspect_target - 1.0) > $aspect_tolerance} {
    miss [format "die aspect %.4f is not within 1%% of %.1f" $aspect $aspect_target]
}

if {[llength $misses]} {
    puts "FAIL ([llength $misses] misses)"
    exit 1
}
puts PASS
