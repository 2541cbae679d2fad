# Floorplan: outline, SRAM placement, keep-outs, pins and taps
source flow/libraries.tcl

set stage_dir $::env(STAGE_DIR)
read_verilog $::env(NETLIST)
link_design rime_acq
source $platform_dir/setRC.tcl
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}
proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# outline
# The core was sized at RTL freeze to hold the synthesized cells and the SRAMs at 52%, twice as
# wide as high, and stays at that size: a later netlist must not move the outline.
set core_width 246.780
set core_height 123.390
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_height 0.270
set site_width 0.054

# Margins of 2.16 um (north, south) and 4.32 um (east, west) keep the die at 2:1 and put the
# core origin on the M4 track grid, so that SRAM pins land on tracks.
set margin_y 2.160
set margin_x 4.320
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
puts [format "floorplan: core %.3f x %.3f um, cells %.1f um2, SRAMs %.1f um2, utilization %.1f%%" \
    $core_width $core_height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

# SRAMs by query
proc find_macros {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

set banks {}
foreach inst [find_macros fakeram_256x64 {u_snapshot\W+g_bank\W+\d+\W+u_sram}] {
    regexp {g_bank\W+(\d+)} [$inst getName] -> index
    lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
set code_ram [find_macros fakeram_256x64 {^u_code_ram\W}]
set combiner {}
foreach name {u_prev0 u_prev1 u_accum} {
    lappend combiner [find_macros fakeram7_128x64 "^u_combiner\\W+$name\\W"]
}
if {[llength $banks] != 10 || [llength $code_ram] != 1 || [llength [join $combiner]] != 3} {
    error "floorplan: expected 10 snapshot banks, one code RAM and three combiner SRAMs, found\
        [llength $banks], [llength $code_ram] and [llength [join $combiner]]"
}

# The SRAM pins sit on M4 at 0.060 + k * 0.288 um from the lower edge (0.048 + k * 0.288
# from the upper edge when flipped), so each origin is snapped to where they meet M4 tracks.
proc on_m4_tracks {y flipped direction} {
    set pitch 0.048
    set phase [expr {$flipped ? 0.024 : 0.0}]
    set steps [expr {($y - $phase) / $pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$phase + $steps * $pitch}]
}
proc on_sites {x} {
    return [expr {round($x / $::site_width) * $::site_width}]
}
proc place_macro_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

# snapshot banks: rows of five in the west half, pins west, one channel per bank
# North row faces N with the read data at its lower edge, south row FS for the same reason.
set bank_width 16.720
set bank_height 42.000
set slot [expr {($core_width / 2.0) / 5}]
foreach entry $banks {
    lassign $entry index inst
    set column [expr {$index % 5}]
    set x [on_sites [expr {$core_left + ($column + 1) * $slot - $bank_width}]]
    if {$index < 5} {
        place_macro_at $inst $x [on_m4_tracks [expr {$core_top - $bank_height}] 0 down] R0
    } else {
        place_macro_at $inst $x [on_m4_tracks $core_bottom 1 up] MX
    }
}
set channel [expr {$slot - $bank_width}]
puts [format "floorplan: bank slot %.2f um, pin channel %.2f um" $slot $channel]

# code RAM: east end of the north row, mirrored so that its pins face the lane array
set halo 2.160
set code_x [on_sites [expr {$core_left + $core_width / 2.0 + 2 * $halo}]]
place_macro_at $code_ram $code_x [on_m4_tracks [expr {$core_top - $bank_height}] 0 down] MY

# combiner SRAMs: a column against the east edge from the south corner, pins west
set small_height 21.600
set x [on_sites [expr {$core_right - $bank_width}]]
set y [on_m4_tracks $core_bottom 0 up]
foreach inst $combiner {
    place_macro_at $inst $x $y R0
    set y [on_m4_tracks [expr {$y + $small_height + 2 * $halo}] 0 up]
}

# keep-outs
# Every SRAM gets a hard placement blockage of 2.16 um all round, the same halo by which
# the rows are cut for the taps, so that no end cap lands inside a blockage.
foreach inst [concat [lmap entry $banks {lindex $entry 1}] $code_ram [join $combiner]] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - [dbu $halo], [dbu $core_left])}] \
        [expr {max([$box yMin] - [dbu $halo], [dbu $core_bottom])}] \
        [expr {min([$box xMax] + [dbu $halo], [dbu $core_right])}] \
        [expr {min([$box yMax] + [dbu $halo], [dbu $core_top])}]
}

# pins
source flow/pins.tcl

# taps, with the rows cut by the keep-out's halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# results
set final_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
        set final_area [expr {$final_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set stream [open $stage_dir/floorplan.txt w]
puts $stream [format "die_um %.3f %.3f" $die_width $die_height]
puts $stream [format "core_um %.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
puts $stream [format "cell_area_um2 %.2f" $cell_area]
puts $stream [format "macro_area_um2 %.2f" $macro_area]
puts $stream [format "utilization_pct %.2f" [expr {100.0 * $final_area / ($core_width * $core_height)}]]
puts $stream [format "bank_channel_um %.2f" $channel]
close $stream
puts [read [open $stage_dir/floorplan.txt]]

write_db $stage_dir/rime_acq.odb
write_def $stage_dir/rime_acq.def
