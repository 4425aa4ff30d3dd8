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
