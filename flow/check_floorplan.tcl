# Floorplan and scan targets, held against the placed design and the flow's settings
source flow/scan.tcl

set passed 0
set failed 0
proc verdict {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

read_db $::env(DB_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_middle [expr {($core_left + $core_right) / 2}]

# outline, fixed at RTL freeze
set ratio [expr {double([$die dx]) / [$die dy]}]
set frozen_die {255.420 127.710}
set outline_ok [expr {abs($ratio - 2.0) < 0.01 && abs([um [$die dx]] - [lindex $frozen_die 0]) < 0.001
    && abs([um [$die dy]] - [lindex $frozen_die 1]) < 0.001}]
verdict outline $outline_ok [format "die %.2f x %.2f um, %.3f:1, frozen %.2f x %.2f um" [um [$die dx]] [um [$die dy]] \
    $ratio {*}$frozen_die]

# utilization at the floorplan: synthesized cells and SRAMs over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $area / ([um [$floorplan_core dx]] * [um [$floorplan_core dy]])}]
verdict utilization [expr {abs($utilization - 52.0) <= 1.0}] [format "%.2f%% at the floorplan, target 52%%" $utilization]

# SRAMs
set banks {}
set code_ram {}
set combiner {}
set others {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {$master eq "fakeram_256x64" && [regexp {^u_snapshot\W+g_bank\W+(\d+)\W+u_sram\W} $name -> index]} {
        lappend banks [list $index $inst]
    } elseif {$master eq "fakeram_256x64" && [regexp {^u_code_ram\W} $name]} {
        lappend code_ram $inst
    } elseif {$master eq "fakeram7_128x64" && [regexp {^u_combiner\W+u_(prev0|prev1|accum)\W} $name]} {
        lappend combiner $inst
    } else {
        lappend others "$name ($master)"
    }
}
set banks [lsort -integer -index 0 $banks]
verdict sram_count [expr {[llength $banks] == 10 && [llength $code_ram] == 1 && [llength $combiner] == 3 && ![llength $others]}] \
    "[llength $banks] banks, [llength $code_ram] code RAM, [llength $combiner] combiner SRAMs, [llength $others] others [join $others {, }]"

# Orientations N, FN, S and FS keep the M4 pins horizontal; R0 and MX put them on the west edge.
proc pins_west {inst} {
    return [expr {[$inst getOrient] in {R0 MX}}]
}
set bad {}
foreach inst [concat [lmap entry $banks {lindex $entry 1}] $code_ram $combiner] {
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend bad "[$inst getName] [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "[$inst getName] [$inst getPlacementStatus]"
    }
}
verdict sram_orientation [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad {, }] : "all N, FN, S or FS and fixed"}]

set bad {}
set previous {}
foreach entry $banks {
    lassign $entry index inst
    set box [$inst getBBox]
    set north [expr {$index < 5}]
    set edge_gap [expr {$north ? $core_top - [um [$box yMax]] : [um [$box yMin]] - $core_bottom}]
    if {$edge_gap > 0.1 || [um [$box xMax]] > $core_middle || ![pins_west $inst]} {
        lappend bad "bank $index"
    }
    if {$previous ne "" && $index % 5 != 0 && [$box xMin] <= [[$previous getBBox] xMax]} {
        lappend bad "bank $index out of order"
    }
    set previous $inst
}
verdict snapshot_rows [expr {![llength $bad]}] \
    [expr {[llength $bad] ? [join $bad {, }] : "banks 0-4 on the north edge, 5-9 on the south edge, west half, in order, pins west"}]

set bad {}
foreach inst $code_ram {
    set box [$inst getBBox]
    set row_end [um [[[lindex $banks 4 1] getBBox] xMax]]
    if {$core_top - [um [$box yMax]] > 0.1 || [um [$box xMin]] < $row_end || [pins_west $inst]} {
        lappend bad [$inst getName]
    }
}
verdict code_ram [expr {![llength $bad]}] [expr {[llength $bad] ? "misplaced: $bad" : "east end of the north row, pins east"}]

