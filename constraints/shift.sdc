# ====================================================================
# shift.sdc
# Scan shift mode constraints
# ====================================================================

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

set core_period 5000
set ring_period 5000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# --------------------------------------------------------------------
# Drivers, loads and derates
# --------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The lag memory macro has a typical view only, so it takes twice the
# derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# --------------------------------------------------------------------
# Core clock interface
# --------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set core_delay   [expr {0.4 * $core_period}]

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core_outside -max $core_delay [get_ports afe_*]
set_input_delay  {*}$core_outside -min 0           [get_ports afe_*]
set_output_delay {*}$core_outside -max $core_delay [get_ports dm_*]
set_output_delay {*}$core_outside -min 0           [get_ports dm_*]

set_input_delay  {*}$core_outside -max $core_delay [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0           [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_delay [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0           [get_ports $core_scan_out]

# --------------------------------------------------------------------
# Ring clock interface
# --------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]
set ring_delay   [expr {0.4 * $ring_period}]

set_input_delay  {*}$ring_outside -max $ring_delay [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min 0           [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max $ring_delay [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0           [get_ports ring_out_*]

set_input_delay  {*}$ring_outside -max $ring_delay [get_ports {scan_in[32]}]
set_input_delay  {*}$ring_outside -min 0           [get_ports {scan_in[32]}]
set_output_delay {*}$ring_outside -max $ring_delay [get_ports {scan_out[32]}]
set_output_delay {*}$ring_outside -min 0           [get_ports {scan_out[32]}]

# --------------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------------

# scan_en reaches the scan flops and clock gates of both domains, so it
# has the shift budget against each clock, and the loads of each domain
# are timed against their own clock. An arrival given against the other,
# asynchronous clock bears no relation to their edges, so those pairs
# are bounded like the crossings, by one shift period, with no hold
# check.
set_input_delay  {*}$core_outside -max $core_delay [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0           [get_ports scan_en]
set_input_delay  {*}$ring_outside -max $ring_delay -add_delay [get_ports scan_en]
set_input_delay  {*}$ring_outside -min 0           -add_delay [get_ports scan_en]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# --------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------

# Both resets are asynchronous and enter through their own two-stage
# synchronizer, so no arrival time is wrong and hold has no meaning.
# They carry the functional bound of one core period in this mode too.
set_max_delay 710 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# --------------------------------------------------------------------
# Clock domain crossings
# --------------------------------------------------------------------

# The two clocks stay asynchronous in shift mode. No chain crosses
# between them, and the functional crossings keep their bound of one
# functional core period with no hold check.
set_max_delay 710 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The same holds for the crossings from the core to the ring.
set_max_delay 710 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
