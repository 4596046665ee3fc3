+define+FUNCTIONAL
--timescale 1ns/1ps
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
rtl/mdet_sync.sv
rtl/mdet_reset_sync.sv
rtl/mdet_reset_link.sv
rtl/mdet_xfer.sv
rtl/mdet_clock_gate.sv
rtl/mdet_sram_2p_256x32.sv
rtl/fft_ingress.sv
rtl/sequencer.sv
tests/unit/control_tb.sv
