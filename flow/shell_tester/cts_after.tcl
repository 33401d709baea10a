# Shell tester clock tree, after the build

# Give each SRAM a clock buffer of its own, fed from the net that feeds the leaf buffer of the nearest register that
# shared its net before the build. The SRAM is then clocked one stage below that net, like the registers around it.
# Hung straight on the leaf, two SRAM clock pins slowed the leaf to 163 ps of slew and clocked its registers 76 ps
# late. The buffer stands beside the leaf buffer, so that the long wire to the SRAM loads only its own buffer.
set block [ord::get_db_block]
foreach entry $::sram_clock_peers {
  lassign $entry sram_name net_name peers
  set sram [$block findInst $sram_name]
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set nearest ""
  set best 0
  foreach peer $peers {
    lassign [[$block findInst $peer] getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $peer
      set best $distance
    }
  }
  if {$nearest eq ""} {
    $pin connect [$block findNet $net_name]
    puts "$sram_name: clock back on $net_name"
    continue
  }

  # Find the leaf buffer and the net that feeds it
  set leaf [[[$block findInst $nearest] findITerm CLK] getNet]
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set feed ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set feed [$iterm getNet]
    }
  }

  # Add the SRAM's buffer, of the leaf buffer's kind
  set name [string map {. _} [lindex [split $sram_name .] end-1]]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  puts "$sram_name: clock from [$buffer getName] on [$feed getName], beside $nearest"
}

source $::env(COMMON_DIR)/cts_repair.tcl
