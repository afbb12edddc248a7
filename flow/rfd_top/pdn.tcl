# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps in the strips, M7 over everything, M8 and M9 mesh
# The bumps stand 50 um apart for each rail, VDD and VSS 25 um apart. M9 has
# 0.4 ohm a square and straps at most 2 um wide, so the drop is mostly
# lateral: straps 1.6 um wide at a 50 um pitch dropped 14% over the lanes.
# M9 therefore carries a 2 um strap of each rail every 6.25 um, so that three
# straps lie under each 16 um pad, M8 one every 12.5 um, and M7 one every
# 5.4 um over the lanes' M6 pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 5.25
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 11.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join each lane's M6 straps from the M7 straps above it
# pdngen's M6 to M7 vias stand 34 nm apart, under the 45 nm that the rules ask.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells rfd_lane -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
