# Virus power of the final layout with one parasitics file, for the fill
# estimate: the same netlist and activity, the metal fill extracted or not.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
read_db $::env(MDET_ODB)
set ::clock_tree_built 1
read_sdc constraints/mdet_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(MDET_SPEF)
read_saif -scope mdet_tb/dut $::env(MDET_SAIF)

# total of the design, in watts
set total [lindex [sta::design_power [sta::cmd_corner]] 3]
puts [format "fill power %s: %.3f mW" $::env(MDET_CASE) [expr {$total * 1000.0}]]
