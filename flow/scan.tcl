# Scan flops and chains, by odb

# Trace a clock pin back through clock gates and buffers to its port
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# The flop that drives a D pin, through at most three buffers or inverters
proc data_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
            return $inst
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Swap every DFFHQN but the reset synchronizers' for the scan flop of the same drive and Vt.
# odb refuses swapMaster between masters with different pins, so each flop is rebuilt under its own name.
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive flavour]} continue
        # The reset synchronizers' plain flops stay out of the chains, as their first stages do
        if {[string match {u_*rst_sync.*} [$inst getName]]} continue
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        incr count
    }

    # The RTL ties scan_out low. The tie-offs go now, since removing cells once the timer
    # has run leaves the resizer with stale drivers.
    for {set index 0} {$index < 17} {incr index} {
        set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                remove_tie_off [$iterm getInst]
            }
        }
    }
    return $count
}

# Order one column of flops as a loop: north along its west half, back south along its east half
proc column_order {flops} {
    set located {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend located [list $inst $x $y]
    }
    set located [lsort -integer -index 1 $located]
    set half [expr {[llength $located] / 2}]
    set west [lsort -integer -index 2 [lrange $located 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $located $half end]]
    return [lmap entry [concat $west $east] {lindex $entry 0}]
}

# A port buffer next to the scan pin, for a port that buffer_ports left alone
proc scan_port_buffer {port name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc connect_chain {index flops} {
    set block [ord::get_db_block]

    # scan_in drives nothing before stitching, so it may still need its port buffer
    set port [$block findBTerm "scan_in\[$index\]"]
    set previous ""
    foreach iterm [[$port getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set previous [[$inst findITerm Y] getNet]
        }
    }
    if {$previous eq ""} {
        set buffer [scan_port_buffer $port "scan_in_buffer_$index"]
        [$buffer findITerm A] connect [$port getNet]
        set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
        [$buffer findITerm Y] connect $previous
    }

    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$inst getName]"]
            $output connect $previous
        }
    }

    # The tie-off of scan_out is gone, so its port buffer is new or has an open input
    set port [$block findBTerm "scan_out\[$index\]"]
    set buffer ""
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq ""} {
        set buffer [scan_port_buffer $port "scan_out_buffer_$index"]
        [$buffer findITerm Y] connect [$port getNet]
    } elseif {![string match BUF* [[$buffer getMaster] getName]] || [[$buffer findITerm A] getNet] ne "NULL"} {
        error "scan: scan_out\[$index\] is driven by [$buffer getName]"
    }
    [$buffer findITerm A] connect $previous
}

# Remove a tie cell, or a buffer and the tie cell behind it, with the nets left empty
proc remove_tie_off {inst} {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$input ne "NULL" && [llength [$input getBTerms]] == 0} {
            set loads 0
            set ties {}
            foreach iterm [$input getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend ties [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach tie $ties {
                    remove_tie_off $tie
                }
            }
        }
    } elseif {[string match TIE* $master]} {
        set output "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    } else {
        error "scan: scan_out is driven by [$inst getName] ($master), not a tie-off"
    }
}

# Stitch 16 chains on clk in columns from west to east and one chain on ring_clk.
# A synchronizer's first stage must not end a chain, because scan_out would then carry a
# metastable value, so such a flop trades places with its neighbour.
# The enables join scan_en only here: a net of some 9,000 pins makes each timing-driven
# placement step rebuild its Steiner tree for many minutes.
proc scan_stitch {report} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    foreach iterm [$enable getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set enable [[$inst findITerm Y] getNet]
        }
    }
    set domains [dict create clk {} ring_clk {}]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        [$inst findITerm SE] connect $enable
        set clock [clock_source [$inst findITerm CLK]]
        if {![dict exists $domains $clock]} {
            error "scan: [$inst getName] is clocked from '$clock', neither clk nor ring_clk"
        }
        dict lappend domains $clock $inst
    }

    set core [dict get $domains clk]
    set located {}
    foreach inst $core {
        lappend located [list $inst [lindex [$inst getLocation] 0]]
    }
    set core [lmap entry [lsort -integer -index 1 $located] {lindex $entry 0}]
    set chains {}
    set per_chain [expr {int(ceil([llength $core] / 16.0))}]
    for {set index 0} {$index < 16} {incr index} {
        lappend chains [list clk [column_order [lrange $core [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]]]
    }
    set ring {}
    foreach inst [dict get $domains ring_clk] {
        lassign [$inst getLocation] x y
        lappend ring [list $inst [expr {$x + $y}]]
    }
    lappend chains [list ring_clk [lmap entry [lsort -integer -index 1 $ring] {lindex $entry 0}]]

    set stream [open $report w]
    set index 0
    foreach chain $chains {
        lassign $chain clock flops
        set count [llength $flops]
        if {$count == 0} {
            error "scan: chain $index on $clock is empty"
        }
        set last [lindex $flops end]
        set source [data_source [$last findITerm D]]
        if {$count > 1 && $source ne "" && [clock_source [$source findITerm CLK]] ne $clock} {
            set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
        }
        connect_chain $index $flops
        puts $stream "chain $index $clock $count"
        foreach inst $flops {
            puts $stream "  [$inst getName]"
        }
        incr index
    }
    close $stream
    return [lmap chain $chains {llength [lindex $chain 1]}]
}

# Split items {payload x y} into groups of at most $size, cutting along the longer side
proc location_groups {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set groups [expr {([llength $items] + $size - 1) / $size}]
    set half [expr {[llength $items] * (($groups + 1) / 2) / $groups}]
    return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [location_groups [lrange $sorted $half end] $size]]
}

# Scan-enable tree
# Left to repair_design, the enable became chains of BUFx24 that each drove 70 to 90 enables
# over 20 um, and on the routed M2 and M3 wires the far enables reached the 320 ps slew limit.
# The tree is built here by location instead: leaves of at most 16 enables a few microns
# across, then levels of at most 12 buffers, up to the port buffer.
proc scan_enable_tree {} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    foreach iterm [$enable getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set enable [[$inst findITerm Y] getNet]
        }
    }

    set items {}
    foreach iterm [$enable getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend items [list $iterm $x $y]
    }

    set levels {{16 BUFx4f_ASAP7_75t_L} {12 BUFx12f_ASAP7_75t_L} {12 BUFx12f_ASAP7_75t_L}}
    set counts {}
    foreach level $levels {
        lassign $level size master_name
        if {[llength $items] <= $size} break
        set master [[ord::get_db] findMaster $master_name]
        set depth [llength $counts]
        set next {}
        set index 0
        foreach group [location_groups $items $size] {
            set sum_x 0
            set sum_y 0
            foreach item $group {
                incr sum_x [lindex $item 1]
                incr sum_y [lindex $item 2]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            set buffer [odb::dbInst_create $block $master scan_enable_${depth}_$index]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block scan_enable_net_${depth}_$index]
            [$buffer findITerm Y] connect $net
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm A] connect $enable
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
        }
        lappend counts $index
        set items $next
    }
    return $counts
}
