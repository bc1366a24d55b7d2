# ambleside_acct, scan shift at the tester clock

# tester clock
# The tester drives the same 10 ns clock into both clock ports.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]

# uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The two clock ports still see the 20 ps of pin-to-pin skew between them.
set_clock_uncertainty -setup 47 -from [get_clocks clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -setup 47 -from [get_clocks ctl_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -hold 28 -from [get_clocks ctl_clk] -to [get_clocks clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The FIFO register files have a typical view only, so they get 10% on their own delays.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# test controls
# The chains shift in this mode.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the tester drives both resets
# as plain inputs.
set_case_analysis 1 [get_ports scan_mode]

# port loads and drivers
set_load 5 [all_outputs]
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# port budgets, 40% of the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_ctl [at_mean_arrival ctl_clk]
set ctl_inputs [get_ports -filter "direction == input" {s_axi_* ctl_rst_n}]
set ctl_outputs [get_ports -filter "direction == output" {s_axi_* irq}]
set core_inputs [get_ports -filter "direction == input" {desc_* rst_n scan_*}]
set core_outputs [get_ports -filter "direction == output" {desc_* scan_*}]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set_input_delay {*}$outside_ctl -max 4000 $ctl_inputs
set_input_delay {*}$outside_ctl -min 0 $ctl_inputs
set_output_delay {*}$outside_ctl -max 4000 $ctl_outputs
set_output_delay {*}$outside_ctl -min 0 $ctl_outputs

# resets
# In test mode scan_mode takes the raw reset pins past the synchronizers, so
# what the synchronizers' first stages take from the pins is never used, and
# they take it at any phase in functional mode too. Their hold from the pins is
# left out. Every other path from the reset pins keeps its checks.
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}] -to [get_pins u_rst_sync_*/sync_stage1*/D]
