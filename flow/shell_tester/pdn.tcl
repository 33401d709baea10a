# Shell tester power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, with the block's supply pins on M9
# The M5 straps stand at 5.4 um and are 0.216 um wide, so that a row stub between two SRAMs is fed from both ends and
# each stack holds two columns of cuts. The M8 straps are half as wide as the M9 straps at half their pitch, which keeps
# the mesh's sheet resistance and doubles the stacks down to M5.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M8 -width 0.8 -spacing 0.55 -pitch 2.7 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Space the cuts of the upper vias wider than the generator does, because its default arrays break the cut spacing
# rules of V6 to V8. Keep each stack from M5 to M8 among the cells two cuts tall. A stack as tall as the M8 strap
# closes several M6 tracks wherever it stands, and M6 carries the spine's east-west buses over the SRAMs and through
# the bands.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: the M8 straps meet the tile's own M5 supply pins
# The eight tiles draw more than half of the block's current through their 0.12 um M5 pins, so each stack into a tile
# is six cuts tall. Over the tiles M6 carries only the result buses, which leaves room for the taller stacks.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells shell_tile -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 6

# SRAMs: M5 straps across the M4 supply pins, joined to M8 above
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 2
