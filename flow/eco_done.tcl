# Metal-only ECO on the final database: the patch's gates on spare cells, only the changed nets routed again
set corners {slow typical fast}
source flow/corners.tcl
source flow/reports.tcl

set stage_dir $::env(STAGE_DIR)
read_db $::env(DB_IN)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_IN)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_case_analysis 0 [get_ports {scan_en test_mode}]
file mkdir $stage_dir/before
stage_report $stage_dir/before $corners

# Names from the netlist carry no escapes; the database keeps them on bus brackets
proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

# patch
set gates {}
set connections {}
set stream [open $::env(PATCH)]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    switch -- [lindex $line 0] {
        gate {
            lassign $line - number kind cell inputs output_pin output
            dict set gates $number [dict create kind $kind cell $cell inputs $inputs output_pin $output_pin output $output]
        }
        connect {
            lassign $line - instance pin net
            lappend connections [list $instance $pin $net]
        }
        default {
            close $stream
            error "eco_done: unreadable patch line '$line'"
        }
    }
}
close $stream
if {![dict size $gates] && ![llength $connections]} {
    error "eco_done: the patch $::env(PATCH) is empty"
}

# The patched pins' worst paths: setup at the slow corner, hold at the fast one
proc patched_paths {file} {
    global connections
    set stream [open $file w]
    close $stream
    foreach connection $connections {
        lassign $connection instance pin
        set through [get_pins "[[find_object Inst $instance] getName]/$pin"]
        report_checks -path_delay max -scenes slow -through $through -format full -fields {slew cap} -digits 1 >> $file
        report_checks -path_delay min -scenes fast -through $through -format full -fields {slew cap} -digits 1 >> $file
    }
}
patched_paths $stage_dir/before/patched_paths.txt

# Nets of the database that the patch names, and the pins that a gate's output feeds
set new_nets {}
dict for {number gate} $gates {
    lappend new_nets [dict get $gate output]
}
set sinks [dict create]
foreach connection $connections {
    lassign $connection instance pin net
    set inst [find_object Inst $instance]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "eco_done: no pin $instance/$pin in the database"
    }
    if {$net in $new_nets} {
        dict lappend sinks $net [pin_xy [$inst findITerm $pin]]
    } elseif {[find_object Net $net] eq "NULL"} {
        error "eco_done: no net $net in the database"
    }
}
dict for {number gate} $gates {
    foreach {pin net} [dict get $gate inputs] {
        if {$net ni $new_nets && [find_object Net $net] eq "NULL"} {
            error "eco_done: gate $number reads $net, which is not in the database"
        }
    }
}

# Free spares by cell: every input on the cluster's tie-off and the output open
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_c([0-9]+)_} [$inst getName] -> cluster]} continue
    set unused 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_c${cluster}_low")} {
            set unused 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set unused 0
        }
    }
    if {$unused} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}
puts "eco_done: free spares: [join [lmap cell [lsort [dict keys $free]] {string cat $cell " " [llength [dict get $free $cell]]}] {, }]"

# Where each gate should be: the centroid of the driver pins of the nets it reads and the pins it
# drives. Nets between new gates take the place of the other gate, once it has one.
proc net_driver_xy {name} {
    set net [find_object Net $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [pin_xy $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            return [list $x $y]
        }
    }
    error "eco_done: net $name has no driver"
}

proc gate_points {number places} {
    global gates new_nets sinks
    set gate [dict get $gates $number]
    set points {}
    foreach {pin net} [dict get $gate inputs] {
        if {$net ni $new_nets} {
            lappend points [net_driver_xy $net]
        } else {
            dict for {other entry} $gates {
                if {[dict get $entry output] eq $net && [dict exists $places $other]} {
                    lappend points [dict get $places $other]
                }
            }
        }
    }
    set output [dict get $gate output]
    if {[dict exists $sinks $output]} {
        lappend points {*}[dict get $sinks $output]
    }
    dict for {other entry} $gates {
        if {$output in [dict values [dict get $entry inputs]] && [dict exists $places $other]} {
            lappend points [dict get $places $other]
        }
    }
    return $points
}

proc centroid {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Two rounds: the first places the gates on their database pins alone, the second also on the
# spares that the first chose for their neighbours, and the second's choice stands.
set chosen [dict create]
for {set round 1} {$round <= 2} {incr round} {
    set estimates [dict create]
    set pending [dict keys $gates]
    while {[llength $pending]} {
        set left {}
        foreach number $pending {
            set places $estimates
            if {$round == 2} {
                dict for {other inst} $chosen {
                    if {$other != $number} {
                        dict set places $other [inst_xy $inst]
                    }
                }
            }
            set points [gate_points $number $places]
            if {[llength $points]} {
                dict set estimates $number [centroid $points]
            } else {
                lappend left $number
            }
        }
        if {[llength $left] == [llength $pending]} {
            error "eco_done: gates [join $left {, }] connect to nothing in the database"
        }
        set pending $left
    }
    set taken {}
    set chosen [dict create]
    dict for {number gate} $gates {
        set cell [dict get $gate cell]_ASAP7_75t_L
        lassign [dict get $estimates $number] x y
        set best NULL
        set best_distance 0
        foreach inst [expr {[dict exists $free $cell] ? [dict get $free $cell] : {}}] {
            if {$inst in $taken} continue
            lassign [inst_xy $inst] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} {
            error "eco_done: no free spare $cell for gate $number"
        }
        lappend taken $best
        dict set chosen $number $best
        dict set estimates $number [inst_xy $best]
    }
}

# Cells and places as they stand, to show that the ECO moves and adds none
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Pins of every signal net, to find the nets that the patch changes
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}
set pins_before [net_pins]

