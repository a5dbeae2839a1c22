include = "signoff/hds_top_eco1.limits.toml"
design = "design_eco1.json"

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
synth = "build/hds_top_eco1/synth/hds_top.v"
def = "build/hds_top_eco1/finish/hds_top.def"
gds = "build/hds_top_eco1/gds/hds_top.gds"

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

# the ECO starts from the routed database of release 1.0
[frozen]
start = "build/hds_top/finish/hds_top.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "_30442_", "_30454_", "_30456_", "_30635_", "_30636_", "_30638_", "_30650_", "_30651_", "_30652_", "_30659_",
  "_30663_", "_30680_", "_30681_", "_30682_", "_30683_", "_30687_", "_30688_", "_30690_", "_30691_", "_30692_",
  "_30693_", "_30694_", "_30695_", "_30696_", "_30697_", "_30698_", "_30699_", "_30701_", "_30702_", "_30703_",
  "_30704_", "_30705_", "_30706_", "_30707_", "_30711_", "_30712_", "_30713_", "_30714_", "_30715_", "_30716_",
  "_30717_", "_30718_", "_30719_", "_30720_", "_30721_", "_30722_", "_30725_", "_30726_", "_30727_", "_30728_",
  "_30729_", "_30730_", "_30731_", "_30732_", "_30733_", "_30734_", "_30735_", "_30736_", "_30737_", "_30738_",
  "_56074_", "rebuffer12807", "rebuffer6748"
]
reason = "the 63 cells removed are the gates and repair buffers of the changed registers' old cones (listed by the place stage in removed_cells.txt), which drive nothing once the fresh cones are in"

# about 900 cells in the plan; the per-bit enable multiplexers (two cells a bit for 256 bits), a tie cell per flip-flop
# without reset, the leaf buffers of the new flip-flops and the repair's buffers come on top
[[goal]]
figure = "cells_added"
max = 2000

[[goal]]
figure = "cells_moved"
max = 0

# faulty copies of the patched RTL, each caught by the bench run minres
[[fault]]
name = "eco1_minres_ignored"
build = "patch -s -p1 -d build/hds_top_eco1/src < tests/faults/eco1_minres_ignored.patch"
fails = "bench"

[[fault]]
name = "eco1_minres_at_arrival"
build = "patch -s -p1 -d build/hds_top_eco1/src < tests/faults/eco1_minres_at_arrival.patch"
fails = "bench"

[[fault]]
name = "eco1_minres_one_set_late"
build = "patch -s -p1 -d build/hds_top_eco1/src < tests/faults/eco1_minres_one_set_late.patch"
fails = "bench"

[[fault]]
name = "eco1_minres_signed"
build = "patch -s -p1 -d build/hds_top_eco1/src < tests/faults/eco1_minres_signed.patch"
fails = "bench"

[[fault]]
name = "eco1_decode_alias_024"
build = "patch -s -p1 -d build/hds_top_eco1/src < tests/faults/eco1_decode_alias_024.patch"
fails = "bench"

[[fault]]
name = "eco1_minres_apb_no_reset"
build = "patch -s -p1 -d build/hds_top_eco1/src < tests/faults/eco1_minres_apb_no_reset.patch"
fails = "bench"
