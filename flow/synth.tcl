# Synthesis of one level at the slow corner
yosys -import

set top $::env(LEVEL)
set build $::env(BUILD)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set script_dir $::env(FLOW_HOME)/scripts

# Cells, LVT first
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

# Memories as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_64x256.lib

# RTL, with the partitions as black boxes at the top
set blackboxes {}
foreach module $::env(BLACKBOXES) {
  lappend blackboxes --blackboxed-module $module
}
read_slang --top $top --keep-hierarchy --compat=vcs --ignore-assertions {*}$blackboxes {*}$::env(RTL_FILES)
hierarchy -check -top $top

# The reader hands a black box the generate variables of its RTL as parameters, which netlist readers refuse.
foreach module $::env(BLACKBOXES) {
  foreach line [split [tee -q -s result.string dump t:$module] "\n"] {
    if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
      setparam -unset $name t:$module
    }
  }
}

# Generic synthesis
# The generic ABC pass is skipped so that the timing-driven mapping below sees the whole logic.
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Register names
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Flip-flops, only those with a scan twin
set dont_use {-dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4* -dont_use DFFLQx4*}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use
opt
setundef -zero

# Logic, mapped for delay against the core clock (ABC_SCRIPT speed or area)
set constr [open $build/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
abc -script $script_dir/abc_$::env(ABC_SCRIPT).script {*}$lib_args {*}$dont_use -constr $build/abc.constr -D $::env(CLOCK_PS)

# Clean-up and ties
# Every constant pin gets a tie cell of its own, so a tied output port (scan_out) is driven by its tie alone.
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports and netlist
tee -o $build/synth_check.txt check
tee -o $build/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
