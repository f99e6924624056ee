# Cells and area by unit: the flow's synthesis steps with the hierarchy kept
yosys -import

set top $::env(DESIGN_TOP)
set out $::env(SIZE_DIR)
set liberty $::env(SYNTH_LIBERTY)
set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) { lappend dont_use -dont_use $cell }

foreach lib [concat $liberty $::env(MACRO_LIBERTY)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set includes [lmap dir $::env(DESIGN_INCLUDES) {string cat -I $dir}]
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$includes {*}$::env(DESIGN_FILES)
setattr -unset init
hierarchy -check -top $top

# As flow/synth.tcl, without -flatten and without inferred clock gates
synth -booth -top $top -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -noabc -run fine:check
chformal -remove
delete t:\$print
dfflibmap -liberty $liberty {*}$dont_use
opt
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
abc -script $::env(FLOW_DIR)/abc_delay.script -liberty $liberty {*}$dont_use -constr $out/abc.constr
opt_clean -purge

set views [list -liberty $liberty]
foreach lib $::env(MACRO_LIBERTY) { lappend views -liberty $lib }
tee -q -o $out/size_by_unit.txt stat {*}$views
