source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/flow.tcl
source flow/lib/routing.tcl
source flow/lib/eco.tcl

# revision A's routed lane, with its chain list beside it. a trial (ECO_TRIAL) on a database of an
# earlier stage ends where that stage's routing ends, and writes revision_b_trial.odb, not route.odb.
set source_db $::env(ECO_SOURCE_DB)
open_eco $source_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# whitespace
# the floorplan's one hard blockage of the ECO's size
set whitespace {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box getDX] == round($eco_width * $dbu) && [$box getDY] == round($eco_height * $dbu)} {
    lappend whitespace $blockage
  }
}
if {[llength $whitespace] != 1} {
  error "revision B: [llength $whitespace] ECO blockages of $eco_width x $eco_height um"
}
set box [[lindex $whitespace 0] getBBox]
set eco_point [list [expr {[$box xMin] + [$box getDX] / 4}] [expr {[$box yMin] + [$box getDY] / 2}]]
odb::dbBlockage_destroy [lindex $whitespace 0]

# credit test of revision A
# credit_ok = !(zero | sign): an AO21 takes the zero test of balance[22:0] on A1 and A2 and the sign on
# B, and its output reaches flag_credit_ok through an inverter, behind a buffer in the lane before the
# mends. each balance bit is a result_data register, whose QN is high for a zero bit.
set balance_lsb 40
set balance_bits 24
set credit_flop [find_inst {flag_return\[9\]_reg}]
set credit_net [pin_net $credit_flop D]
if {[$credit_net getName] ne "flag_credit_ok"} {
  error "revision B: flag_return\[9\]_reg takes [$credit_net getName], not flag_credit_ok"
}
set inverter [net_driver_inst $credit_net]
set compare [net_driver_inst [pin_net $inverter A]]
if {[string match BUF* [master_of $compare]]} {
  set compare [net_driver_inst [pin_net $compare A]]
}
if {![string match INV* [master_of $inverter]] || ![string match AO21* [master_of $compare]]} {
  error "revision B: flag_credit_ok is not AO21 and inverter ([master_of $compare], [master_of $inverter])"
}
set zero_bit [dict create]
for {set bit 0} {$bit < $balance_bits} {incr bit} {
  set flop [find_inst "result_data\\\[[expr {$balance_lsb + $bit}]\\\]_reg"]
  dict set zero_bit [pin_net $flop QN] $bit
}
set sign_source [source_net [pin_net [net_driver_inst [pin_net $compare B]] A]]
if {![string match INV* [master_of [net_driver_inst [pin_net $compare B]]]] || [dict get $zero_bit $sign_source] != $balance_bits - 1} {
  error "revision B: the credit test's B is not the inverted sign"
}

# the zero test's AND tree, split at the gates that mix the low byte (bits 0 to 7) with the high
# bits (8 to 22). whole subtrees of one side are kept as inputs of the new test; mixed gates go.
proc tree_bits {net} {
  set source [source_net $net]
  if {[dict exists $::zero_bit $source]} {
    return [list [dict get $::zero_bit $source]]
  }
  set gate [net_driver_inst $net]
  if {$gate eq {} || ![string match AND* [master_of $gate]] || [llength [signal_loads $net]] != 1} {
    error "revision B: [$net getName] in the zero test is not an AND gate of one load"
  }
  set bits {}
  foreach iterm [$gate getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend bits {*}[tree_bits [$iterm getNet]]
    }
  }
  return $bits
}
proc split_tree {net} {
  set bits [tree_bits $net]
  if {[tcl::mathfunc::max {*}$bits] < 8} {
    lappend ::low_inputs $net
  } elseif {[tcl::mathfunc::min {*}$bits] >= 8} {
    lappend ::high_inputs $net
  } else {
    set gate [net_driver_inst $net]
    lappend ::dead_gates $gate
    foreach iterm [$gate getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        split_tree [$iterm getNet]
      }
    }
  }
}
set low_inputs {}
set high_inputs {}
set dead_gates {}
set tested {}
foreach pin {A1 A2} {
  lappend tested {*}[tree_bits [pin_net $compare $pin]]
  split_tree [pin_net $compare $pin]
}
if {[lsort -integer $tested] ne [lsort -integer [dict values [dict remove $zero_bit $sign_source]]]} {
  error "revision B: the zero test reads bits [lsort -integer $tested]"
}
if {[llength $low_inputs] < 2 || [llength $high_inputs] < 1} {
  error "revision B: the zero test splits into [llength $low_inputs] low and [llength $high_inputs] high inputs"
}
puts "revision B: zero test of [llength $low_inputs] low and [llength $high_inputs] high inputs, [llength $dead_gates] mixed gates"
eco_step traced

# full-cell rule
# credit_ok = !(sign | zero_high & (zero_low | full_cell)). the new flop has QN only, so
# zero_low | full_cell = NAND(NAND(zero_low), full_cell_n).
set full_cell_n [eco_net full_cell_credit_n]
set flop_neighbour [nearest_scan_flop $eco_point clknet_leaf_*]
set flop [eco_scan_flop full_cell_credit_reg $flop_neighbour [[$block findBTerm spare_in] getNet] $full_cell_n]
set zero_high [and_tree $high_inputs full_cell_high]
set zero_low_n [eco_net full_cell_low_n]
set zero_low_inputs $low_inputs
if {[llength $zero_low_inputs] > 2} {
  set zero_low_inputs [list [and_tree [lrange $low_inputs 0 end-1] full_cell_low] [lindex $low_inputs end]]
}
eco_cell NAND2x1_ASAP7_75t_R full_cell_low_nand $eco_point \
  [dict create A [lindex $zero_low_inputs 0] B [lindex $zero_low_inputs 1] Y $zero_low_n]
set zero_low_or_full [eco_net full_cell_low_or_full]
eco_cell NAND2x1_ASAP7_75t_R full_cell_select $eco_point [dict create A $zero_low_n B $full_cell_n Y $zero_low_or_full]
connect_pin $compare A1 $zero_high
connect_pin $compare A2 $zero_low_or_full
foreach gate $dead_gates {
  set output [pin_net $gate Y]
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $output
}
puts "revision B: full_cell_credit_reg on [[pin_net $flop CLK] getName] ahead of [plain_name $flop_neighbour] in its chain"
eco_step edited

close_eco $source_db $flop $flop_neighbour
