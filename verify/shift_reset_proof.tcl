# Proof that the reset exceptions of shift cover no endpoint that can act during a shift
proc stop {text} {
    puts "FAIL $text"
    puts "PROOF FAIL"
    exit 1
}
foreach name {SDC DB_IN KIT_MACROS LIB_DIR OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach name {SDC DB_IN KIT_MACROS} {
    if {![file isfile $::env($name)]} {
        stop "$name $::env($name) does not exist"
    }
}
set out $::env(OUT)
file mkdir $out/liberty

# libraries at SS, as verify/exceptions.tcl reads them
# The clock-gate arc from CLK to GCLK loses its condition, as for the exceptions table, so that
# the endpoints found here are the ones that the table counts. The text of the sequential cells
# is kept, because their next-state functions are read from it.
suppress_message STA 1212
set sequential {}
foreach lib [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $::env(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*]] {
    if {[string match *_SEQ_* $lib]} {
        set stream [open $lib]
        if {[string match *.gz $lib]} {
            zlib push gunzip $stream
        }
        set text [read $stream]
        close $stream
        set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*\w+\s*\)} $text]
        lappend starts [list [string length $text] 0]
        for {set index 0} {$index < [llength $starts] - 1} {incr index} {
            set from [lindex $starts $index 0]
            set to [expr {[lindex $starts [expr {$index + 1}] 0] - 1}]
            regexp {cell\s*\(\s*(\w+)\s*\)} [string range $text $from [expr {$from + 200}]] -> cell
            dict set sequential $cell [string range $text $from $to]
        }
        set edits [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {$edits == 0} {
            stop "no clock-gate arc condition found in $lib"
        }
        set lib $out/liberty/[file rootname [file tail [regsub {\.gz$} $lib {}]]].lib
        set stream [open $lib w]
        puts -nonewline $stream $text
        close $stream
    }
    read_liberty $lib
}
if {![dict size $sequential]} {
    stop "no sequential cells read from $::env(LIB_DIR)"
}
set stream [open $::env(KIT_MACROS)]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*#} $line] || [llength $line] < 3} continue
    read_liberty [lindex $line 2]
}
close $stream
read_db $::env(DB_IN)
set block [ord::get_db_block]

# SDC with the path exceptions held back, as verify/exceptions.tcl sources it
set exceptions {}
proc note {command apply arguments} {
    set frame [info frame -2]
    if {![dict exists $frame line] || [file tail [dict get $frame file]] ne [file tail $::env(SDC)]} {
        stop "$command outside $::env(SDC)"
    }
    lappend ::exceptions [list $command [dict get $frame line] $arguments]
    if {$apply} {
        ::sta::$command {*}$arguments
    }
}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups} {
    rename ::$command {}
    proc ::$command {args} "note $command 0 \$args"
}
rename ::set_case_analysis {}
proc ::set_case_analysis {args} {note set_case_analysis 1 $args}
foreach command {set_disable_timing set_logic_zero set_logic_one set_logic_dc unset_path_exceptions} {
    rename ::$command {}
    proc ::$command {args} [list stop "$command in the SDC is not handled by this proof"]
}
set ::clock_tree_built 1
source $::env(SDC)

# The proof holds for shift only, so the SDC must set both test pins to 1
set cases {}
foreach exception $exceptions {
    lassign $exception command line arguments
    if {$command ne "set_case_analysis"} continue
    lassign $arguments value objects
    foreach object $objects {
        dict set cases [get_full_name $object] $value
    }
}
foreach port {scan_en test_mode} {
    if {![dict exists $cases $port] || [dict get $cases $port] ne "1"} {
        stop "$::env(SDC) does not hold $port at 1"
    }
}

# The sides and the -from, -through and -to objects of a path exception
proc query {command arguments} {
    switch -- $command {
        set_max_delay { set sides max }
        set_min_delay { set sides min }
        set_multicycle_path { set sides max }
        set_clock_groups { stop "set_clock_groups is not handled by this proof" }
        default { set sides {max min} }
    }
    set objects {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -setup { set sides max }
            -hold { set sides min }
            -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
                lappend objects $word [lindex $arguments [incr index]]
            }
            -comment { incr index }
            -ignore_clock_latency - -start - -end {}
            default {
                if {[string match -* $word]} {
                    stop "option $word of $command is not handled"
                }
            }
        }
    }
    return [list $sides $objects]
}

