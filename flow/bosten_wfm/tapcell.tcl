# Top tap cells, then the band of rows under the partitions
# The platform's step cuts every row within the macro row halo of a macro,
# which removes the rows between the core's bottom edge and the partitions.
# Those rows hold the PHY-side port buffers (flow/bosten_wfm/config.mk), so
# they are made again over the core's whole width, each with the end caps and
# taps of the lowest whole row of its orientation above the partitions: the
# same cells, at the same x, in the same checkerboard.
source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set band_rows $::env(WFM_BAND_ROWS)

set partition_bottom ""
set partition_top ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "wfm_channel" } {
    set box [$inst getBBox]
    if { $partition_bottom == "" || [$box yMin] < $partition_bottom } {
      set partition_bottom [$box yMin]
    }
    if { $partition_top == "" || [$box yMax] > $partition_top } {
      set partition_top [$box yMax]
    }
  }
}
if { $partition_bottom == "" } {
  error "band rows: no partition found"
}

# The band's rows: none may be left by the platform's step, and all must end
# below the partitions
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set band_top [expr { [$core yMin] + $band_rows * $row_height }]
if { $band_top > $partition_bottom } {
  error "band rows: $band_rows rows reach above the partitions"
}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if { [lindex $origin 1] < $partition_bottom } {
    error "band rows: row [$row getName] at [lindex $origin 1] is left under the partitions"
  }
}

# The lowest whole row of each orientation above the partitions
set sites [expr { ([$core xMax] - [$core xMin]) / $site_width }]
set source_row [dict create]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if { [lindex $origin 0] != [$core xMin] || [$row getSiteCount] != $sites \
      || [lindex $origin 1] < $partition_top } {
    continue
  }
  set orient [$row getOrient]
  if { ![dict exists $source_row $orient] \
      || [lindex $origin 1] < [lindex [[dict get $source_row $orient] getOrigin] 1] } {
    dict set source_row $orient $row
  }
}
foreach orient {R0 MX} {
  if { ![dict exists $source_row $orient] } {
    error "band rows: no whole $orient row above the partitions"
  }
}

# Tap and end cap cells by row height
set physical [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(TAP_CELL_NAME) } {
    dict lappend physical [lindex [$inst getLocation] 1] $inst
  }
}

set added 0
for { set k 0 } { $k < $band_rows } { incr k } {
  set orient [expr { $k % 2 == 0 ? "R0" : "MX" }]
  set template [dict get $source_row $orient]
  set y [expr { [$core yMin] + $k * $row_height }]
  odb::dbRow_create $block ROW_BAND_$k $site [$core xMin] $y $orient HORIZONTAL $sites $site_width
  set template_y [lindex [$template getOrigin] 1]
  if { ![dict exists $physical $template_y] } {
    error "band rows: row [$template getName] has no tap or end cap cells"
  }
  set index 0
  foreach inst [dict get $physical $template_y] {
    set copy [odb::dbInst_create $block [$inst getMaster] PHY_BAND_ROW_${k}_$index]
    $copy setOrient [$inst getOrient]
    $copy setLocation [lindex [$inst getLocation] 0] $y
    $copy setPlacementStatus LOCKED
    $copy setSourceType DIST
    incr index
    incr added
  }
  puts "band row $k at [ord::dbu_to_microns $y] um ($orient): $index tap and end cap cells from [$template getName]"
}
puts "band rows: $band_rows rows, $added tap and end cap cells"
