# Supply pins of do-not-touch cells
# global_connect skips cells marked do-not-touch (ODB-0383). The mark is lifted
# around it, so that such cells, the top's PHY port buffers among them, get
# their supply pins tied where they are made.
proc wfm_global_connect {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst isDoNotTouch] } {
      lappend kept $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  return [llength $kept]
}
