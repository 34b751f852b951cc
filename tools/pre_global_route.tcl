# LAYERS OF THE FILL BUS
# Nets that repair puts behind new buffers take the range over.
set_net_routing -layers $::env(FILL_BUS_LAYERS) [lmap net $fill_bus_nets { $net getName }]
