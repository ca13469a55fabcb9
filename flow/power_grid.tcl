# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the block's supply pins on the M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps on M5 and M6
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Straps on M7, and the mesh on M8 and M9. A via stack from the M5 straps
# straight to M8 would leave M6 and M7 landing pads as tall as an M8 strap,
# and the deck allows M6 at most 0.64 um across (M6.W.2), so each layer
# joins only the next one up. The M7 straps take about a tenth of M7's
# tracks, which the signals barely use.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.105
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0

# Join the layers. V6 and V7 cuts need 45 nm between them and V8 cuts 57 nm,
# which the generated arrays do not keep, so the cut pitch is given.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid over the banks and the header SRAM: their supply pins are M4
# bars across the macro, which M5 straps pick up
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_64x64 fakeram_256x64} \
  -halo [list $::env(FBC_HALO) $::env(FBC_HALO) $::env(FBC_HALO) $::env(FBC_HALO)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
