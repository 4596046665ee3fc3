--timescale 1ns/1ps
rtl/tone_order.sv
rtl/noise_sqrt.sv
rtl/cordic_gain.sv
rtl/cordic_vector.sv
rtl/cordic_rotate.sv
rtl/qr_multiplier.sv
rtl/qr_complex_multiplier.sv
rtl/qr_divider.sv
rtl/chan_est.sv
rtl/qr_unit.sv
tests/unit/qr_tb_memory.sv
tests/unit/qr_tb.sv
