# Yosys equivalence of a layout's netlist with a synthesized netlist, registers matched by name (yosys -c)
yosys -import

set lib_dir $::env(LIB_DIR)

# Cells with their functions; clock gates stay black boxes (their function is a latch on the clock)
set seq_libs [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_*.lib]
foreach lib $seq_libs {
    read_liberty -lib -overwrite $lib
}
foreach lib $seq_libs {
    read_liberty -overwrite -ignore_miss_func $lib
}
foreach lib [concat [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib.gz] [glob $lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib.gz]] {
    if {[string match *SRAM* $lib]} continue
    read_liberty -overwrite -ignore_miss_func $lib
}
set stream [open $::env(KIT_MACROS)]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*#} $line] || [llength $line] < 3} continue
    read_liberty -lib -overwrite [lindex $line 2]
}
close $stream

# reference as gold, layout as gate
read_verilog $::env(REFERENCE)
yosys rename rime_acq gold
read_verilog $::env(LAYOUT)
yosys rename rime_acq gate

# Flops that synthesis numbers rather than names are paired by metal_check.py
if {[info exists ::env(PAIRS)]} {
    yosys cd gate
    foreach pair $::env(PAIRS) {
        lassign [split $pair =] layout reference
        yosys rename $layout $reference
    }
    yosys cd ..
}

# functional mode, as sign-off compares inserted scan
foreach design {gold gate} {
    delete -port $design/w:scan_en
    yosys cd $design
    connect -set scan_en 1'b0
    yosys cd ..
}

# Only ports, register states and the pins of black boxes (SRAMs, clock gates) keep their names,
# so that no other net is paired by a name that the two netlists give to different signals
# The reset synchronizers' flops have asynchronous set and clear, which the SAT passes model only
# as synchronous ones; both netlists get the same change.
flatten
async2sync
foreach design {gold gate} {
    expose -evert $design/t:fakeram* $design/t:ICG*
}
opt_clean
foreach design {gold gate} {
    yosys rename -hide $design/w:* $design/w:*.IQN %d $design/x:* %d
}
tee -o $::env(WORK)/ports.txt select -count gold/x:* gate/x:* gold/w:*.IQN gate/w:*.IQN

# The layout's scan outputs are compared in no mode here; spare flops have no counterpart
set blacklist $::env(WORK)/blacklist.txt
set stream [open $blacklist w]
puts $stream scan_out
close $stream

equiv_make -blacklist $blacklist gold gate equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_induct
tee -o $::env(WORK)/equiv_status.txt equiv_status
equiv_status -assert
