# ----------------------------------------------------------------------
# fastroute.tcl
# Global route layers and capacity
# ----------------------------------------------------------------------

set_global_routing_layer_adjustment M2-M7 0.25

# Signals on M2 to M7. The clock trees run on M6 (horizontal) and M5
# (vertical): the core_clk trunk leaves its east pin on M6 and the
# branches drop on M5, which has 19 ohm/um against 51 for the platform's
# clock estimate.
set_routing_layers -signal M2-M7
set_routing_layers -clock  M5-M6