# Endpoints that the paths of a query reach, each with 1 where a path starts and ends on the same clock
proc reached_endpoints {sides arguments} {
    set reached {}
    foreach side $sides {
        foreach query [list $arguments [concat -unconstrained -path_group unconstrained $arguments]] {
            foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$query] {
                set name [get_full_name [$end pin]]
                set launch [get_property $end startpoint_clock]
                set capture [$end target_clk]
                set same [expr {$launch ni {"" NULL} && $capture ni {"" NULL} &&
                    [get_full_name $launch] eq [get_full_name $capture]}]
                if {$same || ![dict exists $reached $name]} {
                    dict set reached $name $same
                }
            }
        }
    }
    return $reached
}

# reset exceptions and their endpoints
set resets {rst_n ring_rst_n}
set covered {}
set reset_rows {}
foreach exception $exceptions {
    lassign $exception command line arguments
    if {$command eq "set_case_analysis"} continue
    lassign [query $command $arguments] sides objects
    set from {}
    foreach {option list} $objects {
        if {$option in {-from -rise_from -fall_from}} {
            foreach object $list {
                lappend from [get_full_name $object]
            }
        }
    }
    set ports [lmap port $from {expr {$port in $resets ? $port : [continue]}}]
    if {![llength $ports]} continue
    if {[llength $ports] != [llength $from]} {
        stop "SDC line $line starts from [join $from {, }], not only from the reset ports"
    }
    set reached [reached_endpoints $sides $objects]
    if {![dict size $reached]} {
        stop "SDC line $line covers no path"
    }
    set same [llength [lsearch -all [dict values $reached] 1]]
    lappend reset_rows "SDC line $line ($command [join $ports { }], $sides): [dict size $reached] endpoints, $same on one clock"
    dict for {name flag} $reached {
        dict set covered $name 1
    }
}
if {![llength $reset_rows]} {
    stop "no exception of $::env(SDC) starts from [join $resets { or }]"
}

# Liberty boolean functions, turned into Tcl expressions over the array v
proc function_expression {text} {
    set pattern {[A-Za-z_]\w*|[01]|[!'*&+|^()]}
    if {[regsub -all "$pattern|\\s" $text {}] ne ""} {
        stop "cannot parse the function \"$text\""
    }
    set ::tokens [regexp -all -inline $pattern $text]
    set ::position 0
    set result [parse_or]
    if {$::position != [llength $::tokens]} {
        stop "cannot parse the function \"$text\""
    }
    return $result
}
proc token {} {
    lindex $::tokens $::position
}
proc parse_or {} {
    set left [parse_and]
    while {[token] in {+ |}} {
        incr ::position
        set left "($left || [parse_and])"
    }
    return $left
}
proc parse_and {} {
    set left [parse_xor]
    while {1} {
        if {[token] in {* &}} {
            incr ::position
        } elseif {![regexp {^(\w+|\(|!)$} [token]]} {
            break
        }
        set left "($left && [parse_xor])"
    }
    return $left
}
proc parse_xor {} {
    set left [parse_not]
    while {[token] eq "^"} {
        incr ::position
        set left "($left ^ [parse_not])"
    }
    return $left
}
proc parse_not {} {
    if {[token] eq "!"} {
        incr ::position
        return "(!([parse_not]))"
    }
    set term [parse_primary]
    while {[token] eq "'"} {
        incr ::position
        set term "(!$term)"
    }
    return $term
}
proc parse_primary {} {
    set word [token]
    incr ::position
    if {$word eq "("} {
        set inner [parse_or]
        if {[token] ne ")"} {
            stop "unbalanced parentheses in a Liberty function"
        }
        incr ::position
        return $inner
    } elseif {$word in {0 1}} {
        return $word
    } elseif {[regexp {^[A-Za-z_]\w*$} $word]} {
        return "\$v($word)"
    }
    stop "unexpected '$word' in a Liberty function"
}
proc names_in {text} {
    lsort -unique [regexp -all -inline {[A-Za-z_]\w*} $text]
}
proc evaluate {expression values} {
    array set v $values
    if {[catch {expr $expression} result]} {
        stop "cannot evaluate $expression: $result"
    }
    return [expr {$result ? 1 : 0}]
}

# Whether a function ignores one input, with some inputs held and the rest free
proc ignores {text input held} {
    set expression [function_expression $text]
    set free [lmap name [names_in $text] {expr {$name eq $input || [dict exists $held $name] ? [continue] : $name}}]
    for {set code 0} {$code < (1 << [llength $free])} {incr code} {
        set values $held
        foreach name $free bit [lrange [split [format %032b $code] {}] end-[expr {[llength $free] - 1}] end] {
            if {$name ne ""} {
                dict set values $name $bit
            }
        }
        if {[evaluate $expression [dict replace $values $input 0]] != [evaluate $expression [dict replace $values $input 1]]} {
            return 0
        }
    }
    return 1
}

# Liberty cell of a master, with the functions of its outputs
proc liberty_cell {master} {
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells] != 1} {
        stop "[llength $cells] Liberty cells named $master"
    }
    return [lindex $cells 0]
}
proc output_functions {master} {
    set functions {}
    set ports [[liberty_cell $master] liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[sta::liberty_port_direction $port] eq "output"} {
            dict set functions [$port bus_name] [$port function]
        }
    }
    $ports finish
    return $functions
}
proc signal_inputs {master} {
    set inputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
        }
    }
    return $inputs
}

