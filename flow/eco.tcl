# ECO on the routed database: repair what the extracted timing still misses, and route the changed nets
set corners {slow typical fast}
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

# Pins of every signal net that has wires
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

# Clock pins with a slow edge
# Sign-off holds register clock pins to 60 ps at the typical corner, which is about 63 ps at the
# slow one. Where the legalizer left a leaf buffer far from its registers, the wire makes the edge
# slow, so such a buffer is moved to the middle of its loads.
set slew_limit 55.0
set far_drivers {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock==1"] {
    if {[get_property $pin slew_max] <= $slew_limit} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[string match BUF* [[$inst getMaster] getName]] && $inst ni $far_drivers} {
        lappend far_drivers $inst
    }
}

# Loads with a slow edge
# On the routed wires a long branch of the scan-enable tree is slower at its far loads than the
# estimates at global route showed, because M2 and M3 are resistive. The loads of such a net that
# are near the limit go behind a new buffer at their centroid, one for each side of the driver.
# Slew is judged with scan_en free, since the scan-enable tree is timed in shift.
set slew_misses [sta::max_slew_violation_count]
with_output_to_variable violators { report_check_types -max_slew -violators }
set slow_nets {}
foreach line [split $violators "\n"] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} {
        set net [get_full_name [get_nets -of_objects [get_pins $name]]]
        if {$net ni $slow_nets} {
            lappend slow_nets $net
        }
    }
}

proc pin_location {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
    return [list $x $y]
}

set split_groups {}
foreach net $slow_nets {
    set driver [get_pins -of_objects [get_nets $net] -filter "direction==output"]
    if {[llength $driver] != 1} {
        error "eco: net $net with a slew miss has [llength $driver] drivers"
    }
    set driver_x [lindex [pin_location $driver] 0]
    set sides [dict create]
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
        if {[get_property $pin slew_max] <= 260.0} continue
        lassign [pin_location $pin] x y
        dict lappend sides [expr {$x < $driver_x ? "west" : "east"}] [list [get_full_name $pin] $x $y]
    }
    dict for {side loads} $sides {
        lappend split_groups [list $net $side $loads]
    }
}

# Margins
# The chip times this block flat or through its abstract, where hold reads a few ps worse than
# here, so hold is repaired to 14 ps. Setup keeps 20 ps.
set setup_margin 20.0
set hold_margin 14.0
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps, %d slew misses, %d clock buffers to move" \
    $setup_worst $hold_worst $slew_misses [llength $far_drivers]]

