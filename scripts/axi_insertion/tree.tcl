# estimated clock tree: a trunk of BUFx4 stages, then BUFx4 fanout levels of 16 under the trunk and every clock gate
proc sinks_of {net} {
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} { lappend sinks $pin }
  }
  return $sinks
}

proc buffer_net {net prefix} {
  set level 0
  while {[llength [set sinks [sinks_of $net]]] > 16} {
    set index 0
    foreach pin $sinks {
      if {$index % 16 == 0} {
        set name ${prefix}_${level}_$index
        make_instance $name [get_lib_cells */BUFx4_ASAP7_75t_R]
        set leaf [make_net ${name}_net]
        connect_pin $net $name/A
        connect_pin $leaf $name/Y
      }
      set pin_name [get_full_name $pin]
      disconnect_pin $net $pin
      connect_pin $leaf $pin_name
      incr index
    }
    incr level
  }
}

proc build_tree {port trunk_stages} {
  set root [get_nets $port]
  set sinks [sinks_of $root]
  set net $root
  if {$trunk_stages > 0} {
    foreach pin $sinks { disconnect_pin $root $pin }
    for {set stage 0} {$stage < $trunk_stages} {incr stage} {
      make_instance ${port}_trunk_$stage [get_lib_cells */BUFx4_ASAP7_75t_R]
      set next [make_net ${port}_trunk_net_$stage]
      connect_pin $net ${port}_trunk_$stage/A
      connect_pin $next ${port}_trunk_$stage/Y
      set net $next
    }
    foreach pin $sinks { connect_pin $net [get_full_name $pin] }
  }
  buffer_net $net ${port}_fan
  set gate 0
  foreach cell [get_cells -quiet -filter "ref_name =~ ICG*"] {
    set gated [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    buffer_net $gated ${port}_gate_$gate
    incr gate
  }
}
