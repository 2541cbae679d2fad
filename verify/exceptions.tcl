# Endpoints under each timing exception and case analysis of one mode, as rows of the table in the specification
foreach name {MODE SDC DB_IN KIT_MACROS LIB_DIR OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "exceptions: $name is not set"
    }
}
foreach name {SDC DB_IN KIT_MACROS} {
    if {![file isfile $::env($name)]} {
        error "exceptions: $name $::env($name) does not exist"
    }
}
set mode $::env(MODE)
set out $::env(OUT)
file mkdir $out/liberty

# libraries at SS
# The kit's clock-gate arc from CLK to GCLK carries the condition (ENA) + (!ENA * SE). With scan_en
# held at 1 in shift the timer reads it as off, so no register behind a gate launches and most of
# the shift endpoints drop out of timing. We read the arc without the condition, as sign-off does.
suppress_message STA 1212
foreach lib [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $::env(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*]] {
    if {[string match *_SEQ_* $lib]} {
        set stream [open $lib]
        if {[string match *.gz $lib]} {
            zlib push gunzip $stream
        }
        set text [read $stream]
        close $stream
        set edits [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {$edits == 0} {
            error "exceptions: no clock-gate arc condition found in $lib"
        }
        set lib $out/liberty/[file rootname [file tail [regsub {\.gz$} $lib {}]]].lib
        set stream [open $lib w]
        puts -nonewline $stream $text
        close $stream
    }
    read_liberty $lib
}
set stream [open $::env(KIT_MACROS)]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*#} $line] || [llength $line] < 3} continue
    read_liberty [lindex $line 2]
}
close $stream
read_db $::env(DB_IN)

# SDC with the path exceptions held back
# The SDC is sourced rather than read, so that each command can be traced to its line. Case
# analysis applies at once and is noted. A path exception is only recorded, so that the paths it
# covers can be found before any exception acts.
set exceptions {}
proc note {command apply arguments} {
    set frame [info frame -2]
    if {![dict exists $frame line] || [file tail [dict get $frame file]] ne [file tail $::env(SDC)]} {
        error "exceptions: $command outside $::env(SDC)"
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
    proc ::$command {args} [list error "exceptions: $command is not counted by this script"]
}
# the SDC's branches as the sign-off command reads them
set ::clock_tree_built 1
source $::env(SDC)

# SDC lines of each exception and its comment, the block of comment lines right above it
set stream [open $::env(SDC)]
set sdc_lines [split [read $stream] "\n"]
close $stream
proc reason {line} {
    set index [expr {$line - 2}]
    while {$index >= 0 && [regexp {^\s*set_(false_path|max_delay|min_delay|multicycle_path|clock_groups|case_analysis)\s} \
            [lindex $::sdc_lines $index]]} {
        incr index -1
    }
    set comment {}
    while {$index >= 0 && [regexp {^\s*#\s?(.*)$} [lindex $::sdc_lines $index] -> text]} {
        set comment [linsert $comment 0 $text]
        incr index -1
    }
    if {![llength $comment]} {
        error "exceptions: no comment above SDC line $line"
    }
    # a short label heads a longer comment
    if {[llength $comment] > 1 && ![string match *. [lindex $comment 0]]} {
        set comment [lrange $comment 1 end]
    }
    return [join $comment " "]
}

# Objects and options of an exception as written, for the table
proc written {line} {
    set text [string trim [lindex $::sdc_lines [expr {$line - 1}]]]
    regsub {\s*-ignore_clock_latency} $text {} text
    return $text
}

# endpoints
# Each search frees the paths of the one before, so the names are taken at once. Unconstrained
# paths come only from their own path group, which takes a second search.
proc timed_endpoints {} {
    set names {}
    foreach side {max min} {
        foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
            dict set names [get_full_name [$end pin]] 1
        }
    }
    dict size $names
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

# Kind of an endpoint pin, and the register or cell that it belongs to with bit indices dropped
proc kind {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return [list "output ports" [regsub -all {\[[0-9]+\]} $name {[*]}]]
    }
    set instance [get_cells -of_objects $pin]
    set cell [get_property $instance ref_name]
    set pin_name [get_property $pin lib_pin_name]
    set owner [regsub {(_reg|\.u_cell|\.u_macro)$} [get_full_name $instance] {}]
    if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
        return [list "SRAM $pin_name pins" $owner]
    }
    if {[string match ICG* $cell]} {
        return [list "clock-gate $pin_name pins" $owner]
    }
    if {[regexp {^(SDF|DFF|ASYNC)} $cell]} {
        return [list "flop $pin_name pins" $owner]
    }
    return [list "gate inputs that a constant holds off" "$cell $pin_name"]
}

proc figure {number} {
    regsub {(\d)(\d{3})$} $number {\1,\2}
}

# Kinds with their registers or cells, the largest first. Where a kind has more than ten, its
# units are given instead.
proc describe {names} {
    set kinds {}
    foreach name [lsort $names] {
        lassign [kind $name] kind owner
        set group [regsub -all {\[[0-9]+\]} $owner {[*]}]
        dict update kinds $kind groups {
            dict incr groups $group
        }
        dict set single $kind $group $owner
    }
    set parts {}
    foreach kind [lsort [dict keys $kinds]] {
        set groups [dict get $kinds $kind]
        set total [tcl::mathop::+ {*}[dict values $groups]]
        if {[dict size $groups] > 10} {
            set units {}
            dict for {group count} $groups {
                dict incr units [expr {[string first . $group] > 0 ? [lindex [split $group .] 0] : "top level"}] $count
            }
            set groups $units
        }
        set sorted [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $groups]]
        set listed {}
        foreach {group count} $sorted {
            if {$count > 1} {
                lappend listed "$group [figure $count]"
            } elseif {[dict exists $single $kind $group]} {
                lappend listed [dict get $single $kind $group]
            } else {
                lappend listed $group
            }
        }
        if {[llength $listed] > 10} {
            set rest [tcl::mathop::+ {*}[lmap {group count} [lrange $sorted 10 end] {set count}]]
            set listed [lreplace $listed 5 end "[expr {[llength $listed] - 5}] more with [figure $rest]"]
        }
        if {$total == 1} {
            regsub {(pin|port|input)s} $kind {\1} kind
        }
        lappend parts "[figure $total] $kind ([join $listed {, }])"
    }
    return [join $parts "; "]
}

