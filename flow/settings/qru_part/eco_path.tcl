# Path ECO round (flow/scripts/eco_path.tcl)
# setup paths that the round rebuilds: under this slack, ns, on the
# extraction of the round's source
set path_margin 0.10
# a buffer driving only another buffer over less than this load, pF, is
# taken out (the series on R13d's worst generator paths drive 3 to 6 fF)
set chain_load_limit 0.010
# a buffer of this cell goes beside a gate that drives at least
# weak_load_limit, pF, at a slew of at least weak_slew_limit, ns (on R13d's
# worst paths 25 to 47 fF at 0.41 to 0.67 ns)
set weak_driver_buffer sg13g2_buf_4
set weak_load_limit 0.020
set weak_slew_limit 0.35
# setup passes of the round after the rebuild, while the view reads under
# the ECO's margin
set path_setup_passes 2
