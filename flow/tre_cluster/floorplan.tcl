# scan flops
swap_scan_flops scan_en

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_up {value step} {
  return [expr {(($value + $step - 1) / $step) * $step}]
}

# tiles, the block instances of the netlist, sized by their abstract
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 8} {
  utl::error FLW 60 "expected 8 tile instances, found [llength $tiles]"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

# placement grids
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite $kit_site] ne "NULL"} {
    set site [$library findSite $kit_site]
  }
}
set row_height [$site getHeight]
set site_width [$site getWidth]

# tile origins sit on the sites and on the M3 and M5 tracks, so that the tile pins
# stay on the top's tracks in both rows
set tile_grid [expr {$site_width * 8}]

# core inset by one row on every side, so that no rail or strap end leaves the die
set margin $row_height

# bump (i, j) sits at (25 + 50i, 25 + 50j) um from the die origin, under a 16 um pad
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad 16.0

# columns: west block, then four tiles with 8 um channels
set west_width [microns 12.0]
set channel [microns 8.0]
set column_pitch [snap_up [expr {$tile_width + $channel}] $tile_grid]
proc cluster_width {west_width} {
  global margin tile_grid column_pitch tile_width site_width first_column
  set first_column [snap_up [expr {$margin + $west_width}] $tile_grid]
  set core_width [snap_up [expr {$first_column - $margin + 3 * $column_pitch + $tile_width}] $site_width]
  return [expr {$core_width + 2 * $margin}]
}
set die_width [cluster_width $west_width]

# the east edge stays within 25 um of a bump column whose pad lands, as the west edge
# does; further east the early IR run put the east tiles' far corners over the cluster
# share. The west block takes the width that lands the next column.
proc landed_column {width} {
  global bump_offset bump_pitch bump_pad dbu
  return [expr {floor(($width / double($dbu) - $bump_offset - $bump_pad / 2) / $bump_pitch)}]
}
set overhang [expr {$die_width - [microns [expr {$bump_offset + [landed_column $die_width] * $bump_pitch}]]}]
if {$overhang > [microns $bump_offset]} {
  set pad_east [microns [expr {$bump_offset + ([landed_column $die_width] + 1) * $bump_pitch + $bump_pad / 2}]]
  while {$pad_east > $die_width} {
    set west_width [expr {$west_width + $pad_east - $die_width}]
    set die_width [cluster_width $west_width]
  }
}

# spine: about 250 nets cross it west to east (160 instruction bits, the jogs from the
# south segments, status, credit and scan), on a third of its M4 and M6 tracks
set spine_nets 250
set track_share [expr {1.0 / 3.0}]
set tracks_per_micron 0.0
foreach layer {M4 M6} {
  set pitch [[$tech findLayer $layer] getPitch]
  set tracks_per_micron [expr {$tracks_per_micron + double($dbu) / $pitch}]
}
set spine_height [snap_up [microns [expr {$spine_nets / ($track_share * $tracks_per_micron)}]] $row_height]

# rows: a routing channel along the south edge, bottom tiles, spine, top tiles. The
# channel lets a south pin step west or east to a free M7 column; over the tiles only
# M7 is free. The spine starts a row above the bottom tiles, since the detailed placer
# rejects an MX block that abuts a row.
set south_channel [expr {8 * $row_height}]
set bottom_row [expr {$margin + $south_channel}]
set spine_bottom [expr {$bottom_row + [snap_up $tile_height $row_height] + $row_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set core_height [snap_up [expr {$spine_top - $margin + $tile_height}] $row_height]
set die_height [expr {$core_height + 2 * $margin}]

# three bump rows must land on the cluster
if {$die_height < [microns 135.0]} {
  utl::error FLW 61 "cluster is [expr {$die_height / double($dbu)}] um tall, below 135 um"
}

proc box_microns {low_x low_y high_x high_y} {
  return [lmap value [list $low_x $low_y $high_x $high_y] { expr {$value / double($::dbu)} }]
}
initialize_floorplan -site $kit_site \
  -die_area [box_microns 0 0 $die_width $die_height] \
  -core_area [box_microns $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# tile k: column k/2, bottom row (MX, pins up) for even k, top row (R0, pins down) for odd k
foreach tile $tiles {
  if {![regexp {\[([0-9]+)} [$tile getName] -> index]} {
    utl::error FLW 62 "no tile index in [$tile getName]"
  }
  set x [expr {$first_column + ($index / 2) * $column_pitch}]
  if {$index % 2 == 0} {
    $tile setOrient MX
    $tile setLocation $x $bottom_row
  } else {
    $tile setOrient R0
    $tile setLocation $x $spine_top
  }
  $tile setPlacementStatus FIRM
}

# rows in the spine only, the west block being its west end. The channels and the
# column west of the tiles carry north-south routing: a cell there would pull its nets
# west to east over a tile.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
    odb::dbRow_destroy $row
  }
}

# taps 25 um apart, so that every cell lies within 30 um of a tap; two rows of halo
# keep cells off the tile pin edges
tapcell \
  -distance 25 \
  -tapcell_master $kit_tap_cell \
  -endcap_master $kit_tap_cell \
  -halo_width_x 0 \
  -halo_width_y 0.54

utl::info FLW 63 [format "cluster %.3f x %.3f um, tile %.3f x %.3f um, channels %.3f um, west block %.3f um, spine %.3f um from %.3f um" \
  {*}[lmap value [list $die_width $die_height $tile_width $tile_height [expr {$column_pitch - $tile_width}] \
    [expr {$first_column - $margin}] $spine_height $spine_bottom] { expr {$value / double($dbu)} }]]

source flow/tre_cluster/pdn.tcl
source flow/tre_cluster/pins.tcl