# buffer, inverter, tie-high, tie-low or other, by the cell's function
set cell_roles {}
proc role {master} {
    set name [$master getName]
    if {[dict exists $::cell_roles $name]} {
        return [dict get $::cell_roles $name]
    }
    set role other
    if {![$master isBlock] && ![dict exists $::sequential $name]} {
        set inputs [signal_inputs $master]
        set functions [output_functions $name]
        if {[dict size $functions] == 1} {
            set text [lindex [dict values $functions] 0]
            if {![llength $inputs] && $text in {0 1}} {
                set role [expr {$text ? "tie-high" : "tie-low"}]
            } elseif {[llength $inputs] == 1 && [names_in $text] eq $inputs} {
                set expression [function_expression $text]
                set low [evaluate $expression [list $inputs 0]]
                set high [evaluate $expression [list $inputs 1]]
                if {$low == 0 && $high == 1} {
                    set role buffer
                } elseif {$low == 1 && $high == 0} {
                    set role inverter
                }
            }
        }
    }
    dict set ::cell_roles $name $role
    return $role
}

proc driver_of {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    return $drivers
}

# What a net carries in shift, traced back through buffers and inverters: the port or tie cell
# at the source and the number of inversions, or a reason why it is neither
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list "" 0 "an unconnected pin"]
        }
        set drivers [driver_of $net]
        set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]
        if {[llength $drivers] + [llength $ports] != 1} {
            return [list "" 0 "net [$net getName] with [expr {[llength $drivers] + [llength $ports]}] drivers"]
        }
        if {[llength $ports]} {
            return [list "port [[lindex $ports 0] getName]" $inversions ""]
        }
        set inst [[lindex $drivers 0] getInst]
        set master [$inst getMaster]
        switch -- [role $master] {
            buffer {}
            inverter { incr inversions }
            tie-high { return [list "tie-high" $inversions ""] }
            tie-low { return [list "tie-low" $inversions ""] }
            default {
                return [list "" 0 "[$inst getName] ([$master getName])"]
            }
        }
        set net [[$inst findITerm [signal_inputs $master]] getNet]
    }
    return [list "" 0 "more than 64 buffers and inverters on net [$net getName]"]
}

# Constant value of a net in shift and where it comes from, or "" if the net is free
proc constant_of {net} {
    lassign [source_of $net] source inversions
    switch -- $source {
        "port scan_en" - "port test_mode" - tie-high { set value 1 }
        tie-low { set value 0 }
        default { return "" }
    }
    list [expr {($value + $inversions) % 2}] [regsub {^port } $source {}]
}

