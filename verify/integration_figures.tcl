# Figures for the chip integration notes from a final database, one corner a session
foreach name {DB_IN SPEF_IN SCAN_CHAINS SDC_FUNC KIT_MACROS FIGURES CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "integration: $name is not set"
    }
}
foreach name {DB_IN SPEF_IN SCAN_CHAINS SDC_FUNC KIT_MACROS} {
    if {![file isfile $::env($name)]} {
        error "integration: $name $::env($name) does not exist"
    }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
    error "integration: CORNER must be slow or fast, not '$corner'"
}
set corner_label [dict get {slow SS fast FF} $corner]

set corners [list $corner]
source flow/corners.tcl
read_db $::env(DB_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set figures [open $::env(FIGURES) w]

# Plain text table, also echoed to the log
proc table {title header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set lines [list $title ""]
    foreach row [concat [list $header] [list [lmap width $widths {string repeat - $width}]] $rows] {
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-*s" $width $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines ""
    puts $::figures [join $lines \n]
    puts [join $lines \n]
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Steps between sorted positions and how often each occurs
proc step_counts {positions} {
    set positions [lsort -integer $positions]
    set found {}
    for {set index 1} {$index < [llength $positions]} {incr index} {
        dict incr found [expr {[lindex $positions $index] - [lindex $positions $index-1]}]
    }
    return $found
}

proc steps {positions} {
    return [join [lmap {step count} [step_counts $positions] {format "%s (%d)" [um $step] $count}] ", "]
}

proc main_step {positions} {
    set found [step_counts $positions]
    if {![dict size $found]} {
        return ""
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $found]
    return [format "%s (%d of %d steps)" [um [lindex $ranked 0]] [lindex $ranked 1] [expr {[llength $positions] - 1}]]
}

puts $figures "rime_acq integration figures, $corner_label session"
puts $figures "database [file normalize $::env(DB_IN)]"
puts $figures "parasitics [file normalize $::env(SPEF_IN)]"
puts $figures ""

# Layout figures are the same at both corners, so only the slow session prints them
if {$corner eq "slow"} {

    # outline
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set rows {}
    foreach {item box} [list die $die core $core] {
        lappend rows [list $item [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
            [um [$box dx]] [um [$box dy]]]
    }
    table "Outline (um)" {item x0 y0 x1 y1 width height} $rows

    # signal pins
    # Position is the pin centre along its edge: x on the north and south edges, y on the east and west edges.
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1} {
            error "integration: [$bterm getName] has [llength $bpins] pins"
        }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        if {[$box xMin] <= [$die xMin]} {
            set edge west
            set position [expr {([$box yMin] + [$box yMax]) / 2}]
        } elseif {[$box xMax] >= [$die xMax]} {
            set edge east
            set position [expr {([$box yMin] + [$box yMax]) / 2}]
        } elseif {[$box yMin] <= [$die yMin]} {
            set edge south
            set position [expr {([$box xMin] + [$box xMax]) / 2}]
        } elseif {[$box yMax] >= [$die yMax]} {
            set edge north
            set position [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
            error "integration: [$bterm getName] is not on the die edge"
        }
        lappend pins [list $edge $position [$bterm getName] [[$box getTechLayer] getName] \
            [string tolower [$bterm getIoType]] [$box getDX] [$box getDY]]
    }
    set pins [lsort -integer -index 1 $pins]

    # pin groups: a bus or a single port
    set groups {}
    foreach pin $pins {
        lassign $pin edge position name layer
        if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            set base $name
            set index -1
        }
        dict lappend groups [list $edge $base $layer] [list $index $position]
    }
    set rows {}
    foreach edge {north east south west} {
        set members {}
        dict for {key entries} $groups {
            lassign $key group_edge base layer
            if {$group_edge ne $edge} continue
            set entries [lsort -integer -index 0 $entries]
            set positions [lmap entry $entries {lindex $entry 1}]
            set first [lindex $entries 0]
            set last [lindex $entries end]
            if {[llength $entries] == 1 && [lindex $first 0] < 0} {
                set label $base
                set order ""
            } else {
                set label "$base\[[lindex $first 0]:[lindex $last 0]\]"
                if {$positions eq [lsort -integer $positions]} {
                    set order ascending
                } elseif {$positions eq [lsort -integer -decreasing $positions]} {
                    set order descending
                } else {
                    set order mixed
                }
            }
            lappend members [list [tcl::mathfunc::min {*}$positions] $edge $label $layer [llength $entries] \
                [um [lindex $first 1]] [um [lindex $last 1]] \
                [um [tcl::mathfunc::min {*}$positions]] [um [tcl::mathfunc::max {*}$positions]] $order]
        }
        foreach member [lsort -integer -index 0 $members] {
            lappend rows [lrange $member 1 end]
        }
    }
    table "Signal pins by group (positions in um along the edge, first and last by bit index)" \
        {edge group layer pins first last from to order} $rows

    set rows {}
    foreach edge {north east south west} {
        foreach pin $pins {
            lassign $pin pin_edge position name layer direction width height
            if {$pin_edge eq $edge} {
                lappend rows [list $edge $name $direction $layer [um $position] "[um $width] x [um $height]"]
            }
        }
    }
    table "Signal pins, one a line ([llength $pins] pins)" {edge pin direction layer position size} $rows

    # supply pins and grid on M8 and M9
    set rows {}
    set grid_rows {}
    foreach net_name {VDD VSS} {
        set bterm [$block findBTerm $net_name]
        if {$bterm eq "NULL"} {
            error "integration: no $net_name pin"
        }
        set pin_boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend pin_boxes [[$box getTechLayer] getName] $box
            }
        }
        set wire_boxes {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    dict lappend wire_boxes [[$box getTechLayer] getName] $box
                }
            }
        }
        foreach layer_name {M8 M9} {
            set layer [[ord::get_db_tech] findLayer $layer_name]
            set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
            foreach {kind source} [list pins $pin_boxes stripes $wire_boxes] {
                set stripes {}
                if {[dict exists $source $layer_name]} {
                    foreach box [dict get $source $layer_name] {
                        if {$vertical} {
                            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                            set stripe [list [$box getDX] [$box yMin] [$box yMax]]
                        } else {
                            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                            set stripe [list [$box getDY] [$box xMin] [$box xMax]]
                        }
                        # pieces of one stripe join into its full extent
                        if {[dict exists $stripes $centre]} {
                            lassign [dict get $stripes $centre] width from to
                            set stripe [list [expr {max($width, [lindex $stripe 0])}] \
                                [expr {min($from, [lindex $stripe 1])}] [expr {max($to, [lindex $stripe 2])}]]
                        }
                        dict set stripes $centre $stripe
                    }
                }
                if {![dict size $stripes]} {
                    lappend rows [list $net_name $layer_name $kind 0 "" "" "" ""]
                    continue
                }
                set centres [lsort -integer [dict keys $stripes]]
                set widths [lsort -unique [lmap centre $centres {um [lindex [dict get $stripes $centre] 0]}]]
                set from [tcl::mathfunc::min {*}[lmap centre $centres {lindex [dict get $stripes $centre] 1}]]
                set to [tcl::mathfunc::max {*}[lmap centre $centres {lindex [dict get $stripes $centre] 2}]]
                set across [expr {$vertical ? "x" : "y"}]
                set along [expr {$vertical ? "y" : "x"}]
                lappend rows [list $net_name $layer_name $kind [llength $centres] [join $widths ,] [steps $centres] \
                    "$across [um [lindex $centres 0]] to [um [lindex $centres end]]" "$along [um $from] to [um $to]"]
                lappend grid_rows [list $net_name $layer_name $kind [join [lmap centre $centres {um $centre}] " "]]
            }
        }
    }
    table "Supply pins and stripes on M8 and M9 (um; M9 runs north-south, M8 east-west)" \
        {net layer kind count width pitch centres extent} $rows
    table "Supply centres on M8 and M9 (um, x for M9, y for M8)" {net layer kind centres} $grid_rows

    # supply stripes of every layer
    # A stripe is a supply wire at least 10 um long, which leaves out the landing pads of via stacks.
    set rows {}
    foreach net_name {VDD VSS} {
        set by_layer {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || max([$box getDX], [$box getDY]) < 10 * $dbu} continue
                if {[$box getDX] < [$box getDY]} {
                    set stripe [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box getDX] vertical]
                } else {
                    set stripe [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box getDY] horizontal]
                }
                dict set by_layer [[$box getTechLayer] getName] $stripe 1
            }
        }
        foreach layer_name [lsort -dictionary [dict keys $by_layer]] {
            set stripes [dict keys [dict get $by_layer $layer_name]]
            set widths [lsort -unique [lmap stripe $stripes {um [lindex $stripe 1]}]]
            set directions [lsort -unique [lmap stripe $stripes {lindex $stripe 2}]]
            set centres [lsort -integer -unique [lmap stripe $stripes {lindex $stripe 0}]]
            lappend rows [list $net_name $layer_name [join $directions ,] [llength $centres] [join $widths ,] \
                [main_step $centres]]
        }
    }
    table "Supply stripes by layer (wires of 10 um or longer, distinct centre lines, um)" \
        {net layer direction stripes widths "main pitch"} $rows

    # signal routing layers
    set decoder [odb::dbWireDecoder]
    set highest_layers {}
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            incr unrouted
            continue
        }
        $decoder begin $wire
        set highest 0
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set highest [expr {max($highest, [[$decoder getLayer] getRoutingLevel])}]
        }
        dict incr highest_layers [list [string tolower [$net getSigType]] $highest]
    }
    set rows {}
    foreach key [lsort -index 1 -integer [dict keys $highest_layers]] {
        set layer [[ord::get_db_tech] findRoutingLayer [lindex $key 1]]
        lappend rows [list [lindex $key 0] [$layer getName] [dict get $highest_layers $key]]
    }
    lappend rows [list "no wire" "" $unrouted]
    table "Signal and clock nets by their highest routing layer" {nets "highest layer" count} $rows

    # keep-outs
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [list [$inst getName] $inst]
        }
    }
    set macros [lmap entry [lsort -index 0 $macros] {lindex $entry 1}]
    set rows {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set covered {}
        foreach inst $macros {
            set macro [$inst getBBox]
            if {[$macro xMin] >= [$box xMin] && [$macro xMax] <= [$box xMax]
                    && [$macro yMin] >= [$box yMin] && [$macro yMax] <= [$box yMax]} {
                lappend covered [$inst getName]
            }
        }
        lappend rows [list placement [expr {[$blockage isSoft] ? "soft" : "hard"}] \
            "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]" [join $covered ,]]
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        lappend rows [list routing [[$box getTechLayer] getName] \
            "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]" ""]
    }
    if {![llength [$block getObstructions]]} {
        lappend rows [list routing none "" ""]
    }
    table "Blockages in the block (um)" {kind type box around} $rows

    set rows {}
    foreach inst $macros {
        set master [$inst getMaster]
        set layers {}
        foreach obstruction [$master getObstructions] {
            lappend layers [[$obstruction getTechLayer] getName]
        }
        set box [$inst getBBox]
        lappend rows [list [$inst getName] [$master getName] [$inst getOrient] \
            "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]" \
            [join [lsort -dictionary -unique $layers] ,]]
    }
    table "SRAMs and the layers their LEF obstructs (um)" {instance macro orientation box obstructed} $rows

    # scan chains, from the stitching record and traced in the database
    set stream [open $::env(SCAN_CHAINS)]
    set chains {}
    set flops {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^chain (\d+) (\S+) (\d+)\s*$} $line -> index clock length]} {
            dict set chains $index [list $clock $length]
            dict set flops $index {}
        } elseif {[regexp {^  (\S+)\s*$} $line -> name] && [info exists index]} {
            dict lappend flops $index $name
        }
    }
    close $stream
    set expected {}
    for {set index 0} {$index < 17} {incr index} {
        lappend expected $index
    }
    if {[lsort -integer [dict keys $chains]] ne $expected} {
        error "integration: $::env(SCAN_CHAINS) lists chains [lsort -integer [dict keys $chains]], not 0 to 16"
    }

    # Follow a net back through buffers, inverters and clock gates to its source: an input port
    # or the output of another cell. Gives {port name inversions} or {pin iterm inversions}.
    proc buffer_like {inst} {
        return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
    }
    proc source_of {net} {
        set inversions 0
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list port [$bterm getName] $inversions]
                }
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                return {}
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set net [[$inst findITerm CLK] getNet]
            } elseif {[buffer_like $inst]} {
                if {[regexp {INV} $master]} {
                    incr inversions
                }
                set net [[$inst findITerm A] getNet]
            } else {
                return [list pin $driver $inversions]
            }
        }
        return {}
    }

    # The output ports that a net reaches forward through buffers and inverters, as {name inversions}
    proc ports_downstream {net depth inversions} {
        set found {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list [$bterm getName] $inversions]
            }
        }
        if {$depth == 0} {
            return $found
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [buffer_like $inst]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend found {*}[ports_downstream [$output getNet] [expr {$depth - 1}] \
                        [expr {$inversions + [regexp {INV} [[$inst getMaster] getName]]}]]
                }
            }
        }
        return $found
    }

    # Every hop from QN to the next SI is followed, so the table holds only if the database has the listed order.
    # SDFH has only QN, so each flop inverts once.
    set rows {}
    set total 0
    foreach index [lsort -integer [dict keys $chains]] {
        lassign [dict get $chains $index] clock length
        set members [dict get $flops $index]
        if {[llength $members] != $length || $length == 0} {
            error "integration: chain $index lists [llength $members] flops under a length of $length"
        }
        set insts {}
        foreach name $members {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "integration: chain $index flop $name is not in the database"
            }
            lappend insts $inst
        }
        lassign [source_of [[[lindex $insts 0] findITerm SI] getNet]] kind scan_in inversions
        if {$kind ne "port" || $scan_in ne "scan_in\[$index\]"} {
            error "integration: chain $index does not start at scan_in\[$index\]"
        }
        for {set position 1} {$position < $length} {incr position} {
            lassign [source_of [[[lindex $insts $position] findITerm SI] getNet]] kind pin hops
            set previous [lindex $insts $position-1]
            if {$kind ne "pin" || [$pin getInst] ne $previous || [[$pin getMTerm] getName] ne "QN"} {
                error "integration: chain $index flop [lindex $members $position] is not fed by the QN of [$previous getName]"
            }
            incr inversions $hops
        }
        # The last flop may also be a functional output register, so its other ports are let be
        set outputs [ports_downstream [[[lindex $insts end] findITerm QN] getNet] 8 0]
        set scan_out [lsearch -inline -index 0 -exact $outputs "scan_out\[$index\]"]
        set names [join [lmap entry $outputs {lindex $entry 0}] ,]
        if {![llength $scan_out] || [llength [lsearch -all -regexp -index 0 $outputs {^scan_out}]] != 1} {
            error "integration: chain $index reaches the ports '$names', not scan_out\[$index\] alone among the scan outputs"
        }
        incr inversions [expr {$length + [lindex $scan_out 1]}]
        lassign [source_of [[[lindex $insts 0] findITerm CLK] getNet]] kind clock_port
        if {$kind ne "port" || $clock_port ne $clock} {
            error "integration: chain $index is clocked from '$clock_port', not $clock"
        }
        lappend rows [list $index $clock $length $scan_in [lindex $scan_out 0] \
            [expr {$inversions % 2 ? "inverted" : "true"}]]
        incr total $length
    }
    lappend rows [list all "" $total "" "" ""]
    table "Scan chains (every hop traced in the database)" \
        {chain clock flops "scan in" "scan out" "scan out is"} $rows

    # spare clusters: centre, extent, domain of the flops, cells
    set clusters [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster]} {
            dict lappend clusters $cluster $inst
        }
    }
    set rows {}
    dict for {cluster members} [lsort -stride 2 $clusters] {
        set xs {}
        set ys {}
        set domain ""
        set used 0
        foreach inst $members {
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
            regexp {_(clk|ring)_flop[0-9]+$} [$inst getName] -> domain
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1
                        && ![string match *_tie [$inst getName]]} {
                    incr used
                }
            }
        }
        set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        lappend rows [list $cluster [um [mean $xs]] [um [mean $ys]] [um $extent] $domain \
            [expr {[llength $members] - 1}] $used]
    }
    if {![llength $rows]} {
        error "integration: no spare cells in the database"
    }
    table "Spare clusters (centre and extent of the cells, um)" \
        {cluster x y extent "flop domain" spares used} $rows
}

