yosys -import
source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/flow.tcl

set slow_libs [concat [cell_libs SS] $macro_libs]
set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# read
foreach lib $slow_libs {
  read_liberty -lib $lib
}

# each clock_gate is read as one ICG with its test enable on SE, in place of its behavioural latch.
# a hardened lane is a black box at the top, placed from its own views.
read_verilog flow/lib/clock_gate_icg.v
set blackbox_args {}
foreach module [concat clock_gate $blackboxes] {
  lappend blackbox_args --blackboxed-module $module
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions {*}$blackbox_args --top $design {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# synchronizer flops stay out of the scan chains. they are marked before flattening and listed after mapping.
setattr -set unscanned 1 reset_sync*/t:\$*dff* sync_2ff*/t:\$*dff*

# the units' reset registers are equal by design, and flat synthesis would merge them into one
setattr -set keep 1 reset_stage*/t:\$*dff*

# generic synthesis, flat
# the kit's full-adder map and yosys's own abc are left out: abc maps the whole netlist once, for delay.
# -nordff keeps registers out of the memories' read ports: folded in, six registers of each lane's
# charge queue (48 flops, read by head_charge_round) came back from memory mapping with no name, and
# sign-off's rtl check then left 4,803 registers and the banks' read addresses unmatched. with it,
# rtl passes on the scan-swapped netlist.
synth -top $design -flatten -noabc -nordff -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# flops keep their RTL names
splitnets
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# logic
setundef -zero
set constraints_file $build_dir/abc.constr
set handle [open $constraints_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $constraints_file -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer

# checks and reports
tee -o $build_dir/reports/synth_check.rpt check
tee -o $build_dir/reports/synth_cells.rpt stat {*}$lib_args
check -assert -mapped
regexp {([0-9]+) objects} [tee -q -s result.string select -count t:*_ASAP7_75t_SL] -> slvt_cells
regexp {([0-9]+) objects} [tee -q -s result.string select -count t:*_ASAP7_75t_*] -> all_cells
set slvt_share [expr {double($slvt_cells) / $all_cells}]
puts [format "synth: %d cells, %.1f%% SLVT" $all_cells [expr {100 * $slvt_share}]]
if {$slvt_share > $slvt_share_max} {
  error "SLVT cells are [format %.1f [expr {100 * $slvt_share}]]% of the netlist"
}
set handle [open $build_dir/synchronizers.txt w]
foreach line [split [tee -q -s result.string select -list a:unscanned] "\n"] {
  if {[regexp "^$design/(.+)\$" $line -> name]} {
    puts $handle $name
  }
}
close $handle
write_verilog -noexpr -noattr -nohex -nodec $build_dir/synth.v

# a black box keeps its localparams as parameter values on each instance, which OpenROAD's netlist
# reader refuses, so they are taken out
if {[llength $blackboxes]} {
  set handle [open $build_dir/synth.v]
  set netlist [read $handle]
  close $handle
  foreach module $blackboxes {
    regsub -all "\n  $module #\\(\[^;\]*?\n  \\) " $netlist "\n  $module " netlist
  }
  set handle [open $build_dir/synth.v w]
  puts -nonewline $handle $netlist
  close $handle
}
