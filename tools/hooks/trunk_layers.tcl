# Clock trunk layers

# laypnr keeps one net on a layer range by its own set_net_routing, which OpenROAD
# lacks. The flow sets trunk_net and trunk_layers before it sources this hook.
set_net_routing -layers $trunk_layers $trunk_net
