# ldm_slice synthesis to the slow corner, with the state SRAMs and clock gates as kit cells
yosys -import

set out $::env(SLICE_BUILD)
set stdcell_lib $::env(STDCELL_LIB_SLOW)

# Libraries
read_liberty -overwrite -setattr liberty_cell -lib $stdcell_lib
foreach lib $::env(SLICE_MACRO_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL. The SRAMs and sg13g2_slgcp_1 resolve to the Liberty cells above and stay black boxes.
read_slang -D SYNTHESIS --ignore-assertions --top ldm_slice {*}$::env(SLICE_RTL)
setattr -unset init
hierarchy -check -top ldm_slice

# Generic synthesis, flat, with Kogge-Stone carry chains
set adders $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top ldm_slice -flatten -extra-map $adders -run :fine
synth -top ldm_slice -flatten -extra-map $adders -run fine:
chformal -remove
renames -wire
opt -purge

# The RTL has no latches, and a stray one must stop the flow here
if {[llength [split [string trim [tee -q -s result.string select -list t:\$_DLATCH*]]]] > 0} {
  error "synthesis inferred latches"
}

# Flops
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt
setundef -zero

# Logic mapping. The area script maps for delay, then sizes and buffers. Its buffers are
# removed at the floorplan, where repair starts from clean nets.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script $::env(SLICE_ABC_SCRIPT) -liberty $stdcell_lib {*}$dont_use \
  -constr $out/abc.constr -D [expr {round($::env(SLICE_PERIOD_NS) * 1000)}]

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Reports
set stat_libs [list -liberty $stdcell_lib]
foreach lib $::env(SLICE_MACRO_LIBS) {
  lappend stat_libs -liberty $lib
}
tee -q -o $out/reports/1_synth_check.txt check
tee -q -o $out/reports/1_synth_stat.txt stat {*}$stat_libs
tee -q -o $out/reports/1_synth_stat.json stat -json {*}$stat_libs
tee -q -o $out/reports/1_synth_stat_cells.json stat -json {*}$stat_libs t:sg13g2_*
tee -q -o $out/reports/1_synth_stat_unbuffered.json stat -json {*}$stat_libs t:sg13g2_* t:sg13g2_buf_* %d
check -assert -mapped

# Netlist
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
