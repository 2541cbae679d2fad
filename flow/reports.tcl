# Stage reports and extracted parasitics

proc stage_report {stage_dir corners} {
    set block [ord::get_db_block]
    set summary [open $stage_dir/summary.txt w]

    foreach corner $corners {
        set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
        set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
        puts $summary [format "%s setup wns %.1f ps, hold wns %.1f ps" $corner \
            [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
    }
    puts $summary [format "setup tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $summary [format "hold tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $summary "setup violating endpoints [sta::endpoint_violation_count max]"
    puts $summary "hold violating endpoints [sta::endpoint_violation_count min]"

    set cells 0
    set slvt 0
    set area 0.0
    set spares 0
    set spare_area 0.0
    set dbu [$block getDefUnits]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match spare_* [$inst getName]]} {
            incr spares
            set spare_area [expr {$spare_area + $cell_area}]
            continue
        }
        incr cells
        set area [expr {$area + $cell_area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    puts $summary [format "cells %d, area %.1f um2, SLVT %d (%.1f%%), spare cells apart" $cells $area $slvt \
        [expr {100.0 * $slvt / $cells}]]
    puts $summary [format "spare cells %d with their tie-offs, area %.1f um2" $spares $spare_area]

    set slews [lmap pin [get_pins -of_objects [all_registers] -filter "is_register_clock==1"] {
        get_property $pin slew_max
    }]
    puts $summary [format "register clock pins: worst slew %.1f ps" [tcl::mathfunc::max {*}$slews]]
    close $summary

    report_design_area >> $stage_dir/summary.txt
    foreach corner $corners {
        report_clock_skew -scenes $corner -digits 1 >> $stage_dir/summary.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt

    set timing $stage_dir/timing.txt
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $timing
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $timing
    puts [read [open $stage_dir/summary.txt]]
}

# Extract the routed database into a SPEF and time every corner with it. Extraction drops the
# router's patches, so the database must be written before this and never after.
proc read_extracted {spef corners} {
    # the platform's via resistances, which the technology LEF lacks
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
