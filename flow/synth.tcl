source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# UNITS
# The instances of the top and of the two paths are the units of the cell
# count. Slang names each module after its instance, so they are found by
# name. They keep their hierarchy through mapping and are flattened last.
set top $::env(DESIGN_NAME)
set unit_modules {}
foreach module [split [tee -q -s result.string select -list-mod *] "\n"] {
  set module [string trim $module]
  if { [regexp [format {\$%s\.u_(tx\.|rx\.)?[^.]+$} $top] $module] } {
    lappend unit_modules $module
  }
}
puts "Units kept through mapping: $unit_modules"

# COARSE
synth -run :fine {*}[env_var_or_empty SYNTH_ARGS]
foreach module $unit_modules {
  setattr -mod -set keep_hierarchy 1 $module
}
flatten
opt_clean -purge
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# FINE
synth -top $top -run fine: {*}[env_var_or_empty SYNTH_ARGS]
chformal -remove
delete t:\$print
opt -purge

# CLOCK GATES
# A reset that overrides the enable is folded into the enable first, so that
# those registers are gated too. Every set of at least four registers that
# shares an enable then gets an ICG. Its test enable is tied low here and
# driven by test_mode once the design is flat.
dfflegalize -cell \$_DFF_P_ x -cell \$_DFF_P??_ x -cell \$_DFFE_PP_ x \
  -cell \$_SDFF_P??_ x -cell \$_SDFFCE_P??P_ x
opt_merge
opt_clean
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4
yosys rename -enumerate -pattern clock_gate_% t:ICGx1_ASAP7_75t_L

# REGISTERS
# Registers are named after their outputs, so that scan and the
# equivalence check find them. Only LVT flops are mapped.
splitnets
yosys rename -wire t:\$_*DFF*
set lvt_libs ""
foreach lib $::env(LIB_FILES) {
  if { ![string match "*_SLVT_*" $lib] } {
    append lvt_libs "-liberty $lib "
  }
}
dfflibmap {*}$lvt_libs {*}$lib_dont_use_args
opt
setundef -zero

# LOGIC
# ABC maps to LVT only. The resizer swaps SLVT in where a path needs it.
log_cmd abc {*}$abc_args -dont_use *_ASAP7_75t_SL
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

# CELL COUNT BY UNIT
tee -q -o $::env(REPORTS_DIR)/synth_units.json stat -json {*}$lib_args -top $top
tee -o $::env(REPORTS_DIR)/synth_units.txt stat {*}$lib_args -top $top

# FLAT NETLIST
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
foreach gate [tee -q -s result.string select -list $top/t:ICGx1_ASAP7_75t_L $top/n:*u_cell %d] {
  set cell [lindex [split $gate "/"] 1]
  connect -port $cell SE test_mode
}
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