# The sides and the -from, -through and -to objects of a path exception
proc query {command arguments} {
    switch -- $command {
        set_max_delay { set sides max }
        set_min_delay { set sides min }
        set_multicycle_path { set sides max }
        set_clock_groups { error "exceptions: set_clock_groups is not counted by this script" }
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
                    error "exceptions: option $word of $command is not handled"
                }
            }
        }
    }
    if {![llength $objects]} {
        error "exceptions: $command with no -from, -through or -to covers every path"
    }
    return [list $sides $objects]
}

# Coverage of each path exception, with none in force
set rows {}
set excepted 0
set path_exceptions 0
foreach exception $exceptions {
    lassign $exception command line arguments
    if {$command eq "set_case_analysis"} continue
    lassign [query $command $arguments] sides objects
    set reached [reached_endpoints $sides $objects]
    set names [dict keys $reached]
    set same [llength [lsearch -all [dict values $reached] 1]]
    if {![llength $names]} {
        error "exceptions: SDC line $line covers no path"
    }
    incr excepted [llength $names]
    incr path_exceptions
    lappend rows [list $line [written $line] [llength $names] [describe $names] $same [reason $line]]
}

# Case analysis, lifted one at a time with the path exceptions still held back. Its row counts the
# endpoints that the constant takes out of timing, and the gate inputs at which it stops paths.
set reached [reached_endpoints {max min} {}]
set case_count 0
foreach exception $exceptions {
    lassign $exception command line arguments
    if {$command ne "set_case_analysis"} continue
    incr case_count
    set objects [lindex $arguments 1]
    unset_case_analysis $objects
    set lifted [reached_endpoints {max min} {}]
    ::sta::set_case_analysis {*}$arguments
    set tied {}
    foreach name [dict keys $lifted] {
        if {![dict exists $reached $name]} {
            lappend tied $name
        }
    }
    set stopped {}
    foreach name [dict keys $reached] {
        if {![dict exists $lifted $name]} {
            lappend stopped $name
        }
    }
    set text [describe $tied]
    if {[llength $stopped]} {
        set text [string trimleft "$text; paths stop at [describe $stopped]" "; "]
    }
    lappend rows [list $line [written $line] [llength $tied] $text "" [reason $line]]
}

# every exception in force
foreach exception $exceptions {
    lassign $exception command line arguments
    if {$command ne "set_case_analysis"} {
        ::sta::$command {*}$arguments
    }
}
set timed [timed_endpoints]

# rows of the list-table, in SDC order
set table [open $out/$mode.rows w]
set previous ""
foreach row [lsort -integer -index 0 $rows] {
    lassign $row line text count kinds same why
    puts $table "   * - $mode"
    puts $table "     - ``$text`` (line $line)"
    puts $table "     - [figure $count]"
    puts $table [string trimright "     - $kinds"]
    puts $table [string trimright "     - [figure $same]"]
    puts $table "     - [expr {$why eq $previous ? "as above" : $why}]"
    set previous $why
}
close $table
set totals [open $out/$mode.totals w]
puts $totals "$mode [expr {$path_exceptions + $case_count}] $excepted $timed"
close $totals
puts "exceptions $mode: [expr {$path_exceptions + $case_count}] exceptions ($case_count case analysis),\
    $excepted excepted endpoints, $timed timed endpoints"
