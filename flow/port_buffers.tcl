# One buffer at every port (PRE_GLOBAL_PLACE_TCL)
#
# The RTL already puts a kit buffer behind the capture ports, rec_data and
# rec_ready, and a port gate that ends in a kit inverter behind trig_*,
# rec_valid and reg_ack. buffer_ports would add a second cell there, so the
# stock port buffering is off and this adds a buffer only where a port meets
# anything else. Clock ports stay as they are, since each feeds one clock
# mux. Every port buffer or inverter is then held as dont_touch through global
# placement, because the timing-driven placer starts with remove_buffers.
source $::env(TCM_FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $tcm::port_buffer]
set added 0
set held 0

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $tcm::clock_ports || $net eq "NULL"} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue

    set buffers {}
    foreach iterm $iterms {
        if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            lappend buffers [$iterm getInst]
        }
    }
    if {[llength $iterms] == 1 && [llength $buffers] == 1} {
        [lindex $buffers 0] setDoNotTouch 1
        incr held
        continue
    }

    set label [regsub -all {[][]} $name _]
    set inner [odb::dbNet_create $block ${label}_port]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$label]
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    $buffer setDoNotTouch 1
    incr added
}

puts "Port buffers: $held from the RTL, $added added"
