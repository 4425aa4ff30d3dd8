Probe p19: the slew miss at a staging bank's address pin
========================================================

T35's ECO rounds 1 and 2 each ended with one fault: the worst-pin slew
report names ``u_stage_row.u_macro/A_ADDR[3]`` at 0.65 ns against the
bank's 0.60 ns. Both scripts read round 1's database of T35
(``eco_1.odb``, linked as ``route.odb`` in ``LEVEL_BUILD``, with
``eco_1_slow.spef`` and ``eco_1_fast.spef`` as ``route_slow.spef`` and
``route_fast.spef``), with ``LEVEL=qru_top`` and ``PART_BUILD`` at the
partition's build folder, at commit 1159a24's flow plus the new stage's
files, one thread.

* ``driver.tcl``: the pin's net ``row_address[3]`` is driven by
  ``_16197_/Y``, an ``sg13g2_o21ai_1``; the kit has no stronger
  ``o21ai``, so sizing the driver cannot help.
* ``inputs.tcl``: ``buffer_macro_inputs`` of ``flow/scripts/eco_inputs.tcl``
  reads 572 staging-bank input pins, finds that one at 0.649 ns over the
  threshold of 0.536 ns, and inserts an ``sg13g2_buf_4`` before it. With
  the fillers taken out and the other cells locked, as in the round, the
  legaliser places it 53.2 um from the pin, the first free site outside
  the bank's keepout.
