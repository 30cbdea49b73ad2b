# Hand-off views of the final block
set views $::env(VIEWS_DIR)
set spef $views/dabih_spe.spef
file mkdir $views

# Constraints without port drivers
# write_timing_model counts the clock port's driving cell into every arc, about 25 ps,
# so the Liberty views are written from a copy of the SDC without set_driving_cell.
if {$::env(VIEW_STEP) eq "timing"} {
    set original [open $::env(SDC_FILE)]
    set copy_file [file dirname $views]/views_$::env(CORNERS).sdc
    set copy [open $copy_file w]
    while {[gets $original line] >= 0} {
        if {![string match set_driving_cell* $line]} {
            puts $copy $line
        }
    }
    close $original
    close $copy
    set ::env(SDC_FILE) $copy_file
}

source flow/common.tcl

if {$::env(VIEW_STEP) eq "layout"} {
    # Abstract
    write_abstract_lef -bloat_occupied_layers $views/dabih_spe.lef

    # Netlist without fill and taps
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/dabih_spe.v

    # Parasitics
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
} elseif {$::env(VIEW_STEP) eq "constraints"} {
    # Constraints of one mode with the built tree
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    write_sdc -no_timestamp $views/dabih_spe.$::env(VIEW_MODE).sdc
} else {
    # Liberty view of one corner
    # With several corners loaded, the fast view would get the slow clock-to-output, so
    # make gives each corner a session of its own.
    set corner $::env(CORNERS)
    if {[llength $corner] != 1 || [llength [get_libs -quiet *_${corner}_*]] == 0} {
        error "a timing view needs the libraries of exactly one corner, and CORNERS is '$corner'"
    }
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)

    # write_timing_model keeps any source latency in the model
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name dabih_spe_$corner -cell_name dabih_spe \
        $views/dabih_spe_$corner.lib
}
