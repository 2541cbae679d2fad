# Netlist of a database for the scan simulation, without supply pins
read_db $::env(DB_IN)
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)

write_verilog $out_dir/rime_acq.v

# Taps, fill and decap appear as instances with no ports, so they get empty modules
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $physical [$master getName]]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        dict set physical [$master getName] 1
    }
}
set stream [open $out_dir/physical_cells.v w]
puts $stream "// Written by verify/write_netlist.tcl: cells of [file tail $::env(DB_IN)] with no signal pins"
foreach name [lsort [dict keys $physical]] {
    puts $stream "module $name ();\nendmodule"
}
close $stream
puts "write_netlist: [llength [$block getInsts]] instances, [dict size $physical] masters without signal pins"
