# laypnr's own forms of steps of the layout stages from the clock tree on;
# flow/route_common.tcl holds the plain forms that these replace

# the tree builder turns a latency set on a clock pin into skew of the tree, then drops the latency
proc lead_clock_pins {pins lead} {
  foreach pin $pins {
    set_clock_latency -$lead [get_pins $pin]
  }
  puts "clock tree: [llength $pins] memory clock pins lead the tree by $lead ns"
}

# skew bounded, or the builder spends it on timing; buffers only, so that every leaf keeps its polarity
proc clock_tree_options {skew} {
  return [list -max_skew $skew -no_inverters -latency_as_skew]
}
