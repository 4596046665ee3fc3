include = "signoff/mdet.limits.toml"
design = "$eco/src/design.json"

# Release 1.5: the slope limit flag (STATUS[4]) as a metal-only ECO on the
# release 1.4 layout (Specification, Metal-only ECO of the slope limit flag).
# The design is the patched copy of the sources, its synthesis the patched
# copy's, and the layout the ECO's; modes, constraints, macros and
# exceptions are the release's, with the new hold bit in the qualified
# crossing.
# -D layout=FOLDER judges another layout of the ECO (the edited netlist
# before routing, for the crossings check).
[vars]
build = "build/flow"
eco = "build/eco"
layout = "build/flow/orfs/results/ihp-sg13g2/mdet/status_slope"

[files]
synth = "$eco/synth/mdet.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Only metal and vias change, and only below Metal5: the rebuilt release 1.4
# layout is the start, and its cells, places, clock tree, ports, pins and
# outline stay as they are.
[frozen]
start = "$build/orfs/results/ihp-sg13g2/mdet/base/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2"]
reason = "metal-only ECO: spare cells of the release 1.4 base rewired on Metal1 to Metal4 and their vias, with the upper metal and via masks held"

# ECO targets (Specification, Metal-only ECO of the slope limit flag)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The edit table touches about 50 nets.
[[goal]]
figure = "nets_rerouted"
max = 70

[[goal]]
figure = "power_mw"
max = 78.1

[[mode]]
name = "func"
sdc = ["constraints/mdet_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdet_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mdet_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mdet_mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches eight chains by location after global placement"

# The kit's extra DRC rules run on one core and take hours on a die of this
# size; a release of over 10,000 cells leaves them out as well.
[decks]
extra_rules = false

# structure
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register slave has no wait states and never errors, so HREADYOUT is tied high and HRESP to OKAY (interface specification, Control registers)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a transfer is taken on HTRANS[1] alone (NONSEQ and SEQ alike), and no register has bits in write-data lanes 2 and 3"

# crossings
# In the test modes test_mode bypasses the reset synchronizers, so every
# reset reaches its flops directly; the tester holds the resets static there.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n", "fft_rst_n"]
modes = ["capture", "shift"]
reason = "test_mode bypasses the reset synchronizers; resets are held static during scan shift and capture"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n", "fft_rst_n"]
modes = ["func", "mbist"]
reason = "each reset is asserted asynchronously and released through its domain's two-flop reset synchronizer, and the BIST enable sees the core reset through one more synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_xfer.ack", "u_config_xfer.request", "u_count_xfer.ack", "u_count_xfer.request", "u_ingress.bist_hold_ack", "u_ingress.half_full_toggle", "u_ingress_count_xfer.ack", "u_ingress_count_xfer.request", "u_link_core_fabric.ack", "u_link_core_fabric.busy", "u_link_core_fft.ack", "u_link_core_fft.busy", "u_link_fabric.ack", "u_link_fabric.busy", "u_link_fft.ack", "u_link_fft.busy", "u_seq.bist_hold", "u_seq.half_free_toggle", "u_status_xfer.ack", "u_status_xfer.request", "u_tap.bist_start"]
reason = "request and acknowledge toggles, half toggles, reset-handshake levels, the BIST hold level and the BIST start pulse, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_status_xfer.hold", "u_ingress_count_xfer.hold", "u_count_xfer.hold", "u_config_xfer.hold", "u_ingress.half_type", "u_ingress.half_symnum", "u_ingress.half_noise_var", "u_ingress.half_ltf_dropped", "spare_a03_flop0"]
reason = "words held stable from the request toggle until the far side's acknowledge, and half metadata held from the half-full toggle until the core frees the half; spare_a03_flop0 is the hold bit of the slope event, loaded with the other hold bits of the count snapshot and taken by the received bit through a multiplexer selected by the destination's load strobe"

# Synthesis builds the QR's one-hot slot rings and their operand selects for
# the states that the rings can reach, so a register-by-register comparison
# from arbitrary start states finds differences there; the equivalence check
# of the flow proves the netlist equal to the RTL from reset.
[[retimed]]
registers = ["u_qr.*"]
reason = "synthesis uses the one-hot invariant of the QR's slot rings, which holds from reset; the flow's equivalence check proves the placed netlist equal to the RTL"
