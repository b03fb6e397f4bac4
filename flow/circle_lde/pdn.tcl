# Power grid: M1 and M2 rails, M5 straps over the cells and macros, an M8 and M9 mesh with the M9 straps as pins

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0

# Via arrays
# The default cut pitch breaks the deck's via spacing from V6 upwards (V6 and V7 want 0.078 um, V8 0.114 um).
# A stack from M5 to M8 as tall as the M8 strap leaves M6 pads 1.5 um tall, over M6's greatest width of 0.64 um,
# and V7 cuts at the strap's edge without M7 enclosure (R05: M6.W.2 and V7.M7.EN.1). Six rows of cuts keep each
# pad under 0.5 um, with the V6 and V7 arrays on the same rows, so that the M7 pad of the V6 array encloses V7.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros
# The core's M5 straps cross the macros and drop onto their M4 supply stripes.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram7_256x256 -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