if {$setup_worst < $setup_margin || $hold_worst < $hold_margin || $slew_misses > 0 || [llength $far_drivers] > 0} {
    remove_fillers
    set before [cell_masters]
    set pins_before [net_pins]

    # The tree builder's dummy loads (cells whose output drives nothing) go along with the buffer
    set moved {}
    foreach inst $far_drivers {
        set sum_x 0
        set sum_y 0
        set loads 0
        set dummies {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set outputs [lmap pin [$load getITerms] {
                expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? 1 : 0}
            }]
            if {1 ni $outputs} {
                lappend dummies $load
                continue
            }
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            incr loads
        }
        foreach cell [concat [list $inst] $dummies] {
            $cell setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
            lappend moved $cell
        }
        puts "eco: [$inst getName] moved to the middle of its $loads registers"
    }

    # The router follows the nets that the repair changes from here on
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -start_incremental

    set dbu [$block getDbUnitsPerMicron]
    set index 0
    foreach group $split_groups {
        lassign $group net side loads
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            incr sum_x [lindex $load 1]
            incr sum_y [lindex $load 2]
        }
        set count [llength $loads]
        set location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]
        incr index
        insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins [lmap load $loads {lindex $load 0}]] \
            -location $location -buffer_name eco_slew_$index -net_name eco_slew_net_$index
        puts "eco: $count loads of $net ($side) behind a buffer at $location"
    }
    repair_timing -setup -setup_margin $setup_margin
    unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

    # Endpoints still under the hold margin
    # repair_timing gives up on some endpoints (RSZ-0064) and takes its buffers back, scan-in
    # pins among them. Each such pin gets a delay cell of its own where setup has room for it.
    # Shift paths are repaired with scan_en free and the functional paths once more with it held
    # at 0, as sign-off times them, since the clock gates' test pins change the capture clocks.
    set delay_cells 0
    foreach state {free held} {
        if {$state eq "held"} {
            set_case_analysis 0 [get_ports {scan_en test_mode}]
        }
        for {set round 1} {$round <= 2} {incr round} {
            set short {}
            foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 \
                    -slack_max $hold_margin -sort_by_slack] {
                set name [get_full_name [[$path_end path] pin]]
                if {![dict exists $short $name]} {
                    dict set short $name [sta::time_sta_ui [[$path_end path] slack]]
                }
            }
            if {![dict size $short]} break
            dict for {name slack} $short {
                set pin [get_pins $name]
                set setup [get_property $pin slack_max]
                if {$setup < $setup_margin + 50.0} {
                    puts [format "eco: %s keeps hold %.1f ps, setup %.1f ps" $name $slack $setup]
                    continue
                }
                set cell [expr {$hold_margin - $slack > 9.0 ? "HB2xp67_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L"}]
                lassign [pin_location $pin] x y
                insert_buffer -buffer_cell $cell -load_pins $pin \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name hold_delay_$delay_cells -net_name hold_delay_net_$delay_cells
                incr delay_cells
            }
            puts "eco: scan_en $state, round $round, [dict size $short] endpoints under the hold margin, $delay_cells delay cells in all"
        }
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_dont_use [get_lib_cells HB*_ASAP7_75t_L]

    # Only new and resized cells move, so the wires of the rest stay valid
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]
                || $inst in $moved} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    # A changed cell keeps one free site on each side, so that no kept cell gets a new neighbour
    # whose shapes could take its pins' access points
    if {[llength $changed]} {
        set_placement_padding -instances [lmap inst $changed {sta::find_instance [$inst getName]}] \
            -left 1 -right 1
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    puts "eco: [llength $changed] cells added or resized"

    # The wires of every net on a changed cell or with other pins than before go, and the
    # router draws only those again
    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set touched $name [$block findNet $name]
        }
    }
    set touched [dict values $touched]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $stage_dir/congestion_incremental.rpt

    set log [open $stage_dir/eco_route.txt w]
    puts $log "[llength $changed] cells added, resized or moved; [llength $touched] nets routed again"
    foreach net $touched {
        puts $log "  net [$net getName]"
    }

    # Read back from the database, the wires of the nets that carry a clock-tree non-default
    # rule show about 640 spacing markers at their pins to the router, which it drew without
    # them and cannot mend (runs/19_eco_route_probes.rst). Around those markers it then rips up
    # untouched nets and can stop with DRT-1231 on one of their pins. So in the incremental
    # route the rule comes off every net that is not routed again: its wires stay as drawn, and
    # the router reads them as they are. Should the router still stop on DRT-1231, the nets of
    # that pin's cell are routed again too. After two such stops the ECO gives up on keeping the
    # wires: the rules go back, every signal wire goes and the block is routed again as in the
    # routing stage, and the log says so, since that is no longer an ECO route. ECO_ROUTE=full
    # starts there.
    set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "incremental"}]
    if {$route_mode ni {incremental full}} {
        error "eco: ECO_ROUTE must be incremental or full, not '$route_mode'"
    }
    set rules_taken {}
    if {$route_mode eq "incremental"} {
        set routed_again [dict create]
        foreach net $touched {
            dict set routed_again [$net getName] 1
        }
        foreach net [$block getNets] {
            set rule [$net getNonDefaultRule]
            if {$rule eq "NULL" || [dict exists $routed_again [$net getName]]} continue
            lappend rules_taken $net $rule
            $net setNonDefaultRule NULL
        }
        puts $log "non-default rule taken off [expr {[llength $rules_taken] / 2}] nets that are not routed again"
    }
    for {set attempt [expr {$route_mode eq "full" ? 3 : 1}]} {1} {incr attempt} {
        set started [clock seconds]
        if {$attempt == 3} {
            foreach {net rule} $rules_taken {
                $net setNonDefaultRule $rule
            }
            set nets 0
            foreach net [$block getNets] {
                if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr nets
                }
            }
            puts $log "attempt $attempt: full re-route, wires of $nets nets removed"
            pin_access
            global_route -congestion_iterations 50 -congestion_report_file $stage_dir/congestion.rpt
            puts $log "attempt $attempt: access points found again in [expr {[clock seconds] - $started}] s"
            flush $log
        }
        set started [clock seconds]
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $stage_dir/drc.rpt -save_guide_updates -verbose 1
        } message]
        set output [utl::teeStringEnd]
        puts $log "attempt $attempt: [expr {[clock seconds] - $started}] s, [expr {$failed ? "stopped: $message" : "routed"}]"
        flush $log
        if {!$failed} break
        set pins [regexp -all -inline {[^\n]*Pin (\S+) does not have access point[^\n]*} $output]
        if {$attempt == 3 || ![llength $pins]} {
            close $log
            error $message
        }
        foreach {line pin} $pins {
            puts $log "  $line"
            set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $name]]
            }
            if {$inst eq "NULL"} {
                close $log
                error "eco: no instance $name for the pin without access"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    puts $log "  net [$net getName] routed again"
                    # a net that is routed again gets its rule back
                    set at [lsearch -exact $rules_taken $net]
                    if {$at >= 0 && $at % 2 == 0} {
                        $net setNonDefaultRule [lindex $rules_taken [expr {$at + 1}]]
                    }
                }
            }
        }
    }
    # the rules go back on for any later route; the wires are not touched again
    foreach {net rule} $rules_taken {
        $net setNonDefaultRule $rule
    }
    close $log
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
