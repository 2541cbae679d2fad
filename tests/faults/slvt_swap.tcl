# deliberate test bug: every LVT cell of the final database is swapped for its SLVT twin, the spare
# cells aside, since odb refuses to swap a do-not-touch cell
read_db build/final/rime_acq.odb
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regsub {_L$} $name _SL twin]} continue
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
    }
}
puts "$swapped cells swapped to SLVT"
write_db build/final/rime_acq.odb
