# fulmar_rzf cells by unit

yosys -import

# Map to the slow LVT cells, as the flat synthesis does, but keep the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_LVT_SS_nldm_*.lib*]]
lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib
set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) { lappend dont_use -dont_use $cell }

# Read the cells as black boxes and the sources in the order of design.json
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs
set files [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top fulmar_rzf {*}$files
setattr -unset init
hierarchy -check -top fulmar_rzf

# Synthesize without flattening
synth -top fulmar_rzf -noabc
dfflibmap {*}$lib_args {*}$dont_use
abc -D $::env(ABC_CLOCK_PERIOD_IN_PS) {*}$lib_args {*}$dont_use
opt_clean -purge

tee -q -o build/flow/units.json stat -json {*}$lib_args
