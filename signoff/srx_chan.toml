include = "signoff/srx_chan.limits.toml"
design = "designs/srx_chan.json"

[files]
synth = "build/srx_chan/1_synth.v"
def = "build/srx_chan/6_final.def"
gds = "build/srx_chan/6_final.gds"


# Release 2.0 keeps release 1.3's interface, so the chip's floorplan takes it without change. The
# start file holds release 1.3's outline, rows, pins and macros, written by flow/start_view.py.
[frozen]
start = "signoff/start/srx_chan_release_1_3.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 keeps the outline, ports and pins of release 1.3, around which the chip's floorplan is built"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the top's SRAMs, for the bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/srx_chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srx_chan_shift.sdc"]

# Every partition port is registered on both sides, and the partition keeps half the period.
# The other half, less the setup uncertainty, lies outside, counted from the mean clock arrival.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.4295]
output_ns = [0.0, 3.4295]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 19.78]
output_ns = [0.0, 19.78]
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode bypasses the reset synchronizers, which are all in the top, and the port keeps the scan port list of both levels alike"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
