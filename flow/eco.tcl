# ECO on the routed database: repair what the extracted timing still misses, then route again
set corners {slow fast}
source flow/corners.tcl
source flow/reports.tcl

set stage_dir $::env(STAGE_DIR)
read_db $::env(DB_IN)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4* ICG* DFFLQ* DHL* DLL*}]

# parasitics extracted after routing, one file for both corners
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_IN)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

file mkdir $stage_dir/before
stage_report $stage_dir/before $corners

# scan_en and test_mode free for the repairs, as in the earlier stages
unset_case_analysis [get_ports {scan_en test_mode}]

# Cells as they stand, to find what the repair adds or resizes
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

set setup_misses [sta::endpoint_violation_count max]
set hold_misses [sta::endpoint_violation_count min]
puts "eco: $setup_misses setup and $hold_misses hold endpoints to repair"

if {$setup_misses + $hold_misses > 0} {
    remove_fillers
    set before [cell_masters]

    # The router follows the nets that the repair changes from here on
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -start_incremental

    repair_timing -setup -setup_margin 0
    unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
    repair_timing -hold -hold_margin 3 -max_buffer_percent 5
    set_dont_use [get_lib_cells HB*_ASAP7_75t_L]

    # Only new and resized cells move, so the wires of the rest stay valid
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    puts "eco: [llength $changed] cells added or resized"

    # Every net on a changed cell loses its wires and is routed again
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $nets} {
                lappend nets [$net getName]
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
    puts "eco: [llength $nets] nets routed again"
    detailed_route -output_drc $stage_dir/drc.rpt -save_guide_updates -verbose 1
    if {![design_is_routed]} {
        error "eco: nets left unrouted"
    }
    # fill of both Vt flavours, as in routing
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    check_placement -verbose
    global_connect
}

# Sign-off reads these. They are written before extraction, which drops the router's patches.
write_db $stage_dir/rime_acq.odb
write_def $stage_dir/rime_acq.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $stage_dir/rime_acq.v

# timing on extracted parasitics
read_extracted $stage_dir/rime_acq.spef $corners
set_case_analysis 0 [get_ports {scan_en test_mode}]
stage_report $stage_dir $corners
write_sdc -no_timestamp $stage_dir/rime_acq.sdc
