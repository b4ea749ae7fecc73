# ====================================================================
# scan_hold.tcl
# Scan hops under the functional clocks, for hold repair
# ====================================================================

# The functional constraints hold scan_en at 0, which leaves every
# SI pin untimed. Here the case analysis is lifted so that hold is
# checked and repaired on the hops at both corners, with the tree and
# uncertainty of the functional mode, which the shift mode shares.
unset_case_analysis [get_ports scan_en]

# The enable itself is repaired for hold into both domains, with the
# shift mode's minimum arrival of 0 against each clock. Its setup
# belongs to the 5 ns shift period, which the sign-off times, so it is
# not held to the functional period here.
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 -add_delay [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
