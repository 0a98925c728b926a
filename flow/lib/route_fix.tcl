source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/flow.tcl
read_db $::env(FIX_DB)
set block [ord::get_db_block]

# nets named in the router's violations lose their wires, so that a new detailed route in another
# session routes them afresh from their guides around the wires that stay
set channel [open $::env(FIX_DRC)]
set report [read $channel]
close $channel
set nets [dict create]
set unnamed 0
foreach {line sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $report] {
  set found 0
  foreach source $sources {
    regsub {^net:} $source {} name
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
    set found 1
  }
  if {!$found} {
    incr unnamed
  }
}
if {[dict size $nets] == 0} {
  error "route fix: no signal net named in $::env(FIX_DRC)"
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "route fix: wires of $name removed"
}
puts "route fix: [dict size $nets] nets rerouted, $unnamed violations without a signal net"
write_db $::env(FIX_OUT)
