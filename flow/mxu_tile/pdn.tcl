# Tile power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The tile's share of the static drop is 0.4%. The worst cells are the SRAM drivers at the top of the
# channels, fed along the rails, so the M5 straps run at a quarter of the kit's 5.4 um pitch and M6 at half.
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

# SRAMs
# Their supply pins are M4 bars across the whole macro, so the tile's M5 straps land on them directly.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeregfile_64x64} \
    -halo {1.0 1.0 1.0 1.0}
# The first static drop runs showed the worst point at an accumulator bank, in the few M4 to M5 cuts on
# its pin bars, so the SRAM grid doubles the M5 straps over the macros.
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 0.675 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