# The router follows the nets that the edits change from here on
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Spares and their tie-off nets are do-not-touch, which also bars new connections, so the flag
# comes off while they are connected and goes back on after.
proc connect_pin {iterm name} {
    set net [find_object Net $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    set old [$iterm getNet]
    set keep_old [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    set keep_net [$net isDoNotTouch]
    if {$keep_old} {
        $old setDoNotTouch 0
    }
    $net setDoNotTouch 0
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    if {$keep_old} {
        $old setDoNotTouch 1
    }
    $net setDoNotTouch $keep_net
}

set report [open $stage_dir/eco_done.txt w]
puts $report "spare kind cell x_um y_um gate"
dict for {number inst} $chosen {
    set gate [dict get $gates $number]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach {pin net} [dict get $gate inputs] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco_done: [$inst getName] has no pin $pin"
        }
        connect_pin $iterm $net
    }
    connect_pin [$inst findITerm [dict get $gate output_pin]] [dict get $gate output]
    $inst setDoNotTouch $kept
    lassign [$inst getLocation] x y
    set line [format "%s %s %s %.3f %.3f %d" [$inst getName] [dict get $gate kind] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $number]
    puts $report $line
    puts "eco_done: spare $line"
}
foreach connection $connections {
    lassign $connection instance pin net
    set inst [find_object Inst $instance]
    connect_pin [$inst findITerm $pin] $net
    puts "eco_done: [$inst getName]/$pin now on $net"
}

# A spare whose input is still on the tie-off after the edits would show an unused pin of a used
# gate; every used spare must have all its inputs off the tie-off
dict for {number inst} $chosen {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_c*_low [$net getName]]} {
            error "eco_done: [$inst getName]/[[$iterm getMTerm] getName] is still tied off"
        }
    }
}

# The wires of every net with other pins than before go, and the router draws only those again
set touched {}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend touched [$block findNet $name]
    }
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion_incremental.rpt

puts $report "[llength $touched] nets routed again"
foreach net $touched {
    puts $report "  net [$net getName]"
}
puts "eco_done: [llength $touched] nets routed again: [join [lmap net $touched {$net getName}] {, }]"

# As in the ECO stage: the clock-tree rule comes off every net that is kept, since the router reads
# those wires back with spacing markers at their pins that it cannot mend, and around them can stop
# with DRT-1231 (runs/19_eco_route_probes.rst). A stop on DRT-1231 routes that cell's nets again,
# twice at most; a metal-only change never falls back to routing the whole block.
set routed_again [dict create]
foreach net $touched {
    dict set routed_again [$net getName] 1
}
set rules_taken {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [dict exists $routed_again [$net getName]]} continue
    lappend rules_taken $net $rule
    $net setNonDefaultRule NULL
}
puts $report "non-default rule taken off [expr {[llength $rules_taken] / 2}] nets that are not routed again"
for {set attempt 1} {1} {incr attempt} {
    set started [clock seconds]
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $stage_dir/drc.rpt -save_guide_updates -verbose 1
    } message]
    set output [utl::teeStringEnd]
    puts $report "attempt $attempt: [expr {[clock seconds] - $started}] s, [expr {$failed ? "stopped: $message" : "routed"}]"
    flush $report
    if {!$failed} break
    set stops [regexp -all -inline {[^\n]*Pin (\S+) does not have access point[^\n]*} $output]
    if {$attempt == 3 || ![llength $stops]} {
        close $report
        error $message
    }
    foreach {line pin} $stops {
        puts $report "  $line"
        set inst [find_object Inst [string map {\\ {}} [string range $pin 0 [expr {[string last / $pin] - 1}]]]]
        if {$inst eq "NULL"} {
            close $report
            error "eco_done: no instance for the pin without access $pin"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                lappend touched $net
                puts $report "  net [$net getName] routed again"
                set at [lsearch -exact $rules_taken $net]
                if {$at >= 0 && $at % 2 == 0} {
                    $net setNonDefaultRule [lindex $rules_taken [expr {$at + 1}]]
                }
            }
        }
    }
}
foreach {net rule} $rules_taken {
    $net setNonDefaultRule $rule
}
set touched [lsort -unique $touched]
puts $report "[llength $touched] nets routed again in all"
puts "eco_done: [llength $touched] nets routed again in all"
if {![design_is_routed]} {
    close $report
    error "eco_done: nets left unrouted"
}

# No cell may be added, moved, flipped or resized; only connections change
set added 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        incr added
        puts $report "added [$inst getName]"
    } elseif {[dict get $placed $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
        incr moved
        puts $report "moved or resized $name"
    }
}
set removed [expr {[dict size $placed] + $added - [llength [$block getInsts]]}]
puts $report "cells added $added, moved or resized $moved, removed $removed"
close $report
puts "eco_done: cells added $added, moved or resized $moved, removed $removed"
if {$added || $moved || $removed} {
    error "eco_done: the ECO changed the placement"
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
patched_paths $stage_dir/patched_paths.txt
write_sdc -no_timestamp $stage_dir/rime_acq.sdc
