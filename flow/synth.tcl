source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

foreach cell $::env(SYNTH_DONT_USE) {
  lappend lib_dont_use_args -dont_use $cell
  lappend abc_args -dont_use $cell
}

# coarse synthesis, flat
synth -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# instance scopes
# Flattening leaves one scope cell for each former instance. The scan
# stitcher and the clock report read the list to find synchronizers and
# region clock gates.
set scopes [open $::env(RESULTS_DIR)/clf_scopes.txt w]
foreach path [split [string trim [tee -q -s result.string select -list t:\$scopeinfo]] "\n"] {
  set cell [lindex [split $path /] 1]
  puts $scopes "$cell [rtlil::get_attr -string $::env(DESIGN_NAME) $cell module]"
}
close $scopes

# fine synthesis
synth -top $::env(DESIGN_NAME) -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# register names
# Registers take the names of the nets they drive, so that equivalence
# matches them to the RTL at once.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# clock gates on register enables
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
yosys cd $::env(DESIGN_NAME)
foreach path [split [string trim [tee -q -s result.string select -list t:sg13g2_slgcp_1]] "\n"] {
  set cell [lindex [split $path /] 1]
  connect -port $cell SCE $::env(SCAN_ENABLE_PORT)
}
yosys cd ..

# flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

# ties and feedthroughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
