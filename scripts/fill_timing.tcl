# Setup at the slow corner and hold at the fast one in one mode, with the
# metal fill extracted
# Sign-off's extractor leaves floating fill out, while ours counts it, so the
# final layout is extracted here twice, as it is and with the fill taken out,
# with the kit's rules and sign-off's corner spread of 12% on capacitance.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spread {slow 1.12 fast 0.88}
set out $::env(MDET_OUT)

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty -corner slow $sram/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(MDET_ODB)
set block [ord::get_db_block]
set fills [llength [$block getFills]]
if {$fills == 0} {
    error "fill timing: the layout has no metal fill"
}

set ::clock_tree_built 1
read_sdc $::env(MDET_SDC)
set_propagated_clock [all_clocks]
set mode [string map {mdet_ "" .sdc ""} [file tail $::env(MDET_SDC)]]

# one extraction, written once for each corner
proc extract {name} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::out/$name.spef
    set handle [open $::out/$name.spef]
    set text [read $handle]
    close $handle
    dict for {corner scale} $::spread {
        set handle [open $::out/${name}_$corner.spef w]
        puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $handle
        read_spef -corner $corner $::out/${name}_$corner.spef
    }
    file delete $::out/$name.spef
}

extract with_fill
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
report_checks -path_delay max -corner slow > $::out/${mode}_setup.rpt
report_checks -path_delay min -corner fast > $::out/${mode}_hold.rpt

foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
extract without_fill
set bare_setup [worst_slack -max -corner slow]
set bare_hold [worst_slack -min -corner fast]

puts [format "fill timing %s: setup %.3f ns, hold %.3f ns with %d fill shapes (%.3f and %.3f ns without)" \
    $mode $setup $hold $fills $bare_setup $bare_hold]
if {$setup < 0 || $hold < 0} {
    puts "FAIL fill timing $mode: negative slack with the fill"
    exit 1
}
