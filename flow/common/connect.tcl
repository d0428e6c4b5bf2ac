# Supply connections of new cells
# Placement adds port and repair buffers after the grid is built, and the
# flow connects their supply pins only at the final report.
global_connect
