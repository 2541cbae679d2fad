# Hand-off views of the final database at one corner, a session for each mode and kind of view
set process $::env(CORNER)
set mode $::env(MODE)
set corner [dict get {SS slow TT typical FF fast} $process]
set corners [list $corner]
source flow/corners.tcl
source flow/reports.tcl
# clk and ring_clk share no period, and their crossings are bounded by set_max_delay
suppress_message STA 1010

set views_dir $::env(VIEWS_DIR)
set work_dir $views_dir/work
set spef $views_dir/rime_acq_$process.spef
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set ::clock_tree_built 1

if {$::env(VIEW) eq "sdc"} {
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    read_sdc $::env(SDC)
    set written $work_dir/rime_acq_${mode}_$process.written.sdc
    write_sdc -no_timestamp $written

    # budgets as numbers
    # A port delay that counts from a register's clock pin becomes one that counts from the
    # clock's edge at the port: an input adds the pin's clock arrival and an output subtracts it.
    # As in the timer, -max takes the late arrival and -min the early one.
    set stream [open $written]
    set lines [split [string trimright [read $stream] "\n"] "\n"]
    close $stream
    set resolved {}
    set count 0
    foreach line $lines {
        if {![string match *-reference_pin* $line]} {
            lappend resolved $line
            continue
        }
        if {![regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$} \
                $line -> direction delay options pin ports] || [string match *-clock_fall* $options]} {
            error "views: can't resolve the reference pin in: $line"
        }
        if {[regexp -- {-(max|min)\M} $options -> side]} {
            set sides [list $side]
        } else {
            set sides {max min}
        }
        regsub -all -- {\s*-(max|min)\M} $options {} options
        foreach side $sides {
            set arrival [get_property [get_pins $pin] arrival_${side}_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                error "views: no clock arrives at the reference pin $pin"
            }
            set value [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
            lappend resolved [format "set_%s_delay %.4f %s -%s %s" $direction $value $options $side $ports]
        }
        incr count
    }
    if {[string match *-reference_pin* [join $resolved "\n"]]} {
        error "views: a reference pin is left in the $mode constraints"
    }
    set stream [open $work_dir/rime_acq_${mode}_$process.sdc w]
    puts $stream [join $resolved "\n"]
    close $stream
    puts "views: $count port delays of the $mode mode resolved at $process"

} else {
    set work_dir $work_dir/$mode
    file mkdir $work_dir

    # abstract and netlist, once
    if {$process eq "SS" && $mode eq "func"} {
        # The M8 straps become supply pins beside the M9 ones, so that the top can join the grid
        # on either layer.
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ni {POWER GROUND}} continue
            set bpin [odb::dbBPin_create $bterm]
            foreach swire [[$bterm getNet] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
                    odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
            $bpin setPlacementStatus FIRM
        }
        foreach clock {clk ring_clk} {
            [$block findBTerm $clock] setSigType CLOCK
        }
        write_abstract_lef -bloat_occupied_layers $work_dir/rime_acq_abstract.lef

        # The abstract covers every drawn layer. Only M1 to M7 stay obstructed, and the top
        # routes over the block between the supply pins on M8 and M9.
        set stream [open $work_dir/rime_acq_abstract.lef]
        set lines {}
        set obstruction 0
        set keep 1
        foreach line [split [string trimright [read $stream] "\n"] "\n"] {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set obstruction 1
            } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
                set obstruction 0
                set keep 1
            } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
                set keep [expr {$layer in {M1 M2 M3 M4 M5 M6 M7}}]
            }
            if {$keep} {
                lappend lines $line
            }
        }
        close $stream
        set lef [join $lines "\n"]
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            if {![regexp "OBS\\s.*LAYER $layer ;" $lef]} {
                error "views: the abstract has no obstruction on $layer"
            }
        }
        foreach supply {VDD VSS} {
            foreach layer {M8 M9} {
                if {![regexp "PIN $supply\\s.*?LAYER $layer ;.*?END $supply" $lef]} {
                    error "views: the abstract has no $supply pin on $layer"
                }
            }
        }
        set stream [open $views_dir/rime_acq.lef w]
        puts $stream "# Abstract of rime_acq, written by flow/views.tcl"
        puts $stream $lef
        close $stream

        # netlist without fill, taps and decap, the cells that have no signal pin
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set signals [lmap mterm [$master getMTerms] {
                    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}
                }]
                if {![llength $signals]} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $views_dir/rime_acq.v
    }

    # parasitics; the database is not written after extraction
    if {$mode eq "func"} {
        read_extracted $spef $corners
    } else {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    }

    # constraints of the model
    # write_timing_model counts the clock port's driving cell into every arc, which made hold at the
    # top look 20 ps better than it is, and it adds set_load to every load of its output tables. Both
    # go, and the port budgets with them, since the model counts from the clock pin.
    set stream [open $::env(SDC)]
    set constraints [read $stream]
    close $stream
    regsub -all -line {^\s*(set_driving_cell|set_load|set_input_delay|set_output_delay)\s.*$} $constraints {} constraints
    set model_sdc $work_dir/rime_acq_model_$process.sdc
    set stream [open $model_sdc w]
    puts $stream "# Written by flow/views.tcl from [file tail $::env(SDC)], without drivers, loads and port delays"
    puts -nonewline $stream $constraints
    close $stream
    read_sdc $model_sdc

    # With SE held at 1, OpenSTA disables the clock arc of every clock gate, which leaves most scan
    # chains without a clock in shift. scan_en is left free here, so that the model has the arcs of
    # every chain, and the abstract check times flat shift the same way.
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }

    write_timing_model -library_name rime_acq_$process $work_dir/rime_acq_${process}_nominal.lib
    set stream [open $work_dir/rime_acq_${process}_nominal.lib]
    set nominal [split [read $stream] "\n"]
    close $stream

    # derates
    # write_timing_model leaves out set_timing_derate. So each arc moves by as much as the derates
    # move the worst slack from or to its port, timed here with zero port delays and no uncertainty.
    # Setup and hold values move in both views. The clock-to-output delays of the main view move to
    # the late ones, and those of the early view, which serves hold at the top, from the nominal late
    # ones to the early ones.
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clocks [get_full_name $source] [get_property $clock name]
        }
    }
    set related {}
    set arcs {}
    foreach line $nominal {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
        if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock_port]} {
            set clock [dict get $clocks $clock_port]
            if {![dict exists $related $pin] || $clock ni [dict get $related $pin]} {
                dict lappend related $pin $clock
            }
        }
        if {[regexp {^\s*timing_type\s*:\s*(setup|hold)_rising;} $line -> kind]} {
            dict set arcs [list $pin $clock $kind] 1
        } elseif {[regexp {^\s*timing_type\s*:\s*rising_edge;} $line]} {
            dict set arcs [list $pin $clock late] 1
            dict set arcs [list $pin $clock early] 1
        }
    }
    set_clock_uncertainty 0 [all_clocks]
    dict for {pin pin_clocks} $related {
        set port [get_ports $pin]
        set command [expr {[get_property $port direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
        set add {}
        foreach clock $pin_clocks {
            $command 0 -clock [get_clocks $clock] {*}$add $port
            set add -add_delay
        }
    }

    proc worst_slacks {related} {
        set found {}
        dict for {pin pin_clocks} $related {
            set port [get_ports $pin]
            set input [expr {[get_property $port direction] eq "input"}]
            foreach side {max min} {
                foreach edge {rise fall} {
                    set option [expr {$input ? "-${edge}_from" : "-${edge}_to"}]
                    foreach path [find_timing_paths $option $port -path_delay $side] {
                        # A path that ends on set_max_delay has no clock, and counts for every clock of its port
                        set clock [get_property $path [expr {$input ? "endpoint_clock" : "startpoint_clock"}]]
                        set path_clocks [expr {$clock in {"" NULL} ? $pin_clocks : [get_property $clock name]}]
                        set slack [get_property $path slack]
                        foreach clock $path_clocks {
                            set key [list $pin $clock $side $edge]
                            if {![dict exists $found $key] || $slack < [dict get $found $key]} {
                                dict set found $key $slack
                            }
                        }
                    }
                }
            }
        }
        return $found
    }
    set derated [worst_slacks $related]
    unset_timing_derate
    set plain [worst_slacks $related]

    # {pin clock kind edge}: the shift in ps
    proc slack {table pin clock side edge} {
        set key [list $pin $clock $side $edge]
        if {![dict exists $table $key] || abs([dict get $table $key]) > 1e6} {
            error "views: no $side path of $clock through $pin ($edge) to move its arc by"
        }
        return [dict get $table $key]
    }
    set shifts {}
    foreach arc [dict keys $arcs] {
        lassign $arc pin clock kind
        foreach edge {rise fall} {
            set side [dict get {setup max hold min late max early min} $kind]
            set shift [expr {[slack $plain $pin $clock $side $edge] - [slack $derated $pin $clock $side $edge]}]
            if {$kind eq "early"} {
                set period [get_property [get_clocks $clock] period]
                set shift [expr {[slack $derated $pin $clock min $edge] - $period + [slack $plain $pin $clock max $edge]}]
            }
            dict set shifts [list $pin $clock $kind $edge] $shift
        }
    }

    proc shifted {lines shifts clocks view} {
        set result {}
        set pin ""
        set edge ""
        foreach line $lines {
            if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
                set clock ""
            } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock_port]} {
                set clock [dict get $clocks $clock_port]
            } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
                set kind [switch -glob $type {
                    setup_rising {string cat setup}
                    hold_rising {string cat hold}
                    rising_edge {string cat $view}
                    m*_clock_tree_path {string cat ""}
                    default {error "views: no derate for the $type arc of $pin"}
                }]
            } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]
                    || [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
            } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
                set edge ""
            } elseif {$edge ne "" && [string match *values(* $line]} {
                if {![regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
                    error "views: a table of $pin spans several lines"
                }
                if {$kind ne ""} {
                    set shift [dict get $shifts [list $pin $clock $kind $edge]]
                    set numbers [join [lmap number [split $numbers ,] {
                        format %.5f [expr {$number + $shift}]
                    }] ,]
                    set line $head$numbers$tail
                }
                set edge ""
            }
            lappend result $line
        }
        return $result
    }

    # Liberty fixes
    # The model gives the cell's placed area without a semicolon, and the supplies as signal
    # inputs. The area becomes the die's, and the supplies become pg_pins at the corner's voltage.
    set die [$block getDieArea]
    set microns [$block getDbUnitsPerMicron]
    set area [expr {double([$die dx]) * [$die dy] / $microns / $microns}]
    set prefix [expr {$mode eq "func" ? "rime_acq" : "rime_acq_$mode"}]
    foreach {view name} [list late ${prefix}_$process early ${prefix}_${process}_early] {
        set liberty [join [shifted $nominal $shifts $clocks $view] "\n"]
        if {![regsub {^library \(rime_acq_\w+\)} $liberty "library ($name)" liberty]} {
            error "views: no library name in the timing model"
        }
        set note [dict get [list \
            late "late view for setup, with ${prefix}_${process}_early.lib for hold" \
            early "early view for hold"] $view]
        set about [expr {$mode eq "func" ? "rime_acq" : "rime_acq in $mode mode"}]
        set note "$about at $process with the block's derates, $note; written by flow/views.tcl"
        if {![regsub {\n(\s*)comment\s*:\s*"";} $liberty "\n\\1comment : \"$note\";" liberty]} {
            error "views: no comment in the timing model"
        }
        if {![regsub {\n(\s*)area : [0-9.]+\s*\n} $liberty [format "\n\\1area : %.4f;\n" $area] liberty]} {
            error "views: no cell area in the timing model"
        }
        if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+);} $liberty -> voltage]} {
            error "views: no nominal voltage in the timing model"
        }
        set maps {}
        foreach bterm [$block getBTerms] {
            set type [dict get {POWER primary_power GROUND primary_ground SIGNAL {} CLOCK {}} [$bterm getSigType]]
            if {$type eq ""} continue
            set supply [$bterm getName]
            set pattern [format {\n(\s*)pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $supply]
            set replacement [format "\n\\1pg_pin(\"%s\") {\n\\1  voltage_name : %s;\n\\1  pg_type : %s;\n\\1}" \
                $supply $supply $type]
            if {![regsub $pattern $liberty $replacement liberty]} {
                error "views: no supply pin $supply in the timing model"
            }
            append maps [format "  voltage_map (%s, %s);\n" $supply [expr {$type eq "primary_power" ? $voltage : "0.0"}]]
        }
        regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $liberty "\\1$maps" liberty
        set stream [open $views_dir/$name.lib w]
        puts -nonewline $stream $liberty
        close $stream
    }
}
