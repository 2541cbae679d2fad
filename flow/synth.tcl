# Synthesis of rime_acq for ASAP7 (yosys -c)
yosys -import

set out $::env(STAGE_DIR)
set lib_dir $::env(LIB_DIR)
set period 977.5

# cell libraries
set lvt_libs [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*]
set slvt_libs [glob $lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*]
set seq_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0]
foreach lib [concat $lvt_libs $slvt_libs] {
    read_liberty -lib -overwrite $lib
}

# SRAMs as black boxes, only those of the release
set macro_libs {}
set stream [open $::env(KIT_MACROS)]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*#} $line] || [llength $line] < 3} continue
    lappend macro_libs [lindex $line 2]
}
close $stream
foreach lib $macro_libs {
    read_liberty -lib -overwrite $lib
}

# design
set slang_args [list -D SYNTHESIS --ignore-assertions --top rime_acq]
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    lappend slang_args -G LANES=$::env(LANES)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top rime_acq

# A keep on a wire does not stop opt_merge from sharing equal flops, so their drivers get one too
setattr -set keep 1 w:* a:keep %i %ci1:+\[Q\] t:\$*dff* %i

# Kogge-Stone carries and no generic ABC pass: the lane adders and the NCO set the clock
synth -flatten -top rime_acq -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run :fine

synth -top rime_acq -noabc -run fine:
opt -purge

# flops named after their registers, for readable timing reports and scan chains
yosys rename -wire -suffix _reg t:\$_*DFF*

# flops: DFFHQx4 has no scan twin, so every flop maps to DFFHQN or DFFASRHQN
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*
    -dont_use DFFLQ* -dont_use DHL* -dont_use DLL* -dont_use *SRAM*}
dfflibmap -liberty $seq_lib {*}$dont_use
opt

setundef -zero

# combinational mapping at the slow corner, LVT and SLVT offered together
set abc_libs {}
foreach lib [concat $lvt_libs $slvt_libs] {
    lappend abc_libs -liberty $lib
}
# ABC's own timing: a BUFx2 driving four BUFx2 inputs, as the platform assumes
set constr $out/abc.constr
set stream [open $constr w]
puts $stream "set_driving_cell BUFx2_ASAP7_75t_L"
puts $stream "set_load 3.898"
close $stream
abc {*}$abc_libs {*}$dont_use -constr $constr -D $period

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# reports
set stat_libs {}
foreach lib [concat $lvt_libs $slvt_libs $macro_libs] {
    lappend stat_libs -liberty $lib
}
tee -q -o $out/stat.txt stat {*}$stat_libs

proc count {selection} {
    set listed [string trim [tee -q -s result.string select -list {*}$selection]]
    return [expr {$listed eq "" ? 0 : [llength [split $listed "\n"]]}]
}
set macros [count {t:fakeram*}]
set cells [count {t:*_ASAP7_75t_*}]
set slvt [count {t:*_ASAP7_75t_SL}]
set flops [count {t:DFF*_ASAP7_75t_* t:SDF*_ASAP7_75t_*}]
set gates [count {t:ICG*_ASAP7_75t_*}]
set slvt_pct [expr {100.0 * $slvt / $cells}]
set stream [open $out/cell_count.txt w]
puts $stream "standard_cells $cells"
puts $stream "macros $macros"
puts $stream "flops $flops"
puts $stream "clock_gates $gates"
foreach file $::env(RTL_FILES) {
    set unit [file rootname [file tail $file]]
    set kept [count [list t:DFF* a:keep %i a:src=*$unit.sv:* %i]]
    if {$kept} {
        puts $stream "kept_flops $unit $kept"
    }
}
puts $stream [format "slvt_cells %d (%.1f%%)" $slvt $slvt_pct]
close $stream
puts [read [open $out/cell_count.txt]]
if {$slvt_pct > 25.0} {
    error "SLVT is [format %.1f $slvt_pct]% of cells, above 25%"
}

write_verilog -noattr -noexpr -nohex -nodec $out/rime_acq.v
