# ====================================================================
# scan_hold.tcl
# Scan hops under the functional clocks, for hold repair
# ====================================================================

# The functional constraints hold scan_en at 0, which leaves every
# SI pin untimed. Here the case analysis is lifted so that hold is
# checked and repaired on the hops at both corners, with the tree and
# uncertainty of the functional mode, which the shift mode shares.
# Paths that start at the enable itself are left to the shift mode,
# whose 5 ns period they are built for.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
