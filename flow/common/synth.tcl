source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Every tie wrapper stays a module of its own, so that each revision bit gets
# its own tie cell and the read mux cannot fold the constant. The channel has
# none, and yosys only warns that the selection is empty there.
setattr -mod -set keep_hierarchy 1 {ultx_tie$*}

# coarse synthesis, keeping the units above the size limit
if { $::env(SYNTH_HIERARCHICAL) } {
  synth -run :fine
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)
} else {
  synth -flatten -run :fine {*}$::env(SYNTH_ARGS)
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)

chformal -remove
delete t:\$print
renames -wire
opt -purge

# clock gates from register enables
# SE is tied low here and moved to scan_en by the scan script, so that
# gated registers shift.
set icg_cell ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)
clockgate -pos $icg_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 4

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

# hilomap joins a tie wrapper's output port to its cell by an assignment,
# which insbuf would turn into a buffer
opt_clean {ultx_tie$*}
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
