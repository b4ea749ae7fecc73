# ====================================================================
# power.tcl
# Power grid from the rails to the M9 supply pins
# ====================================================================

set previous_stage 4_pins
source flow/setup.tcl

# --------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps. The M5 straps are at half the platform's pitch, because the
# stretches of rail between them carry most of the static drop at this
# power density.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

# Mesh and supply pins
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default cut arrays break the via spacing rules above M6, so
# the cut pitch is given on the two upper joins that need it.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------
# Macro grid
# --------------------------------------------------------------------

# The lag memories have their supply on M4 stripes across the macro,
# which the core's M5 straps cross.
define_pdn_grid -name lag_memory -voltage_domains CORE -macro \
    -cells fakeregfile_128x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid lag_memory -layers {M4 M5}

pdngen

write_db  $results/5_power.odb
write_def $results/5_power.def
