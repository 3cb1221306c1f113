# Synthesis (yosys -c)

yosys -import
set flow_root [file normalize [file dirname [info script]]/../..]
set build_dir $::env(BUILD_DIR)
source $::env(KIT_SETUP)
source $flow_root/flow/$::env(BLOCK)/setup.tcl

# cell and macro views
set liberty_args {}
set logic_args {}
foreach lib [concat $kit_libs(SS) $kit_macro_libs] {
    read_liberty -lib -overwrite $lib
    lappend liberty_args -liberty $lib
    if {$lib in $kit_libs(SS) && ![string match *_SEQ_* $lib]} { lappend logic_args -liberty $lib }
}
set dont_use_args {}
foreach cell $kit_dont_use { lappend dont_use_args -dont_use $cell }

# RTL, with the parameters of its top
read_slang --top $design -j $::env(THREADS) --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# arrays to flops, one word per element
# The equivalence checks pair flops with RTL registers by name. Arrays are mapped before
# synth, whose memory_share widens the words of some arrays and would name their flops
# bucket_index_q[1][90]. Flops carry keep through synth so that opt_merge cannot fold equal
# registers (miss_hold_q into miss_valid_q), and state machines keep their encoding.
yosys proc
flatten
memory_collect
memory_map
setattr -set keep 1 {t:$dff} {t:$adff} {t:$aldff} {t:$dffsr}

# generic synthesis
synth -top $design -flatten -noabc -nofsm

# constant and unread flops, with no pass that merges cells
setattr -unset keep {t:$_*FF*}
opt_dff
opt_expr
opt_clean -purge
renames -wire

# flops, then logic for delay at the SS corner
set seq_libs [lsearch -all -inline $kit_libs(SS) *SEQ_LVT_SS*]
dfflibmap -liberty [lindex $seq_libs 0] {*}$dont_use_args
opt

set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell [lindex $kit_hold_buffers 0]"
puts $channel "set_load 3.898"
close $channel
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$logic_args {*}$dont_use_args \
    -constr $constraints -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
insbuf -buf [lindex $kit_hold_buffers 0] A Y

# checks and netlist
tee -o $build_dir/1_synth.check.rpt check -assert -mapped
tee -o $build_dir/1_synth.stat.rpt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
