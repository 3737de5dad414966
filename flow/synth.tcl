# Synthesis of cbf for the slow corner (yosys -c)
yosys -import
source [file dirname [info script]]/settings.tcl

set lanes $::env(CBF_LANES)
set netlist $::env(CBF_NETLIST)
set report_dir [file dirname $netlist]
set libs [corner_libs SS]

# Cells and macros as black boxes
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Sources
read_slang --top $top -G LANES=$lanes --keep-hierarchy --ignore-assertions {*}$::env(CBF_FILES)
hierarchy -check -top $top

# Arrays as word registers
# Unpacked arrays are mapped to flops before synth can widen their ports or fold output flops into
# read ports, so that every flop keeps its RTL name (half_q[4], not bit 23 of half_q[0]).
yosys proc
memory_collect
memory_map

# Generic synthesis
# The full-adder cells are left out and ABC maps the whole netlist for delay, because the kit's
# FAx1 and HAxp5 chains miss the clock on the 16-bit multipliers.
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -flatten -booth -noabc -extra-map $carry_map
opt -purge

# Register names follow the RTL, which keeps equivalence points readable.
yosys rename -wire {t:$_*DFF*}

# Flops
# dfflibmap takes one library: the first flavour's flops, without DFFHQx4, so that every flop is a
# DFFHQN with an SDFH twin.
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set flop_lib [lsearch -inline -glob $libs *SEQ_[dict get $vt_names [lindex $vt_flavours 0]]_SS*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Logic
setundef -zero
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set constraints [file join $report_dir abc.constr]
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
# One mapping round only. The stock speed script repeats &syn2, &if and &synch2 five times, and its
# area recovery stretches every cone to the depth of the deepest one: each round added levels, the
# adders became ripple chains, and the netlist was 200 ps slower and 16% larger.
abc -script [file join [file dirname [info script]] abc.script] {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# Result
check -assert -mapped
tee -o [file join $report_dir synth_stat.txt] stat {*}$lib_args
tee -q -o [file join $report_dir synth_stat.json] stat -json
write_verilog -noattr -noexpr -nohex -nodec $netlist
