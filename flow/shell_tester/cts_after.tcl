# Shell tester clock tree, after the build

# Hang each SRAM's clock pin on the leaf net of the nearest register that shared its net before the build
set block [ord::get_db_block]
foreach entry $::sram_clock_peers {
  lassign $entry sram_name net_name peers
  set pin [[$block findInst $sram_name] findITerm clk]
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
  } else {
    set leaf [[[$block findInst $nearest] findITerm CLK] getNet]
    $pin connect $leaf
    puts "$sram_name: clock on [$leaf getName] beside $nearest"
  }
}

source $::env(COMMON_DIR)/cts_repair.tcl
