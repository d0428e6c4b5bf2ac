# Synthesis with clock gating
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep every module boundary, so that cells carry their module's name
synth -run :fine
keep_hierarchy
set synth_args [env_var_or_empty SYNTH_ARGS]
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

# Drop formal cells and name flops after their registers
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Gate shared enables with the kit's clock gate
# A group below eight flops costs more in the gate and its tree than it saves.
# SE is tied low here and joined to scan_en by the scan swap after floorplan.
clockgate -pos $::env(WFM_ICG_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# Map flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# Tie constants
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
