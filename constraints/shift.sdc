source /opt/signoff/sdc.tcl

# scan_clk_core
set scan_period 40.0
create_clock -name scan_clk_core -period $scan_period [get_ports clk_core]

# scan_clk_apb
create_clock -name scan_clk_apb -period $scan_period [get_ports clk_apb]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift holds scan_en high
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc

# every port gets a quarter of the scan period, which leaves the tester three quarters for its strobe and skew
set core_edge [at_mean_arrival scan_clk_core]
set apb_edge [at_mean_arrival scan_clk_apb]

# chains 0 to 6, with the south and north edges
set core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] smp_* dfct_ready haze_ready}]
set_input_delay {*}$core_edge -max [expr {$scan_period / 4}] $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] dfct_valid dfct_data* haze_valid haze_data*}]
set_output_delay {*}$core_edge -max [expr {$scan_period / 4}] $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# chain 7, with APB
set apb_inputs [get_ports {scan_in[7] apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_edge -max [expr {$scan_period / 4}] $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set apb_outputs [get_ports {scan_out[7] apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -max [expr {$scan_period / 4}] $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# macro self-test enables
# In shift the BIST_EN register and the access enables move with their chains, so the quiet cycles of func do not
# hold, and a macro may read or write at any edge. Nothing depends on its words or its read data there, because
# the capture registers take the chain. What holds is this check: BIST_EN still changes outside the setup and hold
# window of the port's clock pins, so no edge sees the macro handed between its two input sets. The margins are
# those of func, each set one scan period further, as there.
set bist_enable_setup [expr {1.0 - $scan_period}]
set bist_enable_hold [expr {0.4 + $scan_period}]
foreach enable [get_pins {*/A_BIST_EN */B_BIST_EN}] {
  regexp {^(.*)/([AB])_BIST_EN$} [get_full_name $enable] -> macro port
  foreach clock_pin [get_pins [list $macro/${port}_CLK $macro/${port}_BIST_CLK]] {
    # setup of BIST_EN before the port's next clock edge, as above
    set_data_check -rise_from $clock_pin -to $enable -setup $bist_enable_setup
    # hold of BIST_EN after the port's clock edge that launched it, as above
    set_data_check -rise_from $clock_pin -to $enable -hold $bist_enable_hold
  }
}

# crossings, scan_clk_apb to scan_clk_core: the scan clocks are asynchronous, and the functional crossings keep their functional bound of one clk_core period, as they are the same wires
set core_period 6.667
set_max_delay $core_period -ignore_clock_latency -from [get_clocks scan_clk_apb] -to [get_clocks scan_clk_core]
# crossings, scan_clk_core to scan_clk_apb, bounded alike
set_max_delay $core_period -ignore_clock_latency -from [get_clocks scan_clk_core] -to [get_clocks scan_clk_apb]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks scan_clk_apb] -to [get_clocks scan_clk_core]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks scan_clk_core] -to [get_clocks scan_clk_apb]

# resets, which reach the registers straight from the pins in shift; each pin starts at its own clock
set_input_delay {*}$core_edge 0.0 [get_ports rst_core_n]
set_input_delay {*}$apb_edge 0.0 [get_ports apb_presetn]
# reset pins, asynchronous to both scan clocks. In shift they reach about 2,000 reset pins past the synchronizers,
# and the tester holds them high through the shift, so they take the scan ports' budget, a quarter of the scan period,
# not the functional bound: in func the same pins reach only the synchronizers.
set_max_delay [expr {$scan_period / 4}] -ignore_clock_latency -from [get_ports {rst_core_n apb_presetn}]
# reset pins have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_core_n apb_presetn}]