set bad {}
foreach inst $combiner {
    set box [$inst getBBox]
    if {$core_right - [um [$box xMax]] > 0.06 || ![pins_west $inst]} {
        lappend bad [$inst getName]
    }
}
verdict combiner_column [expr {![llength $bad]}] [expr {[llength $bad] ? "misplaced: $bad" : "against the east edge, pins west"}]

# A channel of at least 4 um on each SRAM's pin side, clear of other SRAMs
set srams [concat [lmap entry $banks {lindex $entry 1}] $code_ram $combiner]
set bad {}
foreach inst $srams {
    set box [$inst getBBox]
    if {[pins_west $inst]} {
        set channel [list [expr {[$box xMin] - 4 * $dbu}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + 4 * $dbu}] [$box yMax]]
    }
    lassign $channel x0 y0 x1 y1
    if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
        lappend bad "[$inst getName] pins face the core edge"
        continue
    }
    foreach other $srams {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
            lappend bad "[$inst getName] channel blocked by [$other getName]"
        }
    }
}
verdict pin_channels [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad {, }] : "every SRAM has 4 um clear on its pin side"}]

# keep-outs: a hard placement blockage of 2 um round each SRAM
set bad {}
set keepouts {}
foreach inst $srams {
    set box [$inst getBBox]
    set want [list [expr {max([$box xMin] - 2 * $dbu, [$core xMin])}] \
        [expr {max([$box yMin] - 2 * $dbu, [$core yMin])}] \
        [expr {min([$box xMax] + 2 * $dbu, [$core xMax])}] \
        [expr {min([$box yMax] + 2 * $dbu, [$core yMax])}]]
    set found 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$area xMin] <= [lindex $want 0] && [$area yMin] <= [lindex $want 1] &&
                [$area xMax] >= [lindex $want 2] && [$area yMax] >= [lindex $want 3]} {
            set found 1
            lappend keepouts $area
            break
        }
    }
    if {!$found} {
        lappend bad [$inst getName]
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach area $keepouts {
        if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
            incr intruders
            break
        }
    }
}
verdict keepouts [expr {![llength $bad] && $intruders == 0}] \
    "[expr {[llength $srams] - [llength $bad]}] of [llength $srams] SRAMs have one, $intruders cells inside"

# pins by interface edge
set code_east [um [[[lindex $code_ram 0] getBBox] xMax]]
set die_height [um [$die dy]]
set bad {}
set count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend bad "$name unplaced"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
        [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
    if {[string match smp_* $name]} {
        set ok [expr {$side eq "west" && abs($y - $die_height / 2) < $die_height / 6}]
    } elseif {[string match rpt_* $name]} {
        set ok [expr {$side eq "east"}]
    } elseif {[regexp {^(ring_|clk$|rst_n$)} $name]} {
        set ok [expr {$side eq "north" && $x > $code_east}]
    } elseif {[regexp {^(scan_|test_mode$)} $name]} {
        set ok [expr {$side eq "south"}]
    } else {
        set ok 0
    }
    set layer_ok [expr {$side in {west east} ? $layer eq "M4" : $layer eq "M5"}]
    if {!$ok || !$layer_ok} {
        lappend bad "$name $side $layer"
    }
    incr count
}
verdict pin_sides [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad {, }] : "$count pins on their interface edges, M4 and M5"}]

# routing layers: signals M2 to M7, M8 and M9 for the mesh
set tech [[ord::get_db] getTech]
set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set mesh {}
foreach name {VDD VSS} {
    set layers {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set layers [[$wire getTechLayer] getName] 1
            }
        }
    }
    foreach layer {M1 M2 M8 M9} {
        if {![dict exists $layers $layer]} {
            lappend mesh "$name has no $layer"
        }
    }
}
verdict routing_layers [expr {[$block getMaxRoutingLayer] <= 7 && [$block getMinRoutingLayer] >= 1 && ![llength $mesh]}] \
    "signals $low to $high, [expr {[llength $mesh] ? [join $mesh {, }] : {rails on M1 and M2, mesh on M8 and M9}}]"

# supplies
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $kind)} {
            incr open
        }
    }
}
verdict supplies [expr {$open == 0}] "$open supply pins off VDD and VSS"

