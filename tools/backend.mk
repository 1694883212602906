# BACK END
# The place-and-route tool's own command that holds chosen nets to a range of routing layers. The route stage gives
# it the range and the clock nets above the leaf buffers.
export NET_LAYER_COMMAND := set_net_routing -layers
