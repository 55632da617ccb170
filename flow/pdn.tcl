# power grid
# M1 and M2 followpins, sparse M5 and M6 straps that also cross the SRAMs and
# take their M4 pins, M7 straps that join M6 to M8, main straps on M8 and M9,
# supply pins on M9. Each pair of adjacent layers is joined on its own: a
# stack from M5 straight to M8 lands on M6 and M7 pads as wide as the M8
# strap, which breaks the deck's maximum M6 width (640 nm across the wire)
# and its V7 enclosure by M7 (run second-route).
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
# M7 straps 0.544 um wide (17 times the minimum width: the deck forbids even
# multiples) under every third M5 strap pair
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 -offset 2.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break cut spacing on V6, V7 and V8, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins are M4 bars across the macro, taken by the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_supplies grid
