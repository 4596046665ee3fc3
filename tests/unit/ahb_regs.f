--timescale 1ns/1ps
rtl/ahb_regs.sv
tests/unit/ahb_regs_tb.sv
