# Fetlar-QFP synthesis

yosys -import
source flow/settings.tcl
source $::env(TECH_DIR)/tech.tcl
set top $design(top)
set corner $synth(corner)
set reports $::env(REPORTS)
file mkdir $reports

# Read cells and macros as black boxes
foreach vt {LVT RVT SLVT} {
    foreach lib $tech(lib,$corner,$vt) {
        read_liberty -lib -overwrite -setattr liberty_cell $lib
    }
}
foreach lib $tech(macro_libs) {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# Read the RTL
# The project's own SRAM models must not replace the macros' Liberty views.
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach macro $tech(macros) {
    lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Keep the clock gates
setattr -set keep 1 t:ICG*

# Keep register copies
# A register whose signal carries the keep attribute is a deliberate copy that splits a wide
# fanout, and without the attribute on the cell itself the merge pass folds the copies into one.
yosys proc
setattr -set keep 1 a:keep {%ci1:+$dff[Q]} {t:$dff} %i

# Map arrays to flip-flops word by word
# Left to the memory passes, the decoder's per-position write ports are merged into two wide
# words, and its flip-flops are then named by half and bit instead of by position and bit.
memory_collect
memory_map

# Elaborate and flatten
synth -top $top -flatten -noabc -run :fine
opt -purge

# Map adders to gates
# No adder map: the kit's full and half adders are too slow for 1.0 GHz at SS, so a
# Kogge-Stone carry tree goes to ABC instead.
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check
opt -purge

# Name flip-flops after their registers
splitnets
yosys rename -wire {t:$_*DFF*}
yosys rename -wire {t:$_*DLATCH*}

# Map flip-flops to cells with a scan twin
set seq_lib [lsearch -inline $tech(lib,$corner,$synth(vt)) *SEQ*]
set dont_use {}
foreach cell $tech(cells,synth_dont_use) {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# Map logic for delay
setundef -zero
set lib_args {}
foreach lib $tech(lib,$corner,$synth(vt)) {
    lappend lib_args -liberty $lib
}
set constraints $reports/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
# Leave fanout buffering to placement
# ABC's own script ends in 'buffer', whose chains of BUFx2 placement removes again, so the
# script here stops short of it.
set delay $synth(abc_delay)
set script "+strash;&get -n;&fraig -x;&put;scorr;dc2;dretime;strash;&get -n;&dch -f;&nf -D $delay;&put;upsize -D $delay;dnsize -D $delay;stime -p"
abc {*}$lib_args {*}$dont_use -constr $constraints -D $delay -script $script

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tech(tie_high) -locell {*}$tech(tie_low)
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Check and count
tee -o $reports/synth_check.txt check -mapped -assert
set stat_args {}
foreach lib [concat $tech(lib,$corner,LVT) $tech(lib,$corner,RVT) $tech(lib,$corner,SLVT) $tech(macro_libs)] {
    lappend stat_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$stat_args

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
