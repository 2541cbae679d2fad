# Spare cells for metal-only fixes, in clusters over the placed design
source flow/libraries.tcl
source flow/scan.tcl

set stage_dir $::env(STAGE_DIR)
read_db $::env(DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# The pitch, the thresholds and the mix are derived in the specification (Spare cells). A regular
# site takes a pitch-square tile with at least one placed cell per square micron. A control site
# takes a half-pitch tile with at least 24 control registers of its domain.
set pitch 30.0
set regular_density 1.0
set control_flops 24

set gates {
    nand2 NAND2x1 2
    nor2 NOR2x1 2
    aoi21 AOI21x1 1
    aoi22 AOI22x1 1
    oai21 OAI21x1 1
    oai22 OAI22x1 1
    xor2 XOR2x1 1
    xnor2 XNOR2x1 1
    mux AO22x1 1
    inv INVx2 2
    buf BUFx2 2
    tiehi TIEHIx1 1
    tielo TIELOx1 1
}
set flops {clk 2 ring 3}

# Control registers: every ring_clk register, and on clk those of the sequencer, the report and
# the crossing, with the combiner's registers of at most 8 bits (its valids, state and counters).
set registers {}
set widths [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    set base [regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {}]
    lappend registers [list $inst $clock $base]
    dict incr widths $base
}
proc control_domain {clock name width} {
    if {$clock eq "ring_clk"} {
        return ring
    }
    if {$clock ne "clk"} {
        return ""
    }
    if {[regexp {^u_(sequencer|report|cdc)\.} $name]} {
        return clk
    }
    if {[regexp {^u_combiner\.} $name] && $width <= 8} {
        return clk
    }
    return ""
}

# cells and control registers per half-pitch tile
set core [$block getCoreArea]
set half [expr {round($pitch / 2 * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $half))}]
set rows [expr {int(ceil(double([$core dy]) / $half))}]
proc tile_of {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {($x - [$::core xMin]) / $::half}] [expr {($y - [$::core yMin]) / $::half}]]
}
set cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    dict incr cells [tile_of $inst]
}
set control [dict create]
foreach entry $registers {
    lassign $entry inst clock base
    set domain [control_domain $clock $base [dict get $widths $base]]
    if {$domain ne ""} {
        dict incr control [concat [tile_of $inst] $domain]
    }
}
proc count {table key} {
    if {[dict exists $table $key]} {
        return [dict get $table $key]
    }
    return 0
}

# Regular sites sit at the corners shared by four half-pitch tiles, one a pitch; control sites
# at the centres of half-pitch tiles, so the two never meet.
set regular_cells [expr {$regular_density * $pitch * $pitch}]
set sites {}
for {set column 1} {$column < $columns} {incr column 2} {
    for {set row 1} {$row < $rows} {incr row 2} {
        set total 0
        foreach {dc dr} {-1 -1 -1 0 0 -1 0 0} {
            incr total [count $cells [list [expr {$column + $dc}] [expr {$row + $dr}]]]
        }
        if {$total >= $regular_cells} {
            lappend sites [list clk [expr {[$core xMin] + $column * $half}] [expr {[$core yMin] + $row * $half}]]
        }
    }
}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {[$core xMin] + $column * $half + $half / 2}]
        set y [expr {[$core yMin] + $row * $half + $half / 2}]
        if {[count $control [list $column $row ring]] >= $control_flops} {
            lappend sites [list ring $x $y]
        } elseif {[count $control [list $column $row clk]] >= $control_flops} {
            lappend sites [list clk $x $y]
        }
    }
}

# SRAM clock pins lie at the core's edge, where the SRAMs' clock buffers will stand. A pin with no
# clk site within a pitch gets one in the channel east of its SRAM, which also reaches the next
# SRAM's pin.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set pins {}
foreach inst $macros {
    set box [[$inst findITerm clk] getBBox]
    lappend pins [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set margin [expr {round(1.0 * $dbu)}]
foreach entry [lsort -integer -index 1 $pins] {
    lassign $entry inst px py
    set covered 0
    foreach site $sites {
        lassign $site domain x y
        if {$domain eq "clk" && hypot($x - $px, $y - $py) <= $pitch * $dbu} {
            set covered 1
        }
    }
    if {$covered} continue

    set box [$inst getBBox]
    set east [$core xMax]
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            set east [expr {min($east, [$other_box xMin])}]
        }
    }
    set x [expr {([$box xMax] + $east) / 2}]
    set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $py))}]
    lappend sites [list clk $x $y]
}

# clusters: each spare's inputs on the cluster's own tie-off, outputs open
set spare_count 0
set index 0
set site_rows [$block getRows]
set row_height [[[lindex $site_rows 0] getSite] getHeight]
set report [open $stage_dir/spares.txt w]
puts $report "cluster domain x_um y_um"
foreach site $sites {
    lassign $site domain x y
    set prefix [format "spare_c%02d" $index]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    foreach {kind master number} $gates {
        for {set copy 0} {$copy < $number} {incr copy} {
            lappend members [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] ${prefix}_${kind}$copy]
        }
    }
    for {set copy 0} {$copy < [dict get $flops $domain]} {incr copy} {
        lappend members [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] ${prefix}_${domain}_flop$copy]
    }

    # a column of rows centred on the site; the legalizer takes each to the nearest free place
    set offset 0
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        set dy [expr {($offset % 6 - 3) * $row_height}]
        set dx [expr {($offset / 6 - 2) * round(1.0 * $dbu)}]
        $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
        $inst setPlacementStatus PLACED
        incr offset
    }
    incr spare_count [expr {[llength $members] - 1}]
    puts $report [format "%s %s %.1f %.1f" $prefix $domain [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr index
}
close $report

# Only the spares move: every other cell is locked while the legalizer runs
set locked {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Repair and resizing leave the spares alone. The flops stay free, since the tree builder stops
# on a register marked do-not-touch (ODB-0370); their clock pins are tied, so no tree reaches them.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match *_flop* $name]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "spares: [llength $sites] clusters, $spare_count spare cells"

write_db $stage_dir/rime_acq.odb
write_def $stage_dir/rime_acq.def