# clocks
# The measurement follows the timing views: the functional SDC without set_driving_cell, so each
# clock starts from an ideal edge at its port. The SDC's BUFx4 at the clock ports is added at the end.
read_spef $::env(SPEF_IN)
set stream [open $::env(SDC_FUNC)]
set constraints [read $stream]
close $stream
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set model_sdc [file dirname $::env(FIGURES)]/integration_model_$corner.sdc
set stream [open $model_sdc w]
puts $stream "# Written by verify/integration_figures.tcl from [file tail $::env(SDC_FUNC)], without set_driving_cell"
puts -nonewline $stream $constraints
close $stream
set ::clock_tree_built 1
read_sdc $model_sdc

# The reference of the port budgets: each pin's arrival midway between early and late
proc arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

set rows {}
set means {}
foreach clock {clk ring_clk} {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set kind [expr {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] ? "SRAMs" : "flops"}]
        dict lappend sinks $kind $pin
    }
    foreach kind {flops SRAMs} {
        if {![dict exists $sinks $kind]} continue
        set pins [dict get $sinks $kind]
        set early [lmap pin $pins {get_property $pin arrival_min_rise}]
        set late [lmap pin $pins {get_property $pin arrival_max_rise}]
        set middle [lmap pin $pins {arrival $pin}]
        lappend rows [list $clock $kind [llength $pins] \
            [format %.1f [tcl::mathfunc::min {*}$early]] [format %.1f [tcl::mathfunc::min {*}$middle]] \
            [format %.1f [mean $middle]] [format %.1f [tcl::mathfunc::max {*}$middle]] \
            [format %.1f [tcl::mathfunc::max {*}$late]]]
    }
    dict set means $clock [mean_clock_arrival $clock]
}
table "Clock insertion delay at $corner_label, rising edge, ideal edge at the port (ps; min, mean and max of\
    the arrival midway between early and late, with the SDC's 5% derates)" \
    {clock sinks pins "early min" min mean max "late max"} $rows

