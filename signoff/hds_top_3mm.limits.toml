kind = "block"
kit = "ihp-sg13g2"
cells = 62000                    # ceiling: twice the planned 31,000 placed cells

# clocks by mode; the first entry that matches binds
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.667                # 150 MHz sample clock, the faster speed grade
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 25.0                 # 40 MHz host interface, asynchronous to clk_core
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["scan_clk_core", "scan_clk_apb"]
modes = ["shift"]
period_ns = 40.0                 # 25 MHz scan shift on both clock ports, asynchronous to each other
uncertainty_ns = [0.05, 0.25]

# port environment, every port and mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# south edge: samples, angle, track strobe
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.7]

# north edge: defect and haze record streams
[[timing.port]]
name = ["dfct_*", "haze_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# west edge: APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[limits]
ir_drop_pct = 3                  # static drop per rail

[routing]
top_layer = "Metal5"             # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"   # TopMetal2 belongs to the chip

# sustained rate: one sample set per clk_core cycle in the workload run, 150 MS/s
[[goal]]
figure = "bench_sets_per_cycle"
min = 1.0

# outline for the 3 mm slot: core at most 3,050 um wide, area from 52% starting utilization of the release 1.5
# netlist (die about 4.03 mm2); the ceiling covers only the rounding to rows and sites, and the outline never grows
[[goal]]
figure = "die_area_um2"
max = 4045000
