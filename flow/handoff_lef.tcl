source flow/lib/kit.tcl

proc problem {text} {
  global problems
  lappend problems $text
  puts "handoff: FAIL, $text"
}

proc finish {} {
  global problems
  if {[llength $problems]} {
    exit 1
  }
  exit 0
}

set problems {}
foreach name {HANDOFF_DESIGN HANDOFF_LEF} {
  if {![info exists ::env($name)]} {
    problem "$name is not set"
    finish
  }
}
set design $::env(HANDOFF_DESIGN)
set lef $::env(HANDOFF_LEF)
foreach path [list $design $lef] {
  if {![file readable $path] || [file size $path] == 0} {
    problem "$path is missing or empty"
    finish
  }
}

# layout
if {[file extension $design] eq ".def"} {
  read_lef $kit_tech_lef
  set status [catch {read_def $design} message]
} else {
  set status [catch {read_db $design} message]
}
if {$status} {
  problem "$design not read: $message"
  finish
}
set block [ord::get_db_block]
set name [$block getName]
set tech [ord::get_db_tech]

# highest routing layer of the layout: its routing setting, supply wires and pins
set top_level [expr {max([$block getMaxRoutingLayer], 0)}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}

# abstract, as a library of its own beside the layout
set status [catch {read_lef $lef} message]
if {$status} {
  problem "$lef not read: $message"
  finish
}
set master NULL
foreach library [[ord::get_db] getLibs] {
  if {[$library getName] eq [file rootname [file tail $lef]]} {
    set master [$library findMaster $name]
  }
}
if {$master eq "NULL"} {
  problem "$lef holds no macro $name"
  finish
}

# supply pins
set uses {}
set supplies {}
foreach bterm [$block getBTerms] {
  set use [$bterm getSigType]
  if {$use ni {POWER GROUND}} continue
  dict set uses $use 1
  set mterm [$master findMTerm [$bterm getName]]
  if {$mterm eq "NULL"} {
    problem "$lef: no supply pin [$bterm getName]"
    continue
  }
  if {[$mterm getSigType] ne $use} {
    problem "$lef: pin [$bterm getName] has use [$mterm getSigType], not $use"
    continue
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  if {!$shapes} {
    problem "$lef: supply pin [$bterm getName] has no shapes"
    continue
  }
  lappend supplies [$bterm getName]
}
foreach use {POWER GROUND} {
  if {![dict exists $uses $use]} {
    problem "$design: no supply pin of use $use"
  }
}

# obstructions on every routing layer up to the highest one used
set obstructed {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    dict set obstructed [$layer getRoutingLevel] 1
  }
}
set covered {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set level [$layer getRoutingLevel]
  if {$level < 1 || $level > $top_level} continue
  if {![dict exists $obstructed $level]} {
    problem "$lef: no obstruction on [$layer getName], which the layout uses"
  }
  lappend covered [$layer getName]
}
if {$top_level < 1} {
  problem "$design: no routing layer found"
}

if {![llength $problems]} {
  puts "handoff: PASS, $lef: supply pins [lsort $supplies], obstructions on [lindex $covered 0] to [lindex $covered end]"
}
finish
