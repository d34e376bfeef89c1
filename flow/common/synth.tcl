source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE
# Modules above the keep size stay as hierarchy, so their cells keep the module's name.
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine {*}$synth_args
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# FINE
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# CLOCK GATES
# Every group of at least four flops that share a clock and an enable gets an ICG. The test
# enable is tied low here and joined to scan_en when the flops are swapped for scan flops.
# Flops whose synchronous reset overrides the enable are left alone by clockgate.
tee -o $::env(REPORTS_DIR)/synth_clockgate.txt \
  clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# FLOPS
# DFFHQx4 is in DONT_USE_CELLS, so every register maps to DFFHQN, which has a scan twin.
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero

# LOGIC
log_cmd abc {*}$abc_args -dont_use *_ASAP7_75t_SL
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# HARDENED BLOCKS
# A hardened block is instantiated at its default NUM_USERS, the one parameter that the
# top passes down. The netlist names it without parameters, as its LEF and Liberty do.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  setparam -unset NUM_USERS t:$module
}

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