# Why an SE pin is not held at 1 by scan_en, or "" if it is
set inverted_enables 0
proc enable_fault {iterm} {
    lassign [source_of [$iterm getNet]] source inversions reason
    if {$source eq "port scan_en" && $inversions % 2 == 0} {
        if {$inversions} {
            incr ::inverted_enables
        }
        return ""
    } elseif {$source eq "port scan_en"} {
        return "SE is scan_en inverted ($inversions inverters), so it is 0 in shift"
    } elseif {$source ne ""} {
        return "SE is held by a $source, not by scan_en"
    }
    return "SE is driven by $reason, not by scan_en"
}

# Sequential groups of a kit cell
proc flop_group {cell} {
    set text [dict get $::sequential $cell]
    if {[regexp -all {\m(ff|latch|statetable)\s*\(} $text] != 1 ||
            ![regexp {\mff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^{}]*)\}} $text -> state inverse body]} {
        stop "$cell has no single ff group in its Liberty text"
    }
    set attributes {}
    foreach {all name value} [regexp -all -inline {(\w+)\s*:\s*"([^"]*)"\s*;} $body] {
        dict set attributes $name $value
    }
    foreach name {next_state clocked_on} {
        if {![dict exists $attributes $name]} {
            stop "$cell ff group has no $name"
        }
    }
    return [list $state $inverse $attributes]
}

# (a) With SE at 1 the next state of the scan flop does not depend on D, and D reaches no
# output but through the state
set flop_checks {}
proc scan_flop_fault {cell} {
    if {[dict exists $::flop_checks $cell]} {
        return [dict get $::flop_checks $cell]
    }
    lassign [flop_group $cell] state inverse attributes
    set fault ""
    dict for {name text} $attributes {
        if {$name ne "next_state" && "D" in [names_in $text]} {
            set fault "$cell: D appears in $name"
        }
    }
    dict for {pin text} [output_functions $cell] {
        if {[llength [lmap name [names_in $text] {expr {$name in [list $state $inverse] ? [continue] : $name}}]]} {
            set fault "$cell: output $pin is \"$text\", not the state"
        }
    }
    set next [dict get $attributes next_state]
    if {"D" ni [names_in $next] || "SE" ni [names_in $next]} {
        set fault "$cell: next state \"$next\" does not use both D and SE"
    } elseif {![ignores $next D {SE 1}]} {
        set fault "$cell: next state \"$next\" depends on D with SE at 1"
    }
    dict set ::flop_checks $cell $fault
    return $fault
}

