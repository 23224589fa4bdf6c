source flow/settings.tcl

# deliberately wrong: signals on TopMetal1 and a denser core than the specification's
set max_routing_layer TopMetal1
set utilization 0.60
