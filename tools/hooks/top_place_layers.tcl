# laypnr: give the late long nets of the top's placement their layers (sourced by flow/top/place.tcl)
# set_net_routing is stored with the nets, so the tree's repairs, the global router and the routed
# repair keep to it as far as they can.
set_net_routing -layers $promoted_net_layers [get_nets $::late_long_nets]
set ::layers_given 1
