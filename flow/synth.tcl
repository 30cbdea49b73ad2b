# Flat synthesis of dabih_spe onto ASAP7 LVT, RVT and SLVT cells at SS
yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set netlist $::env(NETLIST)
set reports $::env(REPORTS_DIR)

# Liberty at SS
# LVT comes first, and the flip-flops are mapped from the LVT library alone.
set logic_libs {}
set flop_libs {}
foreach flavour {LVT RVT SLVT} {
    lappend logic_libs \
        $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    lappend flop_libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib]

# Cells kept out of mapping
# Without DFFHQx4 every flip-flop maps to DFFHQN, which the scan step swaps for SDFH.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*} {
    lappend dont_use -dont_use $pattern
}

# Cells and macros as black boxes
foreach lib [concat $logic_libs $flop_libs $macro_libs] {
    read_liberty -lib $lib
}

# RTL
read_slang --top dabih_spe {*}$::env(RTL_FILES)
hierarchy -check -top dabih_spe

# Index band copies
# Each lane index is held in four equal registers, one per pixel band, so that each copy
# drives only its own band's selects. opt_merge would fold them into one, and the keep on
# their always_ff does not reach the flip-flop cells through read_slang, so we mark the
# cells here.
select -assert-min 1 {w:*gen_band*index_q}
setattr -set keep 1 {w:*gen_band*index_q} %ci1 {t:$dff} %i

# Generic synthesis
# We skip the ABC pass inside synth and the kit's full-adder map, so that ABC maps all the
# logic once with the delay script below, and adders get a Kogge-Stone carry tree. On ASAP7
# the full-adder map has been reported to leave 8x8 multipliers 160 ps short of 800 ps, and
# the map-based ABC script to push SLVT to 36%, above our 32% limit.
synth -top dabih_spe -flatten -noabc -extra-map +/choices/kogge-stone.v

# Register names
# Every flip-flop takes the name of the bit it drives, with _reg appended, so that the
# slice script and equivalence find u_window_regfile.window_q[32*k+s]_reg and the like.
splitnets
yosys rename -wire -suffix _reg {t:*DFF*}

# Flip-flops
dfflibmap -liberty [lindex $flop_libs 0] {*}$dont_use
opt
setundef -zero

# Logic
# We use the delay script of the stock flow. It runs five rounds of restructuring and
# mapping with &nf, then buffers and sizes. The constraint file gives every input a BUFx2
# and every output about four BUFx2 loads.
set abc_steps {{&get -n} &st &dch &nf}
for {set round 0} {$round < 5} {incr round} {
    lappend abc_steps &st &syn2 {&if -g -K 6} &synch2 &nf
}
lappend abc_steps &put {buffer -c} topo {stime -c} {upsize -c} {dnsize -c}
set abc_script "+[string map {" " ,} [join $abc_steps ";"]]"

set constraints [file join [file dirname $netlist] abc.constr]
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file

set liberty {}
foreach lib $logic_libs {
    lappend liberty -liberty $lib
}
abc -script $abc_script -constr $constraints {*}$liberty {*}$dont_use

# Clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
tee -o $reports/synth_check.txt check -mapped
check -assert -mapped

# Netlist
write_verilog -noattr -noexpr -nohex -nodec $netlist

# Statistics
# Logic cells leave out buffers and tie cells. The flavour shares are of all standard cells,
# and the total area counts the macros at their Liberty area.
proc count {selection} {
    regexp {\d+} [tee -q -s result.string select -count {*}$selection] number
    return $number
}

set all_liberty {}
foreach lib [concat $logic_libs $flop_libs $macro_libs] {
    lappend all_liberty -liberty $lib
}
set statistics [tee -q -s result.string stat {*}$all_liberty]
regsub -all -line {^Found gzip magic.*\n} $statistics {} statistics
regexp {Chip area for (?:top )?module '\\dabih_spe': ([0-9.]+)} $statistics -> area
set standard_statistics [tee -q -s result.string stat {*}$all_liberty \
    {t:*} {t:fakeram_256x64} {t:fakeregfile_128x64} %u %d]
regexp {Chip area for (?:top )?module '\\dabih_spe': ([0-9.]+)} $standard_statistics -> standard_area

set cells [count {t:*}]
set buffers [count {t:BUF*}]
set ties [count {t:TIE*}]
set macros [count {t:fakeram_256x64 t:fakeregfile_128x64}]
set flops [count {t:DFF*}]
set gates [count {t:ICG*}]
set standard [expr {$cells - $macros}]

set file [open $reports/synth_stat.txt w]
puts $file [format "%-22s %8d" "cells" $cells]
puts $file [format "%-22s %8d" "logic cells" [expr {$cells - $buffers - $ties}]]
puts $file [format "%-22s %8d" "buffers" $buffers]
puts $file [format "%-22s %8d" "tie cells" $ties]
puts $file [format "%-22s %8d" "flip-flops" $flops]
puts $file [format "%-22s %8d" "clock gates" $gates]
puts $file [format "%-22s %8d" "macros" $macros]
puts $file [format "%-22s %10.1f" "standard cell area um2" $standard_area]
puts $file [format "%-22s %10.1f" "total area um2" $area]
foreach {flavour suffix} {LVT L RVT R SLVT SL} {
    set number [count "t:*_ASAP7_75t_$suffix"]
    puts $file [format "%-22s %8d %5.1f%%" "$flavour cells" $number [expr {100.0 * $number / $standard}]]
}
puts $file ""
puts $file $statistics
close $file
