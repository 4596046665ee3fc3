include = "signoff/mdet.limits.toml"
design = "design.json"

# The layout under judgement: the release build's final layout by default,
# another build folder of the same flow with -D build=FOLDER, and a
# metal-only change's layout with -D variant=NAME.
[vars]
build = "build/flow"
variant = "base"

[files]
synth = "$build/synth/mdet.v"
def = "$build/orfs/results/ihp-sg13g2/mdet/$variant/6_final.def"
gds = "$build/orfs/results/ihp-sg13g2/mdet/$variant/6_final.gds"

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

# Power on the power virus, release 1.2: at most 15% under release 1.1's
# 91.9 mW, by register-level clock gating (Specification, Clock gating and
# modes)
[[goal]]
figure = "power_mw"
max = 78.1

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches eight chains by location after global placement"

# The kit's extra DRC rules run on one core and take hours on a die of this
# size; a release of over 10,000 cells leaves them out as well.
[decks]
density = true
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
from = ["u_config_xfer.ack", "u_config_xfer.request", "u_count_xfer.ack", "u_count_xfer.request", "u_ingress.bist_hold_ack", "u_ingress.half_full_toggle", "u_ingress_count_xfer.ack", "u_ingress_count_xfer.request", "u_link_core_fabric.ack", "u_link_core_fabric.busy", "u_link_core_fft.ack", "u_link_core_fft.busy", "u_link_fabric.ack", "u_link_fabric.busy", "u_link_fabric_fft.ack", "u_link_fabric_fft.busy", "u_link_fft.ack", "u_link_fft.busy", "u_link_fft_fabric.ack", "u_link_fft_fabric.busy", "u_seq.bist_hold", "u_seq.half_free_toggle", "u_status_xfer.ack", "u_status_xfer.request", "u_tap.bist_start"]
reason = "request and acknowledge toggles, half toggles, reset-handshake levels, the BIST hold level and the BIST start pulse, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_status_xfer.hold", "u_ingress_count_xfer.hold", "u_count_xfer.hold", "u_config_xfer.hold", "u_ingress.half_type", "u_ingress.half_symnum", "u_ingress.half_noise_var", "u_ingress.half_ltf_dropped", "slope_hold"]
reason = "words held stable from the request toggle until the far side's acknowledge, and half metadata held from the half-full toggle until the core frees the half; slope_hold is one more bit of the count snapshot, loaded with the count transfer's words when its source is idle and taken by slope_received on the destination's load strobe"

# Synthesis builds the QR's one-hot slot rings and their operand selects for
# the states that the rings can reach, so a register-by-register comparison
# from arbitrary start states finds differences there; the equivalence check
# of the flow proves the netlist equal to the RTL from reset.
[[retimed]]
registers = ["u_qr.*"]
reason = "synthesis uses the one-hot invariant of the QR's slot rings, which holds from reset; the flow's equivalence check proves the placed netlist equal to the RTL"
