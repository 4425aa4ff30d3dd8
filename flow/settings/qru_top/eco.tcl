# ECO stage
# rounds of repair and routing, each on the extraction of the one before
# (flow/scripts/eco.tcl); kept apart from route.tcl, so that a change here
# reruns the ECO stage alone
set eco_rounds 2
# Passes of each incremental route. T26's first round read 12,543, 1,718,
# 1,427, 243, 103, 65 and 57 violations in its first seven passes, and the
# router's reports of the seventh and eighth passes list the same 57
# violations at the same places: none lies within 2 um of a cell that the
# round changed (probe P6); they sit where the routes that the round removed
# cross the strip under u_stage_col, which placement left 98% full (30 x 30 um
# at x = 2,580 um, y = 1,465 um). Each later pass took 5 to 7 minutes for
# nothing, and each round calls the router up to seven times, so the top's
# ECO stops each route after eight passes. What is left is listed as a fault
# and judged by sign-off; the cause is placement's, and is mended there.
set drt_end_iteration 8
