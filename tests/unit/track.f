--timescale 1ns/1ps
rtl/rotator.sv
rtl/track_arctan.sv
rtl/pilot_track.sv
tests/unit/track_tb.sv
