Hand-off H3: excerpts
=====================

Generated files, copied unchanged from the hand-off set that ``make -j2
-k signoff THREADS=9 FLOW_CPUS=0-8 SIGNOFF_JOBS=6`` wrote in a fresh clone
of commit 36fdc93 (``mk/handoff.mk`` and the scripts in
``scripts/handoff``, run 20:00 to 20:05 UTC on 2026-12-25), on T36 with
R13e and sign-off runs TS11 and S17:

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
  (``make -f mk/own_layout.mk clock-flat``), whose two failures on the
  top's own clock stand in signoff/pending.

The databases, GDS, netlists, views and parasitics of the set stay in the
build folder; the manifest gives their hashes. The set has 74 files, each
naming commit 36fdc93, and all ten provenance claims pass.
