# Cell and SRAM views for the corners named in $corners (slow: SS 0.63 V 100 C, typical: TT, fast: FF)
suppress_message STA 1212
# The SRAMs have one view, read again for each corner
suppress_message STA 1140
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)

# SRAMs of the release, from the kit's list
set stream [open $::env(KIT_MACROS)]
set kit_macros {}
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*#} $line] || [llength $line] < 3} continue
    lappend kit_macros $line
}
close $stream

# The first Liberty read sets the units of the SDC, so the cells (ps, fF) go before the SRAMs (ns, pF).
define_corners {*}$corners
foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_${process}_nldm_2*.lib* \
            $lib_dir/asap7sc7p5t_*_SLVT_${process}_nldm_2*.lib*]] {
        read_liberty -corner $corner $lib
    }
    foreach macro $kit_macros {
        read_liberty -corner $corner [lindex $macro 2]
    }
}

