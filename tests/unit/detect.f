--timescale 1ns/1ps
rtl/eq_cmul.sv
rtl/equalizer.sv
rtl/tone_issue.sv
rtl/demapper.sv
rtl/llr_fifo.sv
tests/unit/detect_tb_memory.sv
tests/unit/detect_tb.sv
