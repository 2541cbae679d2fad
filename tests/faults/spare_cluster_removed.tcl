# deliberate test bug: every cell of one ring spare cluster is removed from the final database
read_db build/final/rime_acq.odb
set block [ord::get_db_block]

set cluster ""
foreach inst [$block getInsts] {
    if {[regexp {^(spare_c[0-9]+)_ring_flop0$} [$inst getName] -> cluster]} break
}
if {$cluster eq ""} {
    error "no ring spare cluster found"
}

set net [$block findNet ${cluster}_low]
$net setDoNotTouch 0
set removed 0
foreach inst [$block getInsts] {
    if {[string match ${cluster}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
odb::dbNet_destroy $net
puts "$cluster: $removed cells removed"
write_db build/final/rime_acq.odb
