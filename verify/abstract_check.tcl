# Port slacks of rime_acq at one corner in sta, flat or through its timing model
# corners.tcl is written for openroad, whose command has another name in sta
proc suppress_message {tool id} {
    suppress_msg $id
}
set process $::env(CORNER)
set corner [dict get {SS slow TT typical FF fast} $process]
set corners [list $corner]
source flow/corners.tcl
suppress_message STA 1010

set views_dir $::env(VIEWS_DIR)
if {$::env(TARGET) eq "flat"} {
    read_verilog $views_dir/rime_acq.v
    link_design rime_acq
    read_spef -corner $corner $views_dir/rime_acq_$process.spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
} else {
    read_liberty -corner $corner -max $::env(LATE_LIBERTY)
    read_liberty -corner $corner -min $::env(EARLY_LIBERTY)
    read_verilog $::env(WRAPPER)
    link_design rime_acq_wrapper
    set ports [llength [get_ports *]]
    set pins [llength [get_pins u_block/*]]
    if {$pins != $ports} {
        error "abstract_check: the model has $pins of the wrapper's $ports ports"
    }
    read_sdc $::env(SDC)
}

# ports that the views leave free of case analysis
foreach port $::env(FREE_PORTS) {
    unset_case_analysis [get_ports $port]
}

# worst slack from each input and to each output, late and early
set stream [open $::env(SLACKS) w]
set count 0
foreach port [get_ports *] {
    set direction [get_property $port direction]
    foreach side {max min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $side]
        } else {
            set paths [find_timing_paths -to $port -path_delay $side]
        }
        set slack none
        foreach path $paths {
            set value [get_property $path slack]
            if {$slack eq "none" || $value < $slack} {
                set slack $value
            }
        }
        if {$slack ne "none"} {
            set slack [format %.3f $slack]
        }
        puts $stream "[get_full_name $port] $direction $side $slack"
        incr count
    }
}
puts $stream "end $count"
close $stream
