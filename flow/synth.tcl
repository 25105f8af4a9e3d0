# Synthesis
yosys -import

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set libs $::env(SYNTH_LIBS)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# read cells and macros as black boxes
foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# read the RTL
# Keep arrays as registers, since entries written through their own clock gates make memories that can't be mapped.
set slang_args [list -D SYNTHESIS --ignore-assertions --no-implicit-memories --top $design]
foreach module $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# coarse synthesis, flattened below the level's own top
synth -flatten -top $design -run :fine
synth -top $design -run fine:
chformal -remove
renames -wire
opt -purge

# Map flops on the primary threshold only, which the swap to SDFH expects.
set seq_lib [lindex $libs 0]
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# map logic for the clk_core period
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $constraints -D $::env(PERIOD_PS)
splitnets
opt_clean -purge

# constants and feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# report and write
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
