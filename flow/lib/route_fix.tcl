source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/flow.tcl
read_db $::env(FIX_DB)
set block [ord::get_db_block]

# clear: the nets named in the router's violations lose their wires, so that the next session routes
# them afresh from their guides around the wires that stay
if {$::env(FIX_STEP) eq "clear"} {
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
  puts "route fix: [dict size $nets] nets cleared, $unnamed violations without a signal net"
  write_db $::env(FIX_OUT)
  exit
}

# route: a capped detailed route of the cleared nets
set_thread_count $route_threads
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
detailed_route -output_drc $::env(FIX_DRC) -verbose 1 -droute_end_iter $::env(FIX_ITERATIONS)
puts "route fix: [drt::detailed_route_num_drvs] DRC violations"
write_db $::env(FIX_OUT)
