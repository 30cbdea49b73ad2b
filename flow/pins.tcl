# Pin placement, sourced by floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set pin_length 0.24

proc bus_bits {name high low} {
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Places pins from north to south along a side edge, centred on the given height
proc place_side {pins x layer centre pitch} {
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set y [expr {$centre + ([llength $pins] - 1) * $pitch / 2.0}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer -location [list $x $y] \
            -pin_size [list $::pin_length $width] -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
}

# West bus, centred on the edge, with its handshake in the middle
set west_pins [concat [bus_bits west_data 127 64] \
    west_valid west_type\[1\] west_type\[0\] west_ready \
    [bus_bits west_data 63 0]]
place_side $west_pins 0 M4 [expr {$die_top / 2}] 0.384

# East bus
set east_pins [concat [bus_bits east_data 127 64] \
    east_valid east_type east_ready \
    [bus_bits east_data 63 0]]
place_side $east_pins $die_right M4 [expr {$die_top / 2}] 0.384

# Scan chains
# Chain i takes the i-th eighth of the flip-flops counted from the north, so its ports
# sit at the height of the i-th of eight equal bands. They use M6, which the buses leave free.
for {set chain 0} {$chain < 8} {incr chain} {
    set y [expr {$die_top * (15 - 2 * $chain) / 16.0}]
    place_side [list "scan_in\[$chain\]"] 0 M6 $y 0
    place_side [list "scan_out\[$chain\]"] $die_right M6 $y 0
}

# Clock, reset and scan enable at the north centre
set north_x [expr {$die_right / 2}]
set north_pins {rst_n clk scan_en}
for {set index 0} {$index < 3} {incr index} {
    set x [expr {$north_x + ($index - 1) * 1.92}]
    place_pin -pin_name [lindex $north_pins $index] -layer M5 -location [list $x $die_top] \
        -pin_size [list 0.024 $pin_length] -force_to_die_boundary
}
