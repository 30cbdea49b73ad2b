# Scan flip-flops
# scan_replace fails on ASAP7, so every DFFHQN is rebuilt here as the SDFH of the same
# drive and Vt. Both have only QN with the same polarity (QN = !D with SE low), so D, CLK
# and QN keep their nets.
source flow/common.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        if {![string match SDFH* $master_name]} {
            lappend refused "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        lappend refused "[$inst getName] ($master_name)"
        continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable

    # Until the chains are stitched after global placement, SI takes the flip-flop's own
    # QN. A tie net to all 6,500 SI pins carried a 40 ns slew into every report until then.
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${name}_qn"]
    }
    [$flop findITerm SI] connect [$output getNet]
    incr swapped
}
global_connect

# Clock gates must already take scan_en as their test enable
set gates 0
set loose_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates
        if {[[$inst findITerm SE] getNet] ne $scan_enable} {
            lappend loose_gates [$inst getName]
        }
    }
}

set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
foreach channel [list stdout $report] {
    puts $channel "flip-flops swapped to SDFH: $swapped"
    puts $channel "flip-flops left without scan: [llength $refused]"
    foreach name $refused {
        puts $channel "  $name"
    }
    puts $channel "clock gates: $gates, without scan_en on SE: [llength $loose_gates]"
    foreach name $loose_gates {
        puts $channel "  $name"
    }
}
close $report

if {[llength $refused] > 0 || [llength $loose_gates] > 0} {
    error "[llength $refused] flip-flops without scan and [llength $loose_gates] clock gates without scan_en"
}

write_db $::env(OUT_DB)
