# deliberate test bug: flop 100 of scan chain 5 is left out of the chain in the final database
read_db build/final/rime_acq.odb
set block [ord::get_db_block]

# flop names of chain 5 from the placed chain list
set stream [open build/place/scan_chains.txt]
set flops {}
set inside 0
while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+)} $line -> index]} {
        set inside [expr {$index == 5}]
    } elseif {$inside} {
        lappend flops [string trim $line]
    }
}
close $stream

set bypassed [$block findInst [lindex $flops 100]]
set next [$block findInst [lindex $flops 101]]
if {$bypassed eq "NULL" || $next eq "NULL"} {
    error "flops 100 and 101 of chain 5 not found"
}

# the next flop takes the bypassed flop's scan input
set net [[$bypassed findITerm SI] getNet]
set pin [$next findITerm SI]
$pin disconnect
$pin connect $net
puts "[$next getName] SI now on [$net getName], [$bypassed getName] out of chain 5"
write_db build/final/rime_acq.odb
