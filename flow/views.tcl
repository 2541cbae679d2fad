# Hand-off views at one corner a session: Liberty model and SPEF, and at the slow corner the LEF, netlist and SDC
set corner $::env(CORNER)
set corners [list $corner]
source flow/corners.tcl
source flow/reports.tcl

set stage_dir $::env(STAGE_DIR)
read_db $::env(DB_IN)
source $platform_dir/setRC.tcl

# parasitics; the database is not written after extraction
read_extracted $stage_dir/rime_acq_$corner.spef $corners

# constraints of the model
# write_timing_model counts the driving cell of the clock port into every arc, which makes
# hold at the top look 20 ps better than it is, so the model is timed without set_driving_cell.
set stream [open $::env(SDC_FUNC)]
set constraints [read $stream]
close $stream
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set model_sdc $stage_dir/rime_acq_model_$corner.sdc
set stream [open $model_sdc w]
puts $stream "# Written by flow/views.tcl from [file tail $::env(SDC_FUNC)], without set_driving_cell"
puts -nonewline $stream $constraints
close $stream
set ::clock_tree_built 1
read_sdc $model_sdc

write_timing_model -library_name rime_acq_$corner $stage_dir/rime_acq_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/rime_acq.lef

    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $stage_dir/rime_acq.v

    # the constraints as the final stage timed them, with every reference resolved
    file copy -force $::env(SDC_FINAL) $stage_dir/rime_acq.sdc
}
