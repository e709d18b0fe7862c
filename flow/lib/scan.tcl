# every plain flop becomes its scan twin, with SE on the scan enable port and SI open
# until the chains are stitched
proc swap_scan_flops {enable_port} {
  global kit_scan_twin
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> plain vt]} continue
    set twin [$db findMaster [dict get $kit_scan_twin $plain]_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $term] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  utl::info FLW 2 "$swapped flops swapped for their scan twins"

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern {DFF* SDFL* DHL* DLL*} {
      if {[string match $pattern $master]} {
        utl::error FLW 3 "[$inst getName] ($master) is a flop or latch with no scan twin"
      }
    }
  }
}

# The flops are ordered in a serpentine over bands of rows, starting at the south-east
# corner where the scan ports sit, and cut into chains of equal length. SDFH has only QN,
# so every stage inverts the shifted data.
proc stitch_scan_chains {count in_port out_port band_rows} {
  set block [ord::get_db_block]
  set band [expr {$band_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row_band [expr {$y / $band}]
    set key [expr {$row_band % 2 ? $x : -$x}]
    lappend flops [list $row_band $key [$inst getName] $inst]
  }
  set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
  set length [expr {int(ceil([llength $flops] / double($count)))}]

  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lmap flop [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
      lindex $flop 3
    }]
    set net [[$block findBTerm "$in_port\[$chain\]"] getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName].scan_out"]
        [$inst findITerm QN] connect $net
      }
    }
    set out [$block findBTerm "$out_port\[$chain\]"]
    set tied [$out getNet]
    $out disconnect
    $out connect $net
    if {![llength [$tied getBTerms]] && [llength [$tied getITerms]] <= 1} {
      remove_dangling_driver $tied
    }
    utl::info FLW 4 "scan chain $chain holds [llength $members] flops"
  }
}

# the tie cell, and any buffers after it, that drove a scan output in the RTL
proc remove_dangling_driver {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] <= 1} {
    set inst ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$inst eq ""} break
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
}