# scan flops
set plain 0
set scan {}
set synchronizers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        continue
    } elseif {[regexp {^DFFH} $master] && [string match {u_*rst_sync.*} [$inst getName]]} {
        incr synchronizers
    } elseif {[regexp {^DFFH} $master]} {
        incr plain
    } elseif {[string match SDFH* $master]} {
        dict set scan $inst 0
    } elseif {[string match DFFASRHQN* $master]} {
        incr synchronizers
    }
}
verdict scan_flops [expr {$plain == 0 && [dict size $scan] > 0}] \
    "[dict size $scan] scan flops, $plain plain flops left, $synchronizers reset synchronizer flops kept out"

# The loads of a net, through buffers and inverters that repair may have added
proc loads_through_buffers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            lappend found [list port $bterm]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                lappend found [list pin $iterm]
            }
        }
    }
    return $found
}

# chains: from scan_in[i] over SI and QN to scan_out[i], one clock each
set bad {}
set lengths {}
set enable_net [[$block findBTerm scan_en] getNet]
set enabled {}
foreach entry [loads_through_buffers $enable_net] {
    lassign $entry kind load
    if {$kind eq "pin" && [[$load getMTerm] getName] eq "SE"} {
        dict set enabled [$load getInst] 1
    }
}
for {set index 0} {$index < 17} {incr index} {
    set clock [expr {$index < 16 ? "clk" : "ring_clk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set done 0
    while {!$done} {
        set next {}
        foreach entry [loads_through_buffers $net] {
            lassign $entry kind load
            if {$kind eq "port"} {
                if {[$load getName] eq "scan_out\[$index\]"} {
                    set done 1
                }
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                lappend next [$load getInst]
            }
        }
        if {$done} break
        if {[llength $next] != 1} {
            lappend bad "chain $index breaks after $length flops ([llength $next] successors)"
            break
        }
        set inst [lindex $next 0]
        if {![dict exists $scan $inst] || [dict get $scan $inst]} {
            lappend bad "chain $index reaches [$inst getName] again or off the scan flops"
            break
        }
        dict set scan $inst 1
        incr length
        if {[clock_source [$inst findITerm CLK]] ne $clock} {
            lappend bad "chain $index: [$inst getName] not on $clock"
        }
        if {![dict exists $enabled $inst]} {
            lappend bad "chain $index: [$inst getName] SE not on scan_en"
        }
        set last $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {$done && $length > 0} {
        set source [data_source [$last findITerm D]]
        if {$source ne "" && [clock_source [$source findITerm CLK]] ne $clock} {
            lappend bad "chain $index ends on a synchronizer's first stage"
        }
    }
    lappend lengths $length
}
set missing 0
dict for {inst seen} $scan {
    if {!$seen} {
        incr missing
    }
}
set core_lengths [lrange $lengths 0 15]
set mean [expr {[tcl::mathop::+ {*}$core_lengths] / 16.0}]
if {$mean > 0 && [tcl::mathfunc::max {*}$core_lengths] > 1.1 * $mean} {
    lappend bad "clk chains unbalanced"
}
verdict scan_chains [expr {![llength $bad] && $missing == 0}] \
    "17 chains of [join $lengths /] flops, $missing scan flops in no chain[expr {[llength $bad] ? ", [join [lrange $bad 0 4] {, }]" : ""}]"

# spare cells: count, mix, tie-offs, reach
# A cluster holds 17 gates, its flops and one tie-off cell; clusters with ring_clk flops serve the
# register ring. The limits are derived in the specification (Spare cells).
set spare_share {0.8 1.3}
set spare_reach {clk 55.0 ring 20.0}
set spare_gates {NAND2x1 2 NOR2x1 2 AOI21x1 1 AOI22x1 1 OAI21x1 1 OAI22x1 1 XOR2x1 1 XNOR2x1 1
    AO22x1 1 INVx2 2 BUFx2 2 TIEHIx1 1 TIELOx1 2}
set spare_flops {clk 2 ring 3}

# The clusters that the spare stage placed, by its list
set spare_list [open $::env(SPARES_LIST)]
gets $spare_list
set spare_clusters [dict create]
while {[gets $spare_list line] >= 0} {
    lassign $line cluster domain
    dict set spare_clusters $cluster $domain
}
close $spare_list

set clusters [dict create]
set others 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster]} {
        dict lappend clusters $cluster $inst
    } else {
        incr others
    }
}

