# The RAM rows leave east-west wiring a single band across the core's middle, where the
# horizontal layers run out first. M2 and M4 keep more of their tracks for the global router.
# Steering horizontal wiring from M2 to M4 (0.25 and 0.10) and vertical wiring from M3 to M5
# (0.30 and 0.10) overflowed in that band, and so did 0.15 on both once the resync fences and the
# designed clock tree had grown the partition, by 11 edges at the west RAM pair. On the RTL with
# the gap NACK repeat, 0.10 on M2 and M4 left four edges of that band one track over after 30
# extra iterations while M4 was 22% used, so both keep 0.06.
set_global_routing_layer_adjustment M2 0.06
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.06
set_global_routing_layer_adjustment M5 0.25

# Hold is repaired once, on the routed database's extracted parasitics in the ECO stage. At this
# stage each hold buffer reroutes its neighbourhood, and 104 endpoints were still being repaired
# after 40 minutes, so only setup is repaired here.
set ::env(HOLD_SLACK_MARGIN) -1000
