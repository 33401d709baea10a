# Shell tester hook after global placement

source $::env(COMMON_DIR)/scan_stitch.tcl

# Keep the buffer between each port and its logic. Setup repair after detailed placement took out the buffers of
# pair_valid and ray_valid to gain time on their input budget, and sign-off wants a buffer at every port that
# switches.
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend port_buffers [$inst getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "Kept [llength $port_buffers] port buffers"
