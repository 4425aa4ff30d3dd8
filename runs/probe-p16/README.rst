Probe p16: the ECO's buffer-series guard
========================================

``series.sh SOURCE_ODB ROUND_ODB WORK_DIR`` runs the procedure
``new_buffer_series`` of ``flow/scripts/eco_round.tcl`` on a routed ECO
round, counting as added every cell that is not in the database the round
started from. Run with the procedure as committed with this file, on
R13's partition, one thread:

* R13's ``route.odb`` against itself: ``SERIES 0 {} 0``;
* round 1 of R13's ECO run again on the plain loop (the database whose
  worst path carries the 46 rebuffers, copied before it was overwritten)
  against ``route.odb``: ``SERIES 46 rebuffer35579 333``, the chain from
  ``u_seq.size[2]_reg`` to ``u_seq.bank_address[13]_reg``.

So the guard finds the chain that it is there to stop, on the database
that had it, and nothing on a database without added cells.

``cap.tcl`` reads a partition database and its slow extraction (named
``route.odb`` and ``route_slow.spef`` in ``LEVEL_BUILD``, here links to
R13c's ``ecolast.odb`` and ``ecolast_slow.spef``) as the flow's sessions
do, and reports the net on ``u_r_odd.u_macro/A_DOUT[31]`` and the pins
over a capacitance limit. On R13c it lists that bank pin at 0.06 pF with
slack -0.00 (VIOLATED): the net ``bank_read_data[223]`` has the bank
output and ``wire33108/A`` (``sg13g2_buf_4``) as its two pins. Run from
the repository's root with ``FLOW_SETTINGS=flow/settings
FLOW_SCRIPTS=flow/scripts THREADS=1 LEVEL=qru_part LEVEL_BUILD=<folder>
PART_BUILD=<folder> openroad -no_init -exit runs/probe-p16/cap.tcl``.
