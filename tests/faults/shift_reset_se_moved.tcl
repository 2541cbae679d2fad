# deliberate test bug: a chain flop that rst_n reaches has its SE moved off the scan-enable tree to a new tie-low cell
read_db build/final/rime_acq.odb
set block [ord::get_db_block]

# logic cone of rst_n, level by level, stopping at flops, clock gates and SRAMs
set level [list [[$block findBTerm rst_n] getNet]]
set seen {}
set flop ""
while {$flop eq "" && [llength $level]} {
    set next {}
    set reached {}
    foreach net $level {
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "D" &&
                    ![string match spare_* [$inst getName]]} {
                lappend reached [$inst getName]
            } elseif {![$master isBlock] && ![regexp {^(SDFH|DFF|ICG)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
    }
    if {[llength $reached]} {
        set flop [$block findInst [lindex [lsort $reached] 0]]
    }
    set level $next
}
if {$flop eq ""} {
    error "no scan flop D pin in the logic cone of rst_n"
}

# SE onto a tie-low cell placed on the flop
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] shift_reset_fault_tie]
$tie setLocation {*}[$flop getLocation]
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block shift_reset_fault_low]
[$tie findITerm L] connect $low
set enable [$flop findITerm SE]
set old [$enable getNet]
$enable disconnect
$enable connect $low
puts "[$flop getName] SE moved from [$old getName] to a tie-low"
write_db build/final/rime_acq.odb
