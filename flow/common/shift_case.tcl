# Shift constraints as OpenSTA can time them
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# so shift's case analysis on test_mode and scan_en would leave every
# register behind a clock gate or the test clock mux unclocked in a repair
# session, and the mean clock arrival that the scan ports count from would be
# taken over the rest alone. Sign-off times those registers. While the
# constraints are read, the two holds at 1 are left out, so that every
# register is clocked. scan_en is then held at 1 on the scan flops' own SE
# pins, which turns their functional D checks off as in shift, while the
# clock gates' SE pins stay free. test_mode stays free: the paths that it
# adds (the test clock mux's other legs, reset bypasses) are timed as well.
proc wfm_read_sdc { sdc } {
  set ::wfm_scan_enable_held 0
  rename set_case_analysis wfm_sta_set_case_analysis
  proc set_case_analysis { value objects } {
    set kept {}
    foreach object $objects {
      set name [get_full_name $object]
      if { $value eq "1" && $name in {test_mode scan_en} } {
        puts "shift_case: $value on $name left out"
        if { $name eq "scan_en" } {
          set ::wfm_scan_enable_held 1
        }
        continue
      }
      lappend kept $object
    }
    if { [llength $kept] > 0 } {
      wfm_sta_set_case_analysis $value $kept
    }
  }
  set failed [catch { read_sdc $sdc } message]
  rename set_case_analysis ""
  rename wfm_sta_set_case_analysis set_case_analysis
  if { $failed } {
    error $message
  }
  if { $::wfm_scan_enable_held } {
    set pins {}
    foreach cell [get_cells -hierarchical *] {
      if { [string match SDFH* [get_property $cell ref_name]] } {
        lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == SE"]
      }
    }
    if { [llength $pins] == 0 } {
      error "shift_case: no scan flop SE pin found"
    }
    set_case_analysis 1 $pins
    puts "shift_case: scan_en held at 1 on [llength $pins] scan flop SE pins"
  }
}
