# Scan enable buffering
# The functional SDC holds scan_en at 0, and repair leaves a constant net
# alone. Lift the case for this step only, so that repair_design builds a
# buffer tree for its 2,000 and more scan flops and clock gates.
unset_case_analysis [get_ports scan_en]