# (b) With SE at 1 the gate's latch ignores ENA, and GCLK follows CLK once CLK has been low
set gate_checks {}
proc clock_gate_fault {cell} {
    if {[dict exists $::gate_checks $cell]} {
        return [dict get $::gate_checks $cell]
    }
    set text [dict get $::sequential $cell]
    if {![regexp {\mstatetable\s*\(\s*"([^"]*)"\s*,\s*"(\w+)"\s*\)\s*\{\s*\\?\s*table\s*:\s*"([^"]*)"} $text -> header node table]} {
        stop "$cell has no statetable in its Liberty text"
    }
    if {![regexp {pin\s*\(\s*GCLK\s*\)\s*\{[^{}]*state_function\s*:\s*"([^"]*)"} $text -> gclk]} {
        stop "$cell has no state function for GCLK"
    }
    set columns [split [string trim $header]]
    foreach pin {CLK ENA SE} {
        if {$pin ni $columns} {
            stop "$cell statetable has no column $pin"
        }
    }
    set rows {}
    foreach row [split [string map {\\ " " \n " "} $table] ,] {
        set fields [split $row :]
        if {[llength $fields] != 3 || [llength [lindex $fields 0]] != [llength $columns]} {
            stop "$cell statetable row \"[string trim $row]\" not understood"
        }
        lappend rows [lmap field $fields {string trim $field}]
    }

    # next state for one input and state value, from the first row that matches
    set next {}
    foreach clock {L H} {
        foreach enable {L H} {
            foreach state {L H} {
                set values [dict create CLK $clock ENA $enable SE H]
                set found ""
                foreach row $rows {
                    lassign $row inputs current result
                    set match [expr {$current in [list - $state]}]
                    foreach column $columns value $inputs {
                        if {[dict exists $values $column] && $value ni [list - [dict get $values $column]]} {
                            set match 0
                        }
                    }
                    if {$match} {
                        set found [expr {$result eq "N" ? $state : $result}]
                        break
                    }
                }
                if {$found ni {L H}} {
                    stop "$cell statetable gives no next state for CLK $clock ENA $enable SE H $node $state"
                }
                dict set next $clock $enable $state $found
            }
        }
    }
    set fault ""
    foreach clock {L H} {
        foreach enable {L H} {
            foreach state {L H} {
                if {[dict get $next $clock $enable $state] ne [dict get $next $clock [expr {$enable eq "L" ? "H" : "L"}] $state]} {
                    set fault "$cell: with SE at 1 the latch still depends on ENA"
                }
                if {[dict get $next L $enable $state] ne "H" || [dict get $next H $enable H] ne "H"} {
                    set fault "$cell: with SE at 1 the latch does not stay open"
                }
            }
        }
    }
    set expression [function_expression $gclk]
    if {[lsort [names_in $gclk]] ne [lsort [list CLK $node]] ||
            [evaluate $expression [list CLK 0 $node 1]] != 0 || [evaluate $expression [list CLK 1 $node 1]] != 1} {
        set fault "$cell: GCLK is \"$gclk\", not CLK with the latch open"
    }
    dict set ::gate_checks $cell $fault
    return $fault
}

# (c) Everything that a synchronizer flop's output reaches: plain flops of the synchronizer
# through their D pins, buffers and inverters, and gates whose output test_mode and scan_en make
# independent of it. Anything else is a fault.
proc synchronizer_fault {start} {
    set queue {}
    foreach iterm [$start getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend queue [$iterm getNet]
        }
    }
    set flops [dict create $start 1]
    set gates {}
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            return [list "reaches port [$bterm getName]" {} {}]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set cell [$master getName]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                return [list "reaches SRAM [$inst getName] $pin" {} {}]
            } elseif {[dict exists $::sequential $cell]} {
                if {[$inst findITerm SI] ne "NULL" || [string match ICG* $cell]} {
                    return [list "reaches [$inst getName] $pin ($cell)" {} {}]
                }
                lassign [flop_group $cell] state inverse attributes
                if {[names_in [dict get $attributes next_state]] ne [list $pin] ||
                        [llength [lmap {name text} $attributes {expr {$name ne "next_state" && $pin in [names_in $text] ? 1 : [continue]}}]]} {
                    return [list "reaches [$inst getName] $pin ($cell), not its data input" {} {}]
                }
                if {![dict exists $flops $inst]} {
                    dict set flops $inst 1
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend queue [$output getNet]
                        }
                    }
                }
            } elseif {[role $master] in {buffer inverter}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                set held {}
                set origin {}
                set tied {}
                foreach input [signal_inputs $master] {
                    set other [[$inst findITerm $input] getNet]
                    if {$other eq $net} {
                        lappend tied $input
                    } elseif {$other ne "NULL" && [set constant [constant_of $other]] ne ""} {
                        dict set held $input [lindex $constant 0]
                        dict set origin $input [lindex $constant 1]
                    }
                }
                dict for {output text} [output_functions $cell] {
                    set function $text
                    foreach input [lrange $tied 1 end] {
                        set function [regsub -all "\\m$input\\M" $function [lindex $tied 0]]
                    }
                    if {$text eq "" || ![ignores $function [lindex $tied 0] $held]} {
                        return [list "reaches [$inst getName] $pin ($cell), whose $output is \"$text\" with [expr {[dict size $held] ? $held : {no input held}}]" {} {}]
                    }
                }
                dict set gates $inst [list $cell $pin $held $origin]
            }
        }
    }
    return [list "" [dict keys $flops] $gates]
}

