# acct_partition, functional timing with the scan controls free

# core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The counter SRAM has a typical view only, so it gets 10% on its own delays.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# port loads and drivers
set_load 5 [all_outputs]
# The step that writes the partition's timing views sets port_drivers to 0,
# because a driver on clk would be counted into every arc of the views.
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# port budgets
# Every port is a register on both sides. The top's wiring and relay stage
# get 500 ps (60% of the period) each way. The inside keeps 306 ps, against
# the 284 ps that its worst input path (a lane valid into a queue entry's
# clock-gate enable) took in release 1.2.
# rst_n is the relay's registered copy of the core reset, so it is timed as data.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports -filter "direction == input" {rst_n lane_* cmd_* inj_* scan_in*}]
set_input_delay {*}$outside -max 500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan enable
# scan_en reaches every scan flop and clock gate of the partition through one
# buffer tree. The top brings it from its own port, 100 ps after the clock,
# in about 200 ps, so the partition keeps the rest of the period for its tree.
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
