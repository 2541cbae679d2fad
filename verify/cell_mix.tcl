# Utilization and SLVT share of a placed or final database
read_db $::env(DB_IN)
set block [ord::get_db_block]

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
    error "cell_mix: [file tail $::env(DB_IN)] has no core area"
}

# Fill and decap are left out of both figures, taps only out of the share
# Spare cells are counted apart and left out of the share
set area 0.0
set spare_area 0.0
set cells 0
set slvt 0
set taps 0
set macros 0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spares
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
        continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        incr macros
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        incr taps
    } else {
        incr cells
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
}
if {$cells == 0} {
    error "cell_mix: no standard cells in [file tail $::env(DB_IN)]"
}

set utilization [expr {100.0 * $area / $core_area}]
set share [expr {100.0 * $slvt / $cells}]
set limit 25.0
puts [format "utilization %.2f%% (%d cells, %d taps and %d SRAMs over the core), %.2f%% with the %d spare cells" \
    $utilization $cells $taps $macros [expr {100.0 * ($area + $spare_area) / $core_area}] $spares]
puts [format "SLVT share %.2f%% (%d of %d cells), limit %.0f%%" $share $slvt $cells $limit]
if {$share > $limit} {
    puts "cell_mix: FAIL, SLVT share above $limit%"
    exit 1
}
puts "cell_mix: PASS"
