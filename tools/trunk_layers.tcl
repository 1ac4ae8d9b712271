# The router gives the clock layers only to nets that reach no clock pin of
# any cell, and a clock gate's pin counts as one. The nets into the gates
# and behind them are held to the trunk's layers by name.
foreach name $::trunk_net_names {
  set_net_routing -layers $::trunk_layer_range $name
}

# A mending pass routes the trunk nets first and without timing, so that they
# take the trunk's layers before signal wires fill those tracks.
proc trunk_first {names} {
  return [list -first_nets $names -no_timing]
}
