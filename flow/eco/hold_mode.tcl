# Worst hold slack of one mode at the fast corner on an extracted layout
# Only the fast corner is loaded, so that no clock latency is taken from the
# slow one.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $sram/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(MDET_ODB)
set ::clock_tree_built 1
read_sdc $::env(MDET_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MDET_SPEF)

set mode [string map {mdet_ "" .sdc ""} [file tail $::env(MDET_SDC)]]
report_checks -path_delay min -group_path_count 3 -format end
set hold [worst_slack -min]
puts [format "hold %s fast %.3f ns" $mode $hold]
if {$hold < 0} {
    puts "FAIL hold $mode: worst slack [format %.3f $hold] ns at the fast corner"
    exit 1
}
