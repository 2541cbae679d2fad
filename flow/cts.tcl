# Clock trees, SRAM clocks on the register tree, timing repair at both corners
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
# The tree builder gives macros a tree of their own, which clocks them well ahead of their
# registers. They are taken off the net here and hung on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend srams [list $inst [$pin getNet]]
        $pin disconnect
    }
}
puts "cts: [llength $srams] SRAM clock pins taken off the tree"

# trees for clk and ring_clk
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets

# Leaf nets of a clock below its port: nets reached through tree buffers only (no clock gate)
# that drive register clock pins
proc clock_leaves {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend leaves {*}[clock_leaves [$output getNet]]
            }
        } elseif {[regexp {^(SDF|DFF)} $master]} {
            incr registers
        }
    }
    if {$registers > 0} {
        lappend leaves $net
    }
    return $leaves
}

# SRAMs onto the register tree, each on the nearest leaf of its own clock
foreach entry $srams {
    lassign $entry inst root
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf [clock_leaves $root] {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
    }
    $pin connect $best
    puts [format "cts: %s on %s, %.1f um from its driver" [$inst getName] [$best getName] \
        [expr {double($best_distance) / [$block getDefUnits]}]]
}

# legal places for the tree buffers
detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree, so the constraints are read again with propagated clocks
set ::clock_tree_built 1
read_sdc $sdc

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
