source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE SYNTHESIS, FLAT
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# FINE SYNTHESIS
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# CLOCK GATES
# Registers that share a load enable get one ICG in place of a feedback mux
# a bit, because the kit has no enable flop. The test pin goes to scan_en,
# so the gated registers shift in scan mode.
set gate_cell ICGx1_ASAP7_75t_R
clockgate -pos $gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 8

set gate_list $::env(OBJECTS_DIR)/clock_gates.txt
select -write $gate_list t:$gate_cell
set fh [open $gate_list]
set gates [split [string trim [read $fh]] "\n"]
close $fh
foreach gate $gates {
  set name [string range $gate [expr { [string first / $gate] + 1 }] end]
  if { [string match {$auto$clockgate*} $name] } {
    connect -port $name SE scan_en
  }
}
puts "Clock gates inferred: [llength [lsearch -all $gates {*clockgate*}]]"

# FLOPS AND GATES
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

# NETLIST CLEAN-UP
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
