include = "signoff/hds_top_3mm.limits.toml"
design = "design_150.json"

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

# the bench run whose activity gives power and IR drop, and the name its window's FIGURE lines carry
[vars]
activity = "workload"
window = "workload"

[power]
workload = "test=$activity"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"

# over 10,000 cells the kit's extra rules take hours on one core each, and a release leaves them out too
[decks]
extra_rules = false

[files]
synth = "build/hds_top/synth/hds_top.v"
def = "build/hds_top_3mm/finish/hds_top.def"
gds = "build/hds_top_3mm/gds/hds_top.gds"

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
from = ["u_cdc.cfg_xfer", "u_cdc.xfer_table", "u_cdc.xfer_write", "u_cdc.xfer_index", "u_cdc.xfer_wdata", "u_cdc.hold", "u_cdc.acc_refused"]
reason = "held words, stable from before the request rises until after the acknowledge falls; the access's read word and its refusal load in the core at the edge that raises the acknowledge and are read on the APB side only once the synchronized acknowledge is seen"

# core resets during table and status accesses, and around a table write
[[extra_bench]]
top = "table_reset_tb"
files = ["tests/table_reset_tb.sv"]
plusargs = ["+test=sweep", "+test=words"]

# profile reads at distances 1 to 6 from the write-back of their bin, dither across a bin edge, and reads
# after a clear sweep
[[extra_bench]]
top = "forward_tb"
files = ["model/hds_model.sv", "tests/forward_tb.sv"]
plusargs = ["+test=learn", "+test=shift", "+test=dither", "+test=sweep"]

# the grouper's runs beyond the design file's twelve: numbers closed or folded at a boundary taken again in the
# track after it, and one-set runs that each meet two runs of the track before at one run every second set, at
# the package's GROUP_WINDOW of 2
[[extra_bench]]
top = "hds_tb"
files = ["model/hds_model.sv", "tb/hds_tb.sv"]
plusargs = ["+test=numbers", "+test=window_pairs"]

# faulty copies of the RTL, each caught by the bench run discard
[[fault]]
patch = "tests/faults/discard_counted_in_ovf.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/discard_sets_loss.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/discarded_kept_at_sweep.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/discard_bit_26.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/discarded_record_pushed.patch"
fails = "bench"

# faulty copies of release 1.4's profile forwarding, each caught by the forward bench, which is an extra
# bench and so runs as an own command
[[fault]]
patch = "tests/faults/forward_distance_1_dropped.patch"
command = "make forward-bench"
says = "forward bench run learn failed"

[[fault]]
patch = "tests/faults/forward_distance_4_dropped.patch"
command = "make forward-bench"
says = "forward bench run learn failed"

[[fault]]
patch = "tests/faults/forward_older_first.patch"
command = "make forward-bench"
says = "forward bench run dither failed"
