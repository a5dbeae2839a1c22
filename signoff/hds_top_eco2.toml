include = "signoff/hds_top_eco2.limits.toml"
design = "design_eco2.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

# scan data, in both modes, and every other port in shift: a quarter of the period of the port's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = ["smp_*", "dfct_*", "haze_*", "apb_*"]
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# over 10,000 cells the kit's extra rules take hours on one core each, and a release leaves them out too
[decks]
extra_rules = false

# the ECO's netlist is proved against a fresh synthesis of the patched RTL
[files]
synth = "build/hds_top_eco2/synth/hds_top.v"
def = "build/hds_top_eco2/finish/hds_top.def"
gds = "build/hds_top_eco2/gds/hds_top.gds"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the byte address bits are ignored, as the interface states"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into chains after placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "apb_presetn"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "apb_presetn"]
modes = ["shift"]
reason = "scan shift takes both resets straight from their pins, past the synchronizers, so the chains see no reset pulse"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.apb_alive", "u_cdc.armed", "u_cdc.core_down_seen", "u_cdc.cfg_req", "u_cdc.cfg_ack", "u_cdc.acc_pending", "u_cdc.acc_ack"]
reason = "each domain's reset state seen by the other, and the four-phase request and acknowledge levels of the configuration and access handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cfg_xfer", "u_cdc.xfer_table", "u_cdc.xfer_write", "u_cdc.xfer_index", "u_cdc.xfer_wdata", "u_cdc.hold"]
reason = "held words, stable from before the request rises until after the acknowledge falls"

# core resets during table and status accesses, and around a table write
[[extra_bench]]
top = "table_reset_tb"
files = ["tests/table_reset_tb.sv"]
plusargs = ["+test=sweep", "+test=words"]

# The ECO starts from the routed database of release 1.2. Sign-off holds the layers named here unchanged: the
# block's grid layers above Metal5. The change's wires and vias lie on Metal1 to Metal5 and Via1 to Via4.
[frozen]
start = "build/hds_top/finish/hds_top.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare9_flop_0"]
reason = "spare9_flop_0 becomes the register u_cdc.discarded, the one new clock sink, on the free-running leaf clknet_leaf_296_clk_core driven by clkbuf_leaf_296_clk_core, with no clock gate between the root and that leaf"

# a metal-only change: every cell stays as it is and where it is
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# faulty copies of the patched RTL, each caught by the bench run discard
[[fault]]
name = "discard_counted_in_ovf"
build = "patch -s -p1 -d build/hds_top_eco2/src < tests/faults/discard_counted_in_ovf.patch"
fails = "bench"

[[fault]]
name = "discard_sets_loss"
build = "patch -s -p1 -d build/hds_top_eco2/src < tests/faults/discard_sets_loss.patch"
fails = "bench"

[[fault]]
name = "discarded_kept_at_sweep"
build = "patch -s -p1 -d build/hds_top_eco2/src < tests/faults/discarded_kept_at_sweep.patch"
fails = "bench"

[[fault]]
name = "discard_bit_26"
build = "patch -s -p1 -d build/hds_top_eco2/src < tests/faults/discard_bit_26.patch"
fails = "bench"

[[fault]]
name = "discarded_record_pushed"
build = "patch -s -p1 -d build/hds_top_eco2/src < tests/faults/discarded_record_pushed.patch"
fails = "bench"