set bad {}
set spares 0
set used 0
set sites {}
dict for {cluster members} $clusters {
    set masters [dict create]
    set domains {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {} master
        dict incr masters $master
        if {[regexp {_(clk|ring)_flop[0-9]+$} [$inst getName] -> domain]} {
            lappend domains $domain
        }
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set domains [lsort -unique $domains]
    set expected $spare_gates
    if {[llength $domains] == 1} {
        lappend expected SDFHx1 [dict get $spare_flops $domains]
    }
    if {[lsort -stride 2 $masters] ne [lsort -stride 2 $expected]} {
        lappend bad "$cluster mix [lsort -stride 2 $masters]"
    }
    lappend sites [list $cluster $domains [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    incr spares [expr {[llength $members] - 1}]

    # every input of an unused spare on the cluster's tie-off, outputs open
    set tie [$block findInst ${cluster}_tie]
    set tie_net [expr {$tie eq "NULL" ? "NULL" : [[$tie findITerm L] getNet]}]
    if {$tie_net eq "NULL"} {
        lappend bad "$cluster has no tie-off"
        continue
    }
    foreach inst $members {
        if {$inst eq $tie} continue
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                set loaded 1
            }
        }
        if {$loaded} {
            incr used
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
                lappend bad "[$inst getName]/[[$iterm getMTerm] getName] not tied"
            }
        }
    }
}
if {![dict size $spare_clusters]} {
    lappend bad "the spare stage's list is empty"
}
foreach site $sites {
    lassign $site cluster domains
    if {![dict exists $spare_clusters $cluster]} {
        lappend bad "$cluster not in the spare stage's list"
    } elseif {$domains ne [dict get $spare_clusters $cluster]} {
        lappend bad "$cluster has $domains flops, listed as [dict get $spare_clusters $cluster]"
    }
}
dict for {cluster domain} $spare_clusters {
    if {![dict exists $clusters $cluster]} {
        lappend bad "$cluster missing"
    }
}
set share [expr {$others ? 100.0 * $spares / $others : 0.0}]
verdict spare_cells [expr {![llength $bad] && $share >= [lindex $spare_share 0] && $share <= [lindex $spare_share 1]}] \
    [format "%d spares in %d clusters, %.2f%% of %d other cells, %d in use%s" $spares [dict size $clusters] $share $others $used \
        [expr {[llength $bad] ? ", [join [lrange $bad 0 4] {, }]" : ""}]]

# Domain of each cell: ring_clk registers and the logic in their data cones, clk for the rest
set ring [dict create]
set queue {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    if {[clock_source [$inst findITerm CLK]] eq "ring_clk"} {
        dict set ring $inst 1
        lappend queue [$inst findITerm D]
    }
}
while {[llength $queue]} {
    set queue [lassign $queue iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[dict exists $ring $inst] || [$master isBlock] || [regexp {^(SDFH|DFF|ICG)} [$master getName]]} continue
        dict set ring $inst 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend queue $input
            }
        }
    }
}

# reach: the largest distance from a cell to the nearest cluster with a flop of its domain
set worst {clk {0.0 {}} ring {0.0 {}}}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    set domain [expr {[dict exists $ring $inst] ? "ring" : "clk"}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest inf
    foreach site $sites {
        lassign $site cluster domains site_x site_y
        if {$domain ni $domains} continue
        set nearest [expr {min($nearest, hypot($x - $site_x, $y - $site_y))}]
    }
    set nearest [expr {$nearest / $dbu}]
    if {$nearest > [lindex [dict get $worst $domain] 0]} {
        dict set worst $domain [list $nearest [$inst getName]]
    }
}
set reach_ok 1
set reach_text {}
foreach domain {clk ring} {
    lassign [dict get $worst $domain] distance name
    if {$distance > [dict get $spare_reach $domain]} {
        set reach_ok 0
    }
    lappend reach_text [format "%s %.1f um (%s), limit %.1f" $domain $distance $name [dict get $spare_reach $domain]]
}
verdict spare_reach $reach_ok "[dict size $ring] ring cells, [join $reach_text {; }]"

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
