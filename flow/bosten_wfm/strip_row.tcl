# Lowest row of the strip
# Returns the lowest row that starts at or above the partitions' top edge.
proc wfm_strip_row {} {
  set block [ord::get_db_block]
  set partition_top 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "wfm_channel" } {
      set partition_top [expr { max($partition_top, [[$inst getBBox] yMax]) }]
    }
  }
  set strip_row ""
  foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if { $row_y >= $partition_top && ($strip_row eq "" || $row_y < [[$strip_row getBBox] yMin]) } {
      set strip_row $row
    }
  }
  if { $strip_row eq "" } {
    error "no row above the partitions"
  }
  return $strip_row
}
