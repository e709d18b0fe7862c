source flow/lib/openroad.tcl

set package $::env(HANDOFF_PACKAGE)
set notes $::env(HANDOFF_NOTES)

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne $top} {
  utl::error FLW 110 "$::env(HANDOFF_DB) holds [$block getName], not $top"
}

# cells without signal pins: fill, tap and decap
set used [dict create]
foreach inst [$block getInsts] {
  dict incr used [$inst getMaster]
}
set physical {}
set channel [open $notes/physical_cells w]
dict for {master count} $used {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
    puts $channel "[$master getName] $count"
  }
}
close $channel

# netlists
# The plain netlist leaves the cells without signal pins out, as the flow's 6_final.v
# and sign-off's netlist do; the one with supplies keeps every cell, for LVS.
write_verilog -remove_cells $physical $package/$top.v
write_verilog -include_pwr_gnd $package/$top.pg.v

# hardened blocks
set channel [open $notes/blocks w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $channel "[[$inst getMaster] getName] [$inst getName]"
  }
}
close $channel

# abstract from the final database, in case the flow's one falls short
write_abstract_lef -bloat_occupied_layers $notes/$top.lef
