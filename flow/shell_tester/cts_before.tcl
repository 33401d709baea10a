# Shell tester clock tree, before the build

# Price power as the earlier stages do, where the variant asks for it
if {[info exists ::env(POWER_SETTINGS_TCL)]} {
    set ::power_stage tree
    source $::env(POWER_SETTINGS_TCL)
}

source $::env(COMMON_DIR)/cts_wires.tcl

# Build the tree of the variant's buffer list, where it frees cells that must not clock registers (delay cells)
if {[info exists ::env(CTS_BUFFERS)]} {
    set_cts_config -buf_list $::env(CTS_BUFFERS)
}

# Take the SRAMs' clock pins off their nets for the build. The tree builder would give them a macro tree of their
# own, which clocks them well before the registers around them and costs hold buffers. Note the registers that
# share each pin's net, so that the pin can join the tree beside the nearest of them afterwards.
set block [ord::get_db_block]
set ::sram_clock_peers {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set peers {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [$master getName]]} {
      lappend peers [[$iterm getInst] getName]
    }
  }
  lappend ::sram_clock_peers [list [$inst getName] [$net getName] $peers]
  $pin disconnect
}
puts "Took [llength $::sram_clock_peers] SRAM clock pins off their nets"