# port registers
# A port register is one that a timed path from a data port ends or starts at. The clock,
# reset, scan enable and test mode ports have no such budget.
set inputs {}
set outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk ring_clk rst_n ring_rst_n scan_en test_mode}} continue
    if {[get_property $port direction] eq "input"} {
        lappend inputs $port
    } else {
        lappend outputs $port
    }
}
set registers {}
foreach {side ports} [list -from $inputs -to $outputs] {
    foreach path_end [find_timing_paths -path_delay max $side $ports -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path_end [expr {$side eq "-from" ? "endpoint" : "startpoint"}]]
        set clock [get_name [get_property $path_end [expr {$side eq "-from" ? "endpoint_clock" : "startpoint_clock"}]]]
        set clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"]
        foreach clock_pin $clock_pins {
            dict set registers $clock [get_full_name $clock_pin] $clock_pin
        }
    }
}
set rows {}
foreach clock {clk ring_clk} {
    if {![dict exists $registers $clock]} {
        error "integration: no port register on $clock"
    }
    set reference [dict get $means $clock]
    set times {}
    set furthest {}
    dict for {name pin} [dict get $registers $clock] {
        set time [arrival $pin]
        lappend times $time
        if {![llength $furthest] || abs($time - $reference) > [lindex $furthest 0]} {
            set furthest [list [expr {abs($time - $reference)}] $name]
        }
    }
    lappend rows [list $clock [llength $times] [format %.1f $reference] \
        [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f [tcl::mathfunc::max {*}$times]] \
        [format %.1f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]] \
        [format %.1f [lindex $furthest 0]] [lindex $furthest 1]]
}
table "Port registers at $corner_label (ps; the budgets count from the mean arrival of the clock at the flops)" \
    {clock registers "flop mean" min max spread "largest offset from mean" at} $rows

# the SDC's driver at the clock ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set rows {}
foreach clock {clk ring_clk} {
    set driven [mean_clock_arrival $clock]
    lappend rows [list $clock [format %.1f [dict get $means $clock]] [format %.1f $driven] \
        [format %.1f [expr {$driven - [dict get $means $clock]}]]]
}
table "Mean flop clock arrival at $corner_label with BUFx4_ASAP7_75t_L driving the clock port (ps)" \
    {clock "ideal edge" "BUFx4 driver" difference} $rows

close $figures
