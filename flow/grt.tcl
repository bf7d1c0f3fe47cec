# Global route setup

# Keep clock nets on M5 to M7
set_routing_layers -signal M2-M7 -clock M5-M7

# Open the horizontal layers over the CDF banks
# Overflow at the stock 0.25 was all horizontal, over and beside bank 4 of
# both rows, where M6 is the only horizontal layer above the macros and the
# central band carries the rest on M2 and M4. Chip-wide usage was under 20%.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.25

# Repair with margins for extraction
# On the first full pass, extracted parasitics took 21 ps of setup from the
# paths repaired here and left data slews up to 23% over the limit, so the
# repair after global route aims that far inside them.
set ::env(SETUP_SLACK_MARGIN) $::env(ESKER_GRT_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ESKER_GRT_HOLD_MARGIN)
set ::env(SLEW_MARGIN) $::env(ESKER_GRT_SLEW_MARGIN)
