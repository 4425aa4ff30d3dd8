source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SETTINGS)/$level/cts.tcl
source $::env(FLOW_SETTINGS)/$level/route.tcl
source $::env(FLOW_SETTINGS)/$level/eco.tcl

# placement estimates of every net of a routed database, at the layer RC
# that the ECO's repair starts from (flow/scripts/eco_round.tcl), written as
# SPEF for each corner: ESTIMATE_SPEF with the corner's name added. The ECO
# compares them with the extraction of the same database. A session of its
# own, since estimating every net leaves the estimator tracking changes, and
# the ECO's repair then stopped on EST-0104 (inconsistent parasitics state)
# when the filler came out (probe p10).
read_kit_corners {slow fast}
read_db $::env(ESTIMATE_DB)
set ::SIGNOFF_MODE func
read_constraints_checked slow
set scale_estimates 1
set_layer_estimates {slow fast}
est::set_parasitics_src placement
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
foreach corner {slow fast} {
  set file [file rootname $::env(ESTIMATE_SPEF)]_$corner.spef
  if {![file exists $file]} {
    error "eco_estimate: $file not written"
  }
}
