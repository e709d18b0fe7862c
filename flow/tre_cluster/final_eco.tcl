# setup at the ingress's clock-gate enables
# Sign-off read cluster run 9 at -0.1 ps of setup at SS, from instr_valid into
# u_ingress.u_head_gate.icg_sector1/ENA, where the flow's extracted read had been a few ps
# better. Every path within 10 ps of its setup requirement on the ECO's extracted wires takes
# LVT twins of its RVT cells, where hold at the cell keeps 10 ps; a swap needs no new wires.
# The swaps come before the scan-output gates, since the timer crashed on a swap made after
# them in the same session.
set final_eco_swapped [swap_vt_for_setup 10.0 10.0 3]

# scan outputs of the clk chains held low in functional mode
# Each scan_out pin repeats the last flop of its chain, and a chain of clk ends on a data
# register that no reset sets, so in functional mode the pin is unknown after reset, which
# the four-state reset check fails. An AND2 of the chain's end and scan_en now drives the
# port buffer of each clk chain: the pin is low while scan_en is low, as the RTL ties it,
# and shifts unchanged while scan_en is high. The gate takes scan_en from the scan-enable
# tree net at the last flop's SE pin, and stands beside the port buffer.
# Chain 8 shifts on hclk and ends on a register that hresetn sets (TILE_ENABLE bit 0), so
# its pin is known after reset without a gate. Gated too, every scan_out pin would be
# constant in functional mode, and the functional constraints' false path to scan_out,
# which the registers ahead of the gates need in every earlier stage, would match no path.
set clk_registers [dict create]
foreach cell [all_registers -clock clk] {
  dict set clk_registers [[sta::sta_to_db_inst $cell] getName] 1
}
set scan_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set gated 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
  # from the pin back through buffers to the chain's last flop
  set load $bterm
  set load_inst {}
  set net [$bterm getNet]
  set driver {}
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} break
    set load [$driver findITerm A]
    set load_inst $driver
    set net [$load getNet]
  }
  if {$driver eq {}} {
    utl::error FLW 140 "[$bterm getName]: no cell drives it"
  }
  set master [[$driver getMaster] getName]
  if {[string match AND2* $master]} {
    utl::info FLW 141 "[$bterm getName] is already gated by [$driver getName]"
    continue
  }
  if {![string match SDFH* $master]} {
    utl::error FLW 142 "[$bterm getName] is driven by [$driver getName] ($master), not by a chain's last flop"
  }
  if {![dict exists $clk_registers [$driver getName]]} {
    utl::info FLW 150 "[$bterm getName]: its chain ends on [$driver getName], which clk does not clock; left ungated"
    continue
  }
  set enable_net [[$driver findITerm SE] getNet]
  if {$enable_net eq "NULL"} {
    utl::error FLW 143 "[$driver getName], the last flop of chain $chain, has no scan enable"
  }
  # beside the port buffer, or beside the flop where the flop drives the pin
  if {$load_inst ne {}} {
    lassign [$load_inst getLocation] x y
  } else {
    lassign [$driver getLocation] x y
  }
  set gate [odb::dbInst_create $block $scan_gate_master scan_out_gate_$chain]
  set gated_net [odb::dbNet_create $block scan_out_gated_$chain]
  $load disconnect
  $load connect $gated_net
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect $gated_net
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend final_eco_cells $gate
  lappend final_eco_nets $net $gated_net $enable_net
  utl::info FLW 144 "[$bterm getName]: [$driver getName] gated with scan_en by [$gate getName]"
  incr gated
}
utl::info FLW 145 "$gated scan outputs gated with scan_en"
