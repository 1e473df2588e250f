create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# once the tree is built its latencies are timed as laid out
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode holds the test pins low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] eqm_interfaces.sdc]
