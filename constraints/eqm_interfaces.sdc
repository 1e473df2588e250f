# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 2 [get_ports {eg_valid eg_soc eg_data[*]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM timing views exist at the typical corner only, so their delays get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# crossbar streams
set crossbar_inputs [get_ports {xb_valid[*] xb_soc[*] xb_data[*]}]
set_input_delay {*}$core -min 0 $crossbar_inputs
set_input_delay {*}$core -max 550 $crossbar_inputs
set_output_delay {*}$core -min 0 [get_ports {xb_credit[*]}]
set_output_delay {*}$core -max 500 [get_ports {xb_credit[*]}]

# egress stream
set_input_delay {*}$core -min 0 [get_ports eg_ready]
set_input_delay {*}$core -max 350 [get_ports eg_ready]
set egress_outputs [get_ports {eg_valid eg_soc eg_data[*]}]
set_output_delay {*}$core -min 0 $egress_outputs
set_output_delay {*}$core -max 350 $egress_outputs

# apb
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -min 0 $apb_inputs
set_input_delay {*}$apb -max 4500 $apb_inputs
set_output_delay {*}$apb -min 0 $apb_outputs
set_output_delay {*}$apb -max 4500 $apb_outputs

# scan chains, 0 to 14 on clk and 15 on pclk
set core_scan_budget [expr {0.45 * [get_property [get_clocks clk] period]}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$core -max $core_scan_budget $core_scan_inputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$core -max $core_scan_budget $core_scan_outputs
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -max 4500 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -max 4500 [get_ports {scan_out[15]}]

# clock domain crossings
set crossing_bound [get_property [get_clocks clk] period]
# clk and pclk are asynchronous, so each crossing is bounded to one clk period and has no hold check
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# resets
# rst_n and presetn are asynchronous at the pins and enter through two-flop synchronizers, so they are bounded like a crossing
# the zero input delays only give the timer a launch clock, and the bound replaces their setup check
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
