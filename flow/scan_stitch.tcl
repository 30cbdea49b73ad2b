# Scan chains, stitched by location after global placement
#
# The flip-flops are split by height into eight chains of equal length, chain 0 at the
# north. Each chain runs from scan_in[i] on the west edge to scan_out[i] on the east edge
# through 6 um columns, from west to east, going down one column and up the next. SDFH has
# only QN, so every stage inverts the shifted bit.
source flow/common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [[$block getCoreArea] xMin]
set chains 8
set column [expr {round(6.0 * $dbu)}]

# Removes the buffers, inverters and tie cells that only fed a port the chain took over
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_drivers $input
        }
    }
    if {[$net getITermCount] == 0} {
        odb::dbNet_destroy $net
    }
}

# Flip-flops, north to south
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flops [lsort -integer -decreasing -index 2 $flops]
set count [llength $flops]

set order_file [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $order_file "chain\tposition\tinstance"
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]

    # West to east by column, alternately down and up
    set keyed {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop inst x y
        set index [expr {($x - $core_left) / $column}]
        set height [expr {$index % 2 ? $y : -$y}]
        lappend keyed [list $index $height $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    set input [$block findBTerm "scan_in\[$chain\]"]
    if {[$input getNet] eq "NULL"} {
        $input connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    set previous [$input getNet]
    set position 0
    foreach entry $ordered {
        set inst [lindex $entry 2]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $order_file "$chain\t$position\t[string map {\\ {}} [$inst getName]]"
        incr position
    }

    set output [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$output getNet]
    $output disconnect
    $output connect $previous
    if {$old_net ne "NULL"} {
        remove_dead_drivers $old_net
    }
    puts "chain $chain: $position flip-flops"
}
close $order_file

write_db $::env(OUT_DB)
