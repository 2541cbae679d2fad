# Pins by interface edge, from the placed SRAMs
set pin_block [ord::get_db_block]
set pin_dbu [$pin_block getDefUnits]
set die [$pin_block getDieArea]
set die_right [expr {double([$die xMax]) / $pin_dbu}]
set die_top [expr {double([$die yMax]) / $pin_dbu}]

set code_east 0.0
set combiner_top 0.0
foreach inst [$pin_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[regexp {^u_code_ram\W} [$inst getName]]} {
        set code_east [expr {double([$box xMax]) / $pin_dbu}]
    }
    if {[regexp {^u_combiner\W} [$inst getName]]} {
        set combiner_top [expr {max($combiner_top, double([$box yMax]) / $pin_dbu)}]
    }
}

# samples: middle of the west edge, next to the capture registers
set middle [expr {$die_top / 2.0}]
set_io_pin_constraint -group -order -region left:[expr {$middle - 6}]-[expr {$middle + 6}] \
    -pin_names {smp_valid smp_i[0] smp_i[1] smp_i[2] smp_i[3] smp_q[0] smp_q[1] smp_q[2] smp_q[3]}

# reports: east edge above the combiner column
set_io_pin_constraint -region right:[expr {$combiner_top + 4}]-[expr {$die_top - 4}] -pin_names [get_ports rpt_*]

# ring, clocks and resets: north edge east of the code RAM
set_io_pin_constraint -region top:[expr {$code_east + 10}]-[expr {$die_right - 30}] \
    -pin_names [get_ports {clk rst_n ring_clk ring_rst_n ring_in_* ring_out_*}]

# test: south edge east of the snapshot row
set_io_pin_constraint -region bottom:[expr {$die_right / 2 + 10}]-[expr {$die_right - 30}] \
    -pin_names [get_ports {scan_en test_mode scan_in* scan_out*}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.288
