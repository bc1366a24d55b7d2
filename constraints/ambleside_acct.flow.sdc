# ambleside_acct, functional timing with the scan controls free

# core clock
create_clock -name clk -period 833 [get_ports clk]

# control clock
# The chip's clock controller drives ctl_clk from the source of clk, rising on
# every other rising edge of clk, and balances the two at our pins. It is
# declared on its own port as clk divided by 2, and every path between the two
# is timed as a synchronous 2:1 pair.
create_generated_clock -name ctl_clk -source [get_ports clk] -divide_by 2 [get_ports ctl_clk]

# uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The two clocks enter on separate ports with no synchronizer between them, so
# paths between them also carry the 20 ps of pin-to-pin skew that chip
# integration must meet.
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

# port loads and drivers
set_load 5 [all_outputs]
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_ctl [at_mean_arrival ctl_clk]

# descriptor link
set_input_delay {*}$outside -max 360 [get_ports {desc_valid desc_bitstring* desc_si* desc_len*}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_bitstring* desc_si* desc_len*}]
set_output_delay {*}$outside -max 410 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# control port and interrupt
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" {s_axi_* irq}]
set_input_delay {*}$outside_ctl -max 900 $axi_inputs
set_input_delay {*}$outside_ctl -min 0 $axi_inputs
set_output_delay {*}$outside_ctl -max 900 $axi_outputs
set_output_delay {*}$outside_ctl -min 0 $axi_outputs

# test ports
# scan_en and scan_mode are static within a mode. They get 100 ps so that
# their trees have the period, and scan_mode is timed on ctl_clk because the
# reset bypass takes it to outputs of both domains, where a clk launch would
# leave too little before the control port's 900 ps.
set_input_delay {*}$outside -max 100 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside_ctl -max 100 [get_ports scan_mode]
set_input_delay {*}$outside_ctl -min 0 [get_ports scan_mode]
# The chain ends carry no traffic in functional mode, and the tester drives
# and samples them only at the 10 ns shift clock. They take 100 ps each way, so
# that the chains of the far partition can cross the block to the south pins.
set_input_delay {*}$outside -max 100 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# resets
# rst_n and ctl_rst_n are asynchronous and go only into two-stage synchronizers
# in their own domains. The zero input delay gives each a start, the maximum
# delay bounds the wire to the first stage by a period of that domain, and hold
# is left out because the synchronizer takes the reset at any phase.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ctl_clk 0 [get_ports ctl_rst_n]
set_max_delay -ignore_clock_latency 833 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 1666 -from [get_ports ctl_rst_n]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
