+define+FUNCTIONAL
--timescale 1ns/1ps
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tests/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v
tests/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v
tests/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v
-f tb/bench.f
