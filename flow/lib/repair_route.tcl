source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/flow.tcl
read_db $::env(ROUTE_DB)
set_thread_count $route_threads
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
set prefix $::env(ROUTE_REPORTS)
set block [ord::get_db_block]

# the router can stop with DRT-1231 on a pin that no edit touched, far from every change
# (u_credit_pending.g_word[58].amount[14]_reg/D in the lane's ECO). the nets of those pins lose
# their wires, the database is written back, and the caller starts a new session: a second route
# in the stopped session left 40 shorts beside the edits that no further call in it cleared, and a
# new session routed them to none.
if {[catch {tee -file $prefix.route.log "detailed_route -output_drc $prefix.drc.rpt -verbose 1"} message]} {
  set text [read [set channel [open $prefix.route.log]]]
  close $channel
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$message ne "DRT-1231" || $pins eq {}} {
    error $message
  }
  foreach {line name} $pins {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "route: wires of [$net getName] removed for the access of $name"
  }
  write_db $::env(ROUTE_DB)
  exit 3
}
puts "route: [drt::detailed_route_num_drvs] DRC violations"
check_antennas -report_file $prefix.antennas.rpt
write_db $::env(ROUTE_OUT)
