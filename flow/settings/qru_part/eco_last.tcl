# Last ECO round (flow/scripts/eco_last.tcl)
# scan flops that the round sizes up to their stronger twin where they
# launch a path under the ECO's setup margin
set flop_size_up {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
