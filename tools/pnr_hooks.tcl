# Router settings

# Keep the normal effort, so that runs repeat at a fixed cost
set_effort normal

# Keep registers where their wires put them in timing-driven global placement
# Spreading registers along long late paths carried the lane position and clock-gate registers of
# the west band across the tile column to the east band.
set ::global_placement_options {-skip_register_spreading}

# Keep nets below a layer, for the routing stages' second tries
# The router's own net layer ranges serve here; the flow calls this where it exists.
proc route_nets_below {nets layer} {
    set_net_routing -layers M2-$layer {*}[lmap name $nets {get_nets $name}]
}
