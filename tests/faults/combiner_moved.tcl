# deliberate test bug: the combiner SRAM u_prev1 is moved 30 um off the east edge in the final database
read_db build/final/rime_acq.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set moved {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_combiner\W+u_prev1\W} [$inst getName]]} {
        set moved $inst
    }
}
if {$moved eq ""} {
    error "u_combiner.u_prev1 not found"
}

set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation [expr {$x - 30 * $dbu}] $y
$moved setPlacementStatus $status
puts "[$moved getName] moved from x [expr {double($x) / $dbu}] um to [expr {double($x) / $dbu - 30}] um"
write_db build/final/rime_acq.odb
