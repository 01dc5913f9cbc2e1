# Global-route capacity by layer.
# In r09 the guides put about half of M2 and M3 to use while M5 and M6 stood near 30%, and
# detailed routing spent its time in the logic tiles where M3 peaked at 85 to 94%, among the cell
# pins that M2 and M3 must reach. More of M2 and M3 is kept back for pin access, so that longer
# connections climb to M4 to M6. M7 keeps the stock share, because a third of it is reserved.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.25

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
