# Settings of a change in metal only on the routed database of release 1.3

# Layers of the global route of its nets, so that the masks above can stay
set metal_eco_layers M2-M5
