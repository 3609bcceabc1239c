# Power grid: M1 and M2 rails, M5 to M7 straps, M8 and M9 for power alone
source [file join [file dirname [info script]] common.tcl]
load_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Each strap layer carries VDD and VSS evenly spaced, half a pitch apart. M8 and M9 carry power
# alone, so their straps take the widest metal that the rules allow (2 um, 1 um apart): four
# bumps a rail feed the whole block, and the current spreads over these two layers.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps for the worst bump alignment
# Where the array puts a rail's bumps on the south half only, the register file row on the north
# edge draws its current 80 um up from them, and M9 is already as wide as the rules allow. M7 (at
# its widest, 0.544 um) doubles to a 5.4 um pitch to carry part of that current north, since M7
# has routing to spare. M5 doubles to 2.7 um, because the top rows between the macros were fed
# along the M2 rails from a strap up to 5 um away. M6 and M8 start with VDD, which puts VDD's
# last strap, not VSS's, nearest the north edge: with VSS there, VDD's last M8 and M6 straps stood
# 3 um farther from the macro row and VDD dropped 30% more than VSS under the same bumps.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 1.35 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35 -snap_to_grid -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -snap_to_grid -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -snap_to_grid

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts of the default array stand 34 nm apart, under the 45 nm that the DRC deck asks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 array breaks the deck's wide-metal rule on M8 and M9.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Register file macros
# Their supply pins are M4 rails across the macro; M5 straps every 1.2 um join them to M6.
# A macro draws several times the current of the logic around it, and with the core's M6 and
# M7 straps alone it dropped 4 to 6 mV more than its neighbours in the grid estimate, so the
# macro grid has its own denser M6 and M7 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.48 -pitch 1.2 -offset 0.3 -snap_to_grid
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 0.4 -snap_to_grid
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.4 -snap_to_grid
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

save_stage 3_pdn
