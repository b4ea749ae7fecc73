# ====================================================================
# func.sdc
# Functional mode constraints
# ====================================================================

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

set core_period 710
set ring_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# --------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------

# Scan shift is off in functional mode, so every scan flop captures D
# and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

set core_scan_in  {scan_en}
set core_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_delay [expr {0.4 * $core_period}]

set_input_delay  {*}$core_outside -max 320 [get_ports afe_*]
set_input_delay  {*}$core_outside -min 0   [get_ports afe_*]
set_output_delay {*}$core_outside -max 285 [get_ports dm_*]
set_output_delay {*}$core_outside -min 0   [get_ports dm_*]

set_input_delay  {*}$core_outside -max $core_scan_delay [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0                [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_scan_delay [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0                [get_ports $core_scan_out]

# --------------------------------------------------------------------
# Ring clock interface
# --------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]
set ring_scan_delay [expr {0.4 * $ring_period}]

set_input_delay  {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0    [get_ports ring_out_*]

set_input_delay  {*}$ring_outside -max $ring_scan_delay [get_ports {scan_in[32]}]
set_input_delay  {*}$ring_outside -min 0                [get_ports {scan_in[32]}]
set_output_delay {*}$ring_outside -max $ring_scan_delay [get_ports {scan_out[32]}]
set_output_delay {*}$ring_outside -min 0                [get_ports {scan_out[32]}]

# --------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------

# Both resets are asynchronous and enter through their own two-stage
# synchronizer, so no arrival time is wrong and hold has no meaning.
# The bound of one core period keeps each raw reset wire short.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# --------------------------------------------------------------------
# Clock domain crossings
# --------------------------------------------------------------------

# Configuration and status cross between the two clocks through
# synchronized requests with their data held stable by a four-phase
# handshake. The bound of one core period keeps every bit of a word
# within one cycle of its request, and hold has no meaning there.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The acknowledge, the status word and the core-ready flag go back the
# same way, under the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
