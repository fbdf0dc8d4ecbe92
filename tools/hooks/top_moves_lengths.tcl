# laypnr: hold the nets that the top's moves stage routes again to their length, on wider layers
# (sourced by flow/top/moves.tcl)
# set_net_routing -max_length lets such nets go first and give way last; -reset drops the layers
# that placement gave the late long nets, so that the new range stands alone.
dict for {name keep} $::short_nets {
    set_net_routing -reset [get_nets $name]
    set_net_routing -layers $::short_net_layers -max_length $keep [get_nets $name]
}
