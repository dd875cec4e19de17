# SATURATION ECO logic synthesis

yosys -import

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set source $::env(SAT_SRC)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* FAx1_ASAP7_75t_*}

# Read the new modules of the patched RTL and their wrapper
read_slang --top fulmar_rzf_saturation_eco \
  $source/rtl/rzf_pkg.sv $source/rtl/rzf_lane_clamp.sv $source/rtl/rzf_update_clamp.sv \
  $source/rtl/rzf_saturation.sv $::env(SAT_WRAPPER)
hierarchy -check -top fulmar_rzf_saturation_eco
synth -flatten -top fulmar_rzf_saturation_eco -run :fine
synth -flatten -top fulmar_rzf_saturation_eco -run fine:

# Name each flop after its register, as the full synthesis does, before mapping
yosys rename -wire
opt -purge

# Map to the LVT cells at the slow corner with the script and target of the
# base synthesis
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set dff_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -lib $dff_lib
dfflibmap -liberty $dff_lib {*}$dont_use_args
opt
setundef -zero

set liberty_args {}
foreach group {AO INVBUF OA SIMPLE} {
  set file [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
  lappend liberty_args -liberty $file
  read_liberty -lib $file
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -D 650
splitnets
opt_clean -purge

# Report and write
tee -o $::env(SAT_DIR)/eco_logic_stat.txt stat
check -assert
write_json $::env(SAT_RAW)
