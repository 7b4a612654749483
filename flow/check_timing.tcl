# The resets are asynchronous inputs, timed by set_max_delay alone and deliberately without an input delay,
# so OpenSTA lists them and the first synchroniser stages that they reach.
set asynchronous_inputs {rst_n hresetn}
set bounded {}
foreach pin [get_fanout -from [get_ports $asynchronous_inputs] -endpoints_only -flat] {
  lappend bounded [get_full_name $pin]
}

set problems 0
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects {}
  foreach object [lrange $problem 1 end] {
    if {$object ni $asynchronous_inputs && $object ni $bounded} {
      lappend objects $object
    }
  }
  if {![llength $objects]} {
    continue
  }
  puts "check_setup: [lindex $problem 0]"
  foreach object [lrange $objects 0 19] {
    puts "  $object"
  }
  incr problems
}
if {$problems} {
  utl::error FLW 40 "the constraints leave $problems kinds of problem (above)"
}
