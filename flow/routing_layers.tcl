# Signal layers and global-route capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries most pin access and Metal3 the local horizontals, so both
# are derated harder than the upper layers to keep detailed routing short.
# ROUTING_ADJUSTMENTS (layer and value pairs) overrides them for a variant.
set adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
if {[info exists ::env(ROUTING_ADJUSTMENTS)] && $::env(ROUTING_ADJUSTMENTS) ne ""} {
    set adjustments $::env(ROUTING_ADJUSTMENTS)
}
foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
