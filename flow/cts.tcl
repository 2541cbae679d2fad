# Clock trees, a tree of the SRAMs' own, clock gate balance, timing repair at both corners
set corners {slow fast}
source flow/corners.tcl
source flow/reports.tcl

set stage_dir $::env(STAGE_DIR)
read_db $::env(DB_IN)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4* ICG* DFFLQ* DHL* DLL*}]

# The platform estimates clock wires at M1's resistance. The tree is routed on M4 to M7, so it is
# estimated on M5 instead, which keeps the builder from adding levels for wire that is not there.
set_wire_rc -clock -layer M5

set sdc $::env(SDC_FUNC)
set ::clock_tree_built 0
read_sdc $sdc

# SRAM clock pins off the clock net
# The tree builder puts the SRAMs on a macro tree of their own, which clocks them well ahead of
# their registers, and asked for a tree over their pins alone it strings them on long wires.
# They are taken off the clock net here and get a small tree of their own below.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
        [$inst findITerm clk] disconnect
    }
}
puts "cts: [llength $srams] SRAM clock pins taken off the tree"

# trees for clk and ring_clk
# The 73 clock gates form the builder's macro tree. Its stock clusters of four gates up to 84 um
# across left their subtrees 110 ps apart, and pairs within 20 um bring that to 75 ps.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets \
    -macro_clustering_size 2 -macro_clustering_max_diameter 20

# SRAM clock tree
# One buffer beside each SRAM clock pin, one for each edge that holds SRAMs, and a root on the
# register tree's root net, where its load delays every register alike. The rows then get the
# clock within 10 ps of the registers' mean and the east column 35 ps ahead of it, so that the
# SRAMs' 50 ps input hold takes few buffers.
proc clock_buffer {name input x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] ${name}_buffer]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block $name]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

set register_root [$block findNet clk_regs]
if {$register_root eq "NULL"} {
    error "cts: no register tree root net clk_regs"
}
foreach iterm [$register_root getITerms] {
    if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found root_x root_y
    }
}
set sram_root [clock_buffer sram_clock_root $register_root $root_x $root_y]

# SRAMs by edge: the east column, and the north and south rows
set core [$block getCoreArea]
set groups {}
foreach inst $srams {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    if {$x > [$core xMin] + 0.8 * [$core dx]} {
        dict lappend groups east [list $inst $x $y]
    } elseif {$y > [$core yCenter]} {
        dict lappend groups north [list $inst $x $y]
    } else {
        dict lappend groups south [list $inst $x $y]
    }
}

# Each edge buffer sits at the middle of its SRAMs' pins, each pin buffer 3 um out from its pin,
# and the legalizer finds them rows
set offset [expr {3 * [$block getDefUnits]}]
dict for {edge members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
        lassign $member inst x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $members]
    set edge_net [clock_buffer sram_clock_$edge $sram_root \
        [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    foreach member $members {
        lassign $member inst x y
        set box [$inst getBBox]
        set side [expr {2 * $x < [$box xMin] + [$box xMax] ? -1 : 1}]
        set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
        set pin_net [clock_buffer sram_clock_$name $edge_net [expr {$x + $side * $offset}] $y]
        [$inst findITerm clk] connect $pin_net
    }
    puts "cts: $count SRAMs on the $edge edge buffer"
}

# legal places for the tree buffers
detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree, so the constraints are read again with propagated clocks
set ::clock_tree_built 1
read_sdc $sdc

# The clock gate in front of a register clock pin, or NULL for a free register
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return NULL
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

# Mean slow-corner latency of the free registers and of each gate's registers
proc gate_latencies {clock} {
    set latencies {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock==1"] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        dict lappend latencies [clock_gate_of $iterm] [get_property $pin arrival_max_rise]
    }
    return [dict map {gate values} $latencies {
        expr {[tcl::mathop::+ {*}$values] / [llength $values]}
    }]
}

# clock gate balance
# The builder leaves the gated subtrees up to 50 ps ahead of the free registers, and the
# sample registers behind the capture gate then miss the port skew. Each gate whose registers
# are early on average gets BUFx12 stages ahead of its clock pin, one for each 27 ps.
set stage_delay 27.0
set latencies [gate_latencies clk]
set free_mean [dict get $latencies NULL]
set stages 0
foreach cell [get_cells -filter "ref_name=~ICG*"] {
    set gate [sta::sta_to_db_inst $cell]
    if {![dict exists $latencies $gate]} continue
    set count [expr {round(($free_mean - [dict get $latencies $gate]) / $stage_delay)}]
    set pin [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pin -buffer_name clock_gate_delay_$stages
        incr stages
    }
}
puts "cts: $stages delay stages ahead of clock gates"
detailed_placement
estimate_parasitics -placement
set latencies [gate_latencies clk]
set free_mean [dict get $latencies NULL]
set spread [lmap mean [dict values $latencies] {expr {$mean - $free_mean}}]
puts [format "cts: gated registers from %.1f to %.1f ps of the free registers' mean, %.1f ps" \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $free_mean]

# The SDC holds scan_en and test_mode constant, and the resizer neither buffers a port under
# case analysis nor repairs a constant net, so both stay free until the repairs are done.
# Shift paths then get their hold repair here too.
unset_case_analysis [get_ports {scan_en test_mode}]
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

# setup, then hold at the slow and fast corners together
# Hold buffers may be the HB delay cells, which the platform bars with the other weak cells.
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set_dont_use [get_lib_cells HB*_ASAP7_75t_L]

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en test_mode}]
stage_report $stage_dir $corners

write_db $stage_dir/rime_acq.odb
