# Keeps the nets that an ECO routes anew to the layers below those that it
# holds: laypnr's set_net_routing limits each net's layers, which global
# routing and the detailed router's guides then follow.
proc eco_route_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}
