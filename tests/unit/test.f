--timescale 1ns/1ps
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/mdet_sync.sv
rtl/mdet_clock_gate.sv
rtl/mdet_xfer.sv
rtl/mdet_reset_link.sv
rtl/ahb_regs.sv
rtl/tap.sv
rtl/mbist_march.sv
rtl/mbist.sv
tests/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v
tests/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v
tests/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v
rtl/mdet_sram_1p_256x64.sv
rtl/mdet_sram_1p_256x32.sv
rtl/mdet_sram_2p_256x32.sv
tests/unit/test_tb.sv
