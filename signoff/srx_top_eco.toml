include = "signoff/srx_top.limits.toml"
design = "designs/srx_top_eco.json"

# The die is 10 mm2 and holds four routed partitions, so every tool gets three times its time.
patience = 3

# The locked cases hold release 2.1's records, so the base RTL stays release 2.1's and the
# CAPTURE_CTRL bit is made by the scripted change on the routed top. Equivalence compares the
# changed layout with the patched RTL's synthesis.
[files]
synth = "build/srx_top_eco/1_synth.v"
def = "build/srx_top_eco/6_final.def"
gds = "build/srx_top_eco/6_final.gds"

# The top holds about 180,000 cells with its partitions; the kit's extra rules run as at a release.
[decks]
extra_rules = false

# The change starts from the routed top before it, and may add, remove, move or resize no cell.
# The top before the change holds the outline, ports and pins to release 1.3's in its own run.
[frozen]
start = "build/srx_top/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 2.2 changes the routed top before it in its wiring alone; every mask of release 2.2 is new, since its clock tree was built again, so no wiring layer is held as manufactured"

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

# The tie net that loses the register input and CAPTURE_CTRL's net that gains it, and two
# neighbours. The router moves CAPTURE_CTRL's Via4 cut into the hole that the change's Via4
# keepout leaves round the cut of _01339_, and its Metal5 wire onto that net's track, so it
# reroutes _01339_ through the site that CAPTURE_CTRL's cut left, and
# u_sequencer.period_passes[2], whose Metal5 wire and Via4 cuts lay beside the moved wire, on
# Metal2 to Metal4.
[[goal]]
figure = "nets_rerouted"
max = 4

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the hardened channel partition, by the abstract and timing views that the flow writes from its layout
[[macro]]
name = "srx_chan"
lef = "build/srx_top/views/srx_chan.lef"
gds = "build/srx_chan/6_final.gds"
lib = { slow = "build/srx_top/views/srx_chan_slow.lib", typical = "build/srx_top/views/srx_chan_typ.lib", fast = "build/srx_top/views/srx_chan_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/srx_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srx_top_shift.sdc"]

# Scan ports keep 40% of their clock's period outside in both modes, and the functional ports
# take the same share while the chains shift. Every input is driven and every output loaded alike.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

# The measurement stream carries four bytes on every beat, so its TKEEP is tied high.
[[allow]]
what = "constant_output"
names = ["meas_tkeep"]
reason = "every measurement beat carries four bytes, so meas_tkeep is 4'hF by the interface"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in after the floorplan and its chains stitched after the first global placement"

# capture FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.u_fifo.write_gray"]
reason = "Gray write pointer into the core clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.u_fifo.read_gray"]
reason = "Gray read pointer into the ADC clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_capture.u_fifo.g_entry*word"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

# reset state
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_reset.u_sync.q"]
reason = "released ADC reset into the core clock domain, where it clears the FIFO's read side"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n"]
reason = "asynchronous reset pins, released through srx_reset_sync in each clock domain"

# The bench holds twelve runs, so the top's scan capture run runs as a second bench, which
# coverage and mutants count.
# The bench holds twelve runs, so the top's scan capture run and the change's directed run go as
# second benches, which coverage and mutants count.
[[extra_bench]]
top = "srx_tb"
files = ["tb/srx_tb.sv"]
plusargs = ["+test=scan_bist +cases=build/eco_tree/tests/cases"]

[[extra_bench]]
top = "srx_tb"
files = ["tb/srx_tb.sv"]
plusargs = ["+test=capture_status +cases=build/eco_tree/tests/cases"]
