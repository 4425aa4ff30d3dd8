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

Sign-off TS8 on T35's first final database failed parasitics on one net,
``clknet_0_u_stage.u_flags.gen_tone[237].tone_clk``: "1 of 27766 loaded
nets have no or partial parasitics". The database gives that net three
pins, a clock buffer's output and two loads (``net.tcl``), and the
extraction of every round from ``eco_2`` on lists two of them in its
``*CONN`` section (``eco_1``'s lists all three). The open-wire check of
the ECO, ``spef_opens.py``, groups the pins that a net's resistors join,
so a pin that the extraction leaves out altogether passes it.
``report_parasitic_annotation`` (``annot.tcl``, on ``ecoinput.odb`` and
its extraction) names that net among 41 partially annotated drivers, the
others being nets named as the flow's own buffers (STA-1652, see the
README), so it cannot stand as the check.

``flow/scripts/spef_unreached.py`` compares the database's pin count of
each routed net, written by ``pins.tcl``, with the pins of its ``*CONN``
section. On ``ecoinput.odb`` and ``ecoinput_slow.spef`` it names that net
alone (3 pins in the database, 2 in the extraction) and exits 1; on T35's
``eco_1`` and on R13d's ``ecocap`` it finds none of 27,743 and 80,317
nets. ``unreached.tcl`` runs the stage's ``reroute_unreached`` on
``ecoinput.odb``, which removes that net's wire.
