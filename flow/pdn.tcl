add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

# Rails on M1 and M2, straps on M5 and M6, M7 straps to join M6 to the M8 and M9 mesh that carries the
# block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.384 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Wider cut pitches than pdngen's own keep the V6 and V8 arrays within the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRIDS

# The SRAMs bring horizontal M4 supply pins. Each queue SRAM (8.36 um wide) gets M5 straps at a 4 um
# pitch, so at least two VDD and two VSS straps cross it. The staging SRAMs keep the core pitch, offset
# so that no strap ends over the last micron of their supply pins, where no via fits.
define_pdn_grid -name queue_sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo 0.5
add_pdn_stripe -grid queue_sram -layer M5 -width 0.12 -spacing 1.88 -pitch 4.0 -offset 0.5
add_pdn_connect -grid queue_sram -layers {M4 M5}
add_pdn_connect -grid queue_sram -layers {M5 M6}

define_pdn_grid -name staging_sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo 0.5
add_pdn_stripe -grid staging_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid staging_sram -layers {M4 M5}
add_pdn_connect -grid staging_sram -layers {M5 M6}

pdngen
