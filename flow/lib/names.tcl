# Verilog keeps instances and nets in one name space, and the cluster's clock buffers
# carry the names of the nets that they drive. Each such instance takes the suffix _cell.
# The route ECO's extraction and the ECO itself rename alike before they meet, since
# parasitics written with the old names name pins that the database then lacks
# (STA-1652), and the finish stage renames what is left before the netlist is written.
proc rename_apart_from_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
      $inst rename ${name}_cell
      incr renamed
    }
  }
  utl::info FLW 80 "$renamed instances renamed apart from nets of the same name"
}
