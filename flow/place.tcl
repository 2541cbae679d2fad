# Placement: scan flops, timing-driven global placement, chains, repair, legalization
source flow/libraries.tcl
source flow/scan.tcl

set stage_dir $::env(STAGE_DIR)
read_db $::env(DB_IN)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# cells the repairs may not use
set_dont_use [get_lib_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4* ICG* DFFLQ* DHL* DLL*}]

# scan flops
set swapped [scan_swap]
puts "place: $swapped flops swapped to scan flops"
read_sdc $::env(SDC_FUNC)

# ties, one per load
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# The SDC holds scan_en and test_mode constant, and the resizer neither buffers a port under
# case analysis nor repairs a constant net, so both stay free until the repairs are done.
unset_case_analysis [get_ports {scan_en test_mode}]

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# global placement, pins, then timing-driven global placement
set_placement_padding -global -left 1 -right 1
global_placement -skip_io -density 0.60
# The pin constraints of the floorplan are kept in the database
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.288
global_placement -density 0.60 -timing_driven -routability_driven

# chains, stitched by location
set lengths [scan_stitch $stage_dir/scan_chains.txt]
puts "place: chains of $lengths flops"
set buffers [scan_enable_tree]
puts "place: scan-enable tree of $buffers buffers from the leaves up"

# electrical repair and legalization
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the scan flops and of every cell the repairs added
global_connect

# reports
estimate_parasitics -placement
set report $stage_dir/timing.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
set summary $stage_dir/summary.txt
report_worst_slack -max -digits 1 > $summary
report_tns -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
set cells 0
set slvt 0
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set stream [open $summary a]
puts $stream [format "utilization %.1f%% (cells, taps and SRAMs over the core)" [expr {100.0 * $area / [$core dx] / [$core dy]}]]
puts $stream [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $stream
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
puts [read [open $stage_dir/summary.txt]]

write_db $stage_dir/rime_acq.odb
write_def $stage_dir/rime_acq.def

# picture of the placement
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $stage_dir/rime_acq_place.png
