yosys -import

set top $::env(TOP)
set build $::env(BUILD)
set vt $::env(VT)
set lib_dir $build/lib

foreach file [glob $::env(RTL)/fp_*.v] {
  read_verilog -defer $file
}
hierarchy -top $top
synth -top $top -flatten -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
yosys rename -wire

set seq_lib $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
dfflibmap -liberty $seq_lib -dont_use DFFHQx4* -dont_use DFFLQ* -dont_use *ASRHQN*
opt
setundef -zero

set liberty_args {}
foreach group {AO OA INVBUF SIMPLE} {
  lappend liberty_args -liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib]
}

# driver and load as in the platform's synthesis settings
set constr [open $build/abc.$top.$vt.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_[string index $vt 0]"
puts $constr "set_load 3.898"
close $constr

abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args \
  -dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG* \
  -constr $build/abc.$top.$vt.constr -D 1176
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_[string index $vt 0] H -locell TIELOx1_ASAP7_75t_[string index $vt 0] L

tee -o $build/$top.$vt.stat stat {*}$liberty_args -liberty $seq_lib
write_verilog -noattr $build/$top.$vt.v