# every covered endpoint
set failures {}
set proven {a {} b {} c {}}
set cone_flops {}
set cone_gates {}
set masters {a {} b {} c {}}
foreach name [lsort [dict keys $covered]] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend failures "$name: a port, not a flop or clock-gate pin"
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set pin_name [get_property $pin lib_pin_name]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock] || ![dict exists $sequential $cell]} {
        lappend failures "$name: an input of $cell, not of a flop or clock gate"
        continue
    }
    set scan [expr {[$inst findITerm SI] ne "NULL"}]
    if {$pin_name eq "D" && $scan && [string match SDFH* $cell]} {
        set fault [scan_flop_fault $cell]
        if {$fault eq ""} {
            set fault [enable_fault [$inst findITerm SE]]
        }
        set kind a
    } elseif {$pin_name eq "ENA" && [string match ICG* $cell]} {
        set fault [clock_gate_fault $cell]
        if {$fault eq ""} {
            set fault [enable_fault [$inst findITerm SE]]
        }
        set kind b
    } elseif {$pin_name eq "RESETN" && !$scan && ![string match ICG* $cell]} {
        lassign [flop_group $cell] state inverse attributes
        set fault ""
        if {$pin_name in [names_in [dict get $attributes next_state]]} {
            set fault "$cell: RESETN is in the next state"
        } else {
            lassign [synchronizer_fault $inst] fault flops gates
            foreach flop $flops {
                dict set cone_flops [$flop getName] 1
            }
            dict for {gate detail} $gates {
                dict set cone_gates [$gate getName] $detail
            }
        }
        set kind c
    } else {
        lappend failures "$name: $pin_name of $cell fits none of the three cases"
        continue
    }
    if {$fault ne ""} {
        lappend failures "$name: $fault"
    } else {
        dict lappend proven $kind $name
        dict set masters $kind $cell 1
    }
}

# Spare flops keep SE tied low, so they must not be under the exceptions
set off_enable {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[enable_fault [$inst findITerm SE]] ne ""} {
        lappend off_enable [$inst getName]
    }
}
set off_covered [lmap name $off_enable {expr {[dict exists $covered $name/D] ? $name : [continue]}}]
set off_spares [llength [lsearch -all $off_enable spare_*]]

# summary
proc cells {kind} {
    join [lsort [lmap cell [dict keys [dict get $::masters $kind]] {regsub {_ASAP7_75t_} $cell {_}}]] ", "
}
foreach row $reset_rows {
    puts "shift_resets: $row"
}
set count_a [llength [dict get $proven a]]
set count_b [llength [dict get $proven b]]
set count_c [llength [dict get $proven c]]
set total [expr {$count_a + $count_b + $count_c}]
puts "shift_resets: [dict size $covered] endpoints under the reset exceptions, $total proven, [llength $failures] not"
set path [expr {$inverted_enables ? "buffers and pairs of inverters" : "buffers only"}]
puts "shift_resets: (a) $count_a scan flop D pins, next state ignores D with SE at 1 ([cells a])"
puts "shift_resets: (b) $count_b clock-gate ENA pins, latch ignores ENA with SE at 1 ([cells b])"
puts "shift_resets: SE of all [expr {$count_a + $count_b}] on scan_en through $path"
set gate_text [lmap {gate detail} $cone_gates {
    lassign $detail cell pin held origin
    set inputs [join [lmap {input value} $held {format "%s at %s by %s" $input $value [dict get $origin $input]}] ", "]
    format "%s %s (%s, %s)" $gate $pin [regsub {_ASAP7_75t_\w+} $cell {}] $inputs
}]
puts "shift_resets: (c) $count_c synchronizer flop RESETN pins, their [dict size $cone_flops] flops reach only [join $gate_text {; }], outputs independent of them"
puts "shift_resets: [llength $off_enable] scan flops with SE off scan_en ($off_spares spare), [llength $off_covered] of them under the exceptions"
foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
}
if {[llength $failures] > 20} {
    puts "FAIL ... [expr {[llength $failures] - 20}] more"
}
if {[llength $failures] || $total != [dict size $covered] || [llength $off_covered]} {
    puts "PROOF FAIL"
    exit 1
}
puts "PROOF PASS"
