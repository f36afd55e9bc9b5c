# Global route: product rules, layer adjustments, clock trunks

source [file join [file dirname [info script]] rules.tcl]

# M6 and M7 lose every fifth track to the reservation already, so they take a
# smaller adjustment than the layers below.
set_global_routing_layer_adjustment M6-M7 0.20

source [file join [file dirname [info script]] clock_trunks.tcl]
