# Global routing layers and their adjustments for mgt_top
# Over the master SRAMs only M6 runs east to west, and over the partitions
# only M7 is free. The platform's 25% reserve on every layer left the strip
# some 2,000 tracks short, mostly at the dense macro's pin column, while the
# detailed router finished the same routes without a marker. Every layer
# keeps 10%.
set_global_routing_layer_adjustment M2-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
