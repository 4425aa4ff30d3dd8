Hand-off H2: excerpts
=====================

Generated files, copied unchanged from the hand-off set that ``make -k
signoff THREADS=8 SIGNOFF_JOBS=8`` wrote in a fresh clone of commit
e84459a (``mk/handoff.mk`` and the scripts in ``scripts/handoff``, run
14:19 to 14:23 UTC on 2026-12-25), on T35 with R13d and sign-off runs
TS10 and S16:

* ``MANIFEST.txt``: every file of the set with its hash, commit and
  command (``scripts/handoff/manifest.py``),
* ``provenance.txt``: the ten provenance claims and the hashes they rest
  on (``scripts/handoff/provenance.py``),
* ``qru_part-timing-summary.txt``, ``qru_top-timing-summary.txt``: each
  level's sign-off slacks, limit pins and port budgets by mode and corner
  (``scripts/handoff/timing_summary.py``),
* ``qru_part-spef_scale.txt``, ``qru_top-spef_scale.txt``: each level's
  extraction at slow, typical and fast against the typical one
  (``scripts/handoff/spef_scale.py``),
* ``clock_flat.txt``: the flat clock check's summary
  (``make -f mk/own_layout.mk clock-flat``), whose two failures stand in
  signoff/pending.

The databases, GDS, netlists, views and parasitics of the set stay in the
build folder; the manifest gives their hashes.
