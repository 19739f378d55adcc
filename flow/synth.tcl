yosys -import

set top $::env(TOP)
set out_dir $::env(BUILD_DIR)

# kit cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_SLOW) {*}$::env(MACRO_LIBS)

# rtl
foreach file $::env(RTL_FILES) {
  read_verilog -defer -sv $file
}

# a hardened partition is a black box here, and its own views are used later
foreach file $::env(BLACKBOX_FILES) {
  read_verilog -lib -sv $file
}

hierarchy -check -top $top

# generic synthesis
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# keep register names for equivalence and scan
splitnets
yosys rename -wire t:*DFF*

# flops
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

# logic, mapped for delay at the core clock period
setundef -zero
set liberty {}
foreach lib $::env(LIB_SLOW) {
  lappend liberty -liberty $lib
}
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell [lindex $::env(MIN_BUFFER) 0]"
puts $constraints "set_load 3.898"
close $constraints
# slvt is kept for timing repair after placement, to stay far under its share of cells
set abc_dont_use $dont_use
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend abc_dont_use -dont_use $pattern
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty {*}$abc_dont_use \
  -constr $out_dir/abc.constr -D $::env(CLOCK_PERIOD)

# cleanup and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(MIN_BUFFER)

# reports and netlist
tee -o $out_dir/synth_check.txt check -assert -mapped
foreach lib $::env(MACRO_LIBS) {
  lappend liberty -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
