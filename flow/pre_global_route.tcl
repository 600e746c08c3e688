# Global routing capacity

# The floorplan's layer adjustments also steer the placer. For the router
# itself the layers above Metal3 get more room: at 0.3 on Metal4 the
# vertical wires between the SRAM bank and the position SRAMs overflowed at
# both ends of the routing slot. Metal2 and Metal3 stay nearly empty for
# the detailed router to reach the pins.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
set_global_routing_layer_adjustment TopMetal2 0.15


source [file join [file dirname [info script]] clock_balance.tcl]
