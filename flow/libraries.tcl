# Cell and SRAM views at the slow corner (SS, 0.63 V, 100 C), and their LEFs for a new database
suppress_message STA 1212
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

if {![info exists ::env(DB_IN)]} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach macro $kit_macros {
        read_lef [lindex $macro 1]
    }
}

# The first Liberty read sets the units of the SDC, so the cells (ps, fF) go before the SRAMs (ns, pF)
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*]] {
    read_liberty $lib
}
foreach macro $kit_macros {
    read_liberty [lindex $macro 2]
}
