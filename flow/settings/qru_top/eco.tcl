# ECO stage
# rounds of repair and routing, each on the extraction of the one before
# (flow/scripts/eco.tcl); kept apart from route.tcl, so that a change here
# reruns the ECO stage alone
set eco_rounds 2
