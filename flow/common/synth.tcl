# ----------------------------------------------------------------------------
# synth.tcl  Yosys synthesis with inferred clock gates
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Register arrays, element by element
# The stock memory passes merge the words of a small register array into
# wider words (record_count, four words of 3 bits, became two of 6), so that
# its registers no longer carry the RTL's element names and the comparison
# with the RTL finds no partner for them. A level that sets
# SYNTH_MAP_ARRAYS_EARLY maps its arrays to registers word by word before
# those passes run.
if {[env_var_equals SYNTH_MAP_ARRAYS_EARLY 1]} {
  yosys proc
  memory_collect
  memory_map
  opt_clean
}

# Coarse and fine passes
synth -flatten -run :fine {*}[env_var_or_empty SYNTH_ARGS]
synth -top $::env(DESIGN_NAME) -run fine: {*}[env_var_or_empty SYNTH_ARGS]
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Clock gates
# Inferred gates take the same test enable as the clock_gate wrapper, so that
# scan shift reaches every register. Tying SE low would stop shift behind a
# closed gate.
set icg_cell [lindex $::env(SYNTH_CLOCK_GATE) 0]
set icg_pins [lindex $::env(SYNTH_CLOCK_GATE) 1]
set test_pin [lindex $::env(SYNTH_CLOCK_GATE) 2]
set before [tee -q -s result.string select -list t:$icg_cell]
clockgate -pos $icg_cell $icg_pins -min_net_size $::env(SYNTH_CLOCK_GATE_MIN_FLOPS)
# A module kept whole (the switched region) takes its own test_mode input.
foreach cell [tee -q -s result.string select -list t:$icg_cell] {
  if {$cell in $before} continue
  lassign [split $cell /] module instance
  yosys cd $module
  connect -port $instance $test_pin $::env(SYNTH_TEST_MODE_PORT)
  yosys cd ..
}
set inferred [expr {[llength [tee -q -s result.string select -list t:$icg_cell]] - [llength $before]}]
puts "Clock gates: [llength $before] from the RTL, $inferred inferred"

# Registers and logic
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# A hardened block kept as a black box carries its RTL parameters onto an
# instance whose views have none, which netlist readers refuse.
if {[info exists ::env(SYNTH_BLACKBOXES)] && [info exists ::env(SYNTH_BLACKBOX_PARAMS)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    foreach parameter $::env(SYNTH_BLACKBOX_PARAMS) {
      setparam -unset $parameter t:$module
    }
  }
}

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
