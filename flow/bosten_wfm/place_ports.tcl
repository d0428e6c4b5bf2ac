# Top port buffering before global placement
# The scan inputs as at the partition (flow/common/port_buffers.tcl), and
# test_mode: full and half rate hold it at 0 by case analysis, so
# buffer_ports would skip it. At the top it runs from its port to the test
# clock mux and to the test_mode pins of all four partitions, and on the first
# routed tops its unbuffered wire reached 661 ps of slew at SS (limit 320 ps).
source $::env(WFM_ROOT)/flow/common/port_buffers.tcl
unset_case_analysis [get_ports test_mode]

# Keep the global placer out of the band of rows under the partitions, so that
# its rows are free for the PHY-side port buffers. flow/bosten_wfm/pre_resize.tcl
# removes the blockage when it places them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_top [expr { [$core yMin] + $::env(WFM_BAND_ROWS) * [ord::microns_to_dbu 0.27] }]
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $band_top
puts "band kept free in global placement: [ord::dbu_to_microns [$core yMin]] to [ord::dbu_to_microns $band_top] um"
