# the router can stop on a pin left without an access point next to a new cell (DRT-1231), on
# a net that the ECO did not touch. The nets of that pin's cell then lose their wires and the
# route is run again.
set route_log [file rootname $::env(DATABASE_OUT)].log

rename detailed_route detailed_route_once
proc detailed_route {args} {
  global route_log
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    if {![catch {detailed_route_once {*}$args} message]} return
    if {![string match *DRT-1231* $message]} { error $message }
    set file [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    set block [ord::get_db_block]
    set cleared 0
    foreach {line pin} $pins {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
      if {$inst eq "NULL"} { error "no cell for $pin" }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    if {!$cleared} { error "detailed route stopped on a pin without access point, and none was found in $route_log" }
    puts "detailed route attempt $attempt stopped on a pin without access point, nets cleared: $cleared"
  }
  error "detailed route stopped on pins without access points in every attempt"
}

