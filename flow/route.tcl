# Global route with repair, detailed route, fill and supplies
# The Liberty slew limit binds at the typical corner too, so all three are loaded for the repairs.
set corners {slow typical fast}
source flow/corners.tcl
source flow/reports.tcl

set stage_dir $::env(STAGE_DIR)
read_db $::env(DB_IN)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4* ICG* DFFLQ* DHL* DLL*}]

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports {scan_en test_mode}]

# global route
# Without -allow_congestion the router stops with an error when overflow remains.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $stage_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
file mkdir $stage_dir/global
stage_report $stage_dir/global $corners

# electrical and timing repair on global-route parasitics
repair_design -slew_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_design.rpt

estimate_parasitics -global_routing
# Detailed routing took up to 9 ps of hold from the global-route figures, and the ECO repairs
# the rest to its own 14 ps, so the hold margin here is 15 ps.
repair_timing -setup -setup_margin 5
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
set_dont_use [get_lib_cells HB*_ASAP7_75t_L]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_timing.rpt

check_placement -verbose
global_connect
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {scan_en test_mode}]
file mkdir $stage_dir/repaired
stage_report $stage_dir/repaired $corners
write_db $stage_dir/rime_acq_global.odb
if {[info exists ::env(GLOBAL_ONLY)] && $::env(GLOBAL_ONLY)} {
    exit
}

# detailed route on the layers set above, with M1 left to the cells' pins as on the platform
detailed_route -output_drc $stage_dir/drc.rpt -output_maze $stage_dir/maze.log \
    -save_guide_updates -verbose 1
if {![design_is_routed]} {
    error "route: nets left unrouted"
}
write_db $stage_dir/rime_acq_unfilled.odb

# fill in every row, then supplies of every added cell
# The placer fills next to a cell with the fill of its own Vt, so both flavours are listed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $stage_dir/rime_acq.odb
write_def $stage_dir/rime_acq.def

# timing on extracted parasitics
read_extracted $stage_dir/rime_acq.spef $corners
stage_report $stage_dir $corners
