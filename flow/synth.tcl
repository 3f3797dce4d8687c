# The flow's own synthesis steps, with clock gates inferred on the idle register banks between
# the fine-grained pass and the flop mapping.
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

hierarchy -check -top $::env(DESIGN_NAME)

# COARSE AND FINE
synth -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# LATCHES
techmap -map $::env(LATCH_MAP_FILE)

# CLOCK GATES
# A bank is the set of flops that share a clock and an enable. The banks listed as gated in
# clock_gates.tsv get an sg13g2_slgcp_1 with its test enable tied low. The scan step joins that
# pin to scan_en later, by name, so the group gates keep theirs low. clockgate ignores a cell
# selection, so the other banks' enables are turned into muxes first.
set gate_dir $::env(RESULTS_DIR)/clock_gates
file mkdir $gate_dir
write_json $gate_dir/banks.json
exec python3 $::env(MANUS_FLOW_DIR)/clock_gates.py select \
  --design $gate_dir/banks.json --table $::env(MANUS_FLOW_DIR)/clock_gates.tsv \
  --out $gate_dir/gated.sel --muxed $gate_dir/muxed.sel --report $::env(REPORTS_DIR)/synth_clock_gates.txt >@ stdout
select -set muxed -read $gate_dir/muxed.sel
dffunmap -ce-only @muxed
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 1
yosys rename -enumerate -pattern clock_gate_% t:sg13g2_slgcp_1 n:\$auto\$* %i
select -clear
tee -o $::env(REPORTS_DIR)/synth_clock_gates_count.txt select -count t:sg13g2_slgcp_1

# FLOPS
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# LOGIC
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
