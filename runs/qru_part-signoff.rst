Partition sign-off
==================

Run S1 is ``signoff run signoff/qru_part.toml -j 6`` on the routed partition
(final database and GDS of run R1, commit b26fbf1, build folder ``build``).
It took 90 minutes, most of it the DRC decks (5,420 s). The verdict was
SIGNOFF FAIL: 24 checks passed, structure, slack, electrical and record
failed, and size is open.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    OPEN  size         1 of 2 items passed, 27 s
    FAIL  structure    5 of 6 items passed, 76 s
    PASS  placement    3 of 3 items passed, 141 s
    PASS  antenna      1 of 1 items passed, 163 s
    PASS  coverage     3 of 3 items passed, 187 s
    PASS  crossings    2 of 2 items passed, 220 s
    PASS  grid         7 of 7 items passed, 237 s
    PASS  equiv        6 of 6 items passed, 304 s
    PASS  bench        13 of 13 items passed, 304 s
    PASS  parasitics   3 of 3 items passed, 420 s
    FAIL  electrical   10 of 19 items passed, 420 s
    FAIL  slack        41 of 42 items passed, 423 s
    PASS  corners      12 of 12 items passed, 424 s
    PASS  exceptions   3 of 3 items passed, 688 s
    PASS  constrained  19 of 19 items passed, 708 s
    PASS  macros       7 of 7 items passed, 738 s
    PASS  clocks       10 of 10 items passed, 747 s
    PASS  sdc          22 of 22 items passed, 775 s
    PASS  routing      6 of 6 items passed, 1410 s
    PASS  lvs          10 of 10 items passed, 1602 s
    PASS  gatesim      20 of 20 items passed, 1682 s
    PASS  power        3 of 3 items passed, 1779 s
    PASS  ir           2 of 2 items passed, 1972 s
    PASS  rtl          7 of 7 items passed, 2173 s
    PASS  mutants      2 of 2 items passed, 3045 s
    PASS  drc          3 of 3 items passed, 5420 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s

Results
-------

DRC (0 violations, density not checked by sign-off), LVS, routing, antennas, the grid, static IR drop, power,
gate-level simulation, equivalence, crossings, coverage and mutants passed.

================================== ==============================================
figure                             S1
================================== ==============================================
setup, func, slow (max RC)         -0.805 ns, 186 of 11,707 endpoints
hold, worst corner                 +0.023 ns (fast)
clock latency, slow                2.065 ns, skew 0.332 ns, slew 66 ps
static IR drop                     0.04% (0.48 mV), ideal supplies on the
                                   TopMetal1 pins
power, workload                    50.6 mW (clock 19.4 mW)
placed cells, cell area            80,372, 1,120,055 um2
standard cells over core less      56.8% (1,120,055 of 1,972,395 um2)
banks
wire length                        4.15 m, 576,240 vias
================================== ==============================================

The misses:

* structure: ``test_mode`` is an unread input of the partition. It is now
  listed under ``[[allow]]`` with its reason, so the next run passes here.
* slack: setup is the routed database's. The ECO's repair, which reached
  +0.003 ns on nominal parasitics, could not be routed (Partition routing,
  section ECO). The slow corner's maximum RC (nominal capacitance times
  1.12) costs about 0.25 ns more than the flow's nominal extraction
  (-0.558 ns).
* electrical: 147 pins over the 1.5 ns slew limit at slow with maximum RC
  (worst 1.769 ns), the banks' A_DOUT pins loaded up to 86.85 fF against
  their 64 fF limit, and 165 ports that meet logic without a buffer. The
  flow puts no buffer on the ports, and repairs slew on nominal RC.
* record: runs/signoff.csv has no row yet, because S1 ran without
  ``--record``.
* size: the synthesised size, open since the trial netlist.

The IR drop is taken with the supplies ideal at every TopMetal1 pin, which
is how the top feeds the partition, so it leaves out the top's own drop.

Second run
----------

Run S2 is ``signoff run signoff/qru_part.toml -j 6 --record`` on the
second pass (R2, flow of commit 2380b0c, build folder ``build``) at commit 5f62d89, with the bench's
eleven runs. It took 97 minutes, most of it the DRC decks with the kit's
extra rules (5,827 s), and wrote the partition's rows of
runs/signoff.csv. Every check passed except size, slack and electrical,
which stand in signoff/pending, and record, which failed only because the
pending row for the missing record was still listed. That row is now
removed, so the same inputs give SIGNOFF OPEN.

::

    OPEN  electrical   17 of 19 items passed, 623 s
            fail slew/func/slow_1p08V_125C: 52 pins over; worst _116689_/A2 1.716 ns (at most 1.5)
    OPEN  slack        41 of 42 items passed, 627 s
            fail setup/func/slow_1p08V_125C: -0.51515 ns (at least 0), u_seq.size[1]_reg/Q to u_seq.bank_write_data[197]_reg/D; 33 of 11707 endpoints miss, by 4.344 ns in all
    PASS  drc          3 of 3 items passed, 5827 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row qru_part:record: remove the row

================================== ================== ==================
figure                             S1 (R1)            S2 (R2)
================================== ================== ==================
setup, func, slow (max RC)         -0.805 ns, 186     -0.515 ns, 33
                                   endpoints          endpoints
hold, worst corner                 +0.023 ns          +0.012 ns
slew over 1.5 ns (slow, max RC)    147 pins, worst    52 pins, worst
                                   1.769 ns           1.716 ns
bank output loads over 64 fF       9                  0
ports without a buffer             165                0
clock latency, skew (slow)         2.065, 0.332 ns    2.050, 0.335 ns
placed cells, cell area            80,372,            80,567,
                                   1,120,055 um2      1,131,580 um2
standard cells over core less      56.8%              57.4%
banks
power, workload                    50.6 mW            50.7 mW
static IR drop                     0.04%              0.04%
mutants caught, all and control    90%, 90%           90%, 90%
================================== ================== ==================

The worst path now runs from ``u_seq.size[1]_reg`` through two
``sg13g2_buf_1`` fanout buffers on 0.15 to 0.17 pF (0.95 and 1.08 ns),
then through ``a221oi_1``, ``a21oi_1`` and ``o21ai_1`` cells on 47 to 61 fF,
which have no larger size in the kit. Sizing alone cannot repair them,
and the buf_1 buffers came from electrical repair at placement, where their
loads were estimated lighter. The slew misses are flop outputs and gates
1 to 14% over the limit on long wires; repair kept 20% clear of the limit
on nominal wires, and the detailed routes and the 12% of maximum RC took
that up.

Third run
---------

S3 is ``signoff run signoff/qru_part.toml --record`` at commit d80711a on
the same routed partition R2, with the testbench whose short_reset now
restarts eight pairs of joins (Top-level testbench, section Mutants). It
ran on five cores beside the top's routing and took 145 minutes. The
verdict is SIGNOFF OPEN: 27 checks pass, and slack and electrical are
open on the rows of signoff/pending, with the same figures as S2
(-0.515 ns on 33 endpoints, 52 slew pins up to 1.716 ns). The size check
now passes against the corrected ceiling of 120,000 cells, and the outline
goal of 3,072,000 um2 passes.

================================== ================== ==================
figure                             S2                 S3
================================== ================== ==================
mutants caught, all                27 of 30 (90%)     27 of 30 (90%)
mutants caught, control logic      18 of 20 (90%)     19 of 20 (95%)
survivors                          10, 21, 30, 98,    10, 21, 30, 111
                                   111
================================== ================== ==================

Mutant 98 (the bank-3 read tag without its reset) is now caught by the
restart train. The four survivors are those that the testbench document
argues change nothing at the ports (10, 21, 30) or only the number of
bank reads within the bounds (111).


Fourth run
----------

S4 is ``signoff run signoff/qru_part.toml --record -j 6`` on R4, the
partition built by ``make flow-part`` from an empty folder with the ECO
stage in the chain (commit 182f5f5 for the views, 9b7390a for the layout).
It ran on eight cores beside the ECO trial E10. The checks that read the
layout fail on one defect of the ECO stage: the router of the ECO session
left 65 clock-tree nets in pieces.

::

    FAIL  parasitics   0 of 3 items passed, 793 s
            fail slow_1p08V_125C: 65 of 80713 loaded nets have no or partial parasitics (unrouted or open?): clknet_7_9_0_clk_regs, ...
    OPEN  electrical   15 of 19 items passed, 793 s
            fail slew/func/slow_1p08V_125C: 23 pins over; worst place28737/A 2.073 ns (at most 1.5), place28735/A 2.072 ns (at most 1.5)
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst load_slew36141/X 322.7 fF (at most 300), load_slew36095/X 309.2 fF (at most 300)
    OPEN  slack        41 of 42 items passed, 805 s
            fail setup/func/slow_1p08V_125C: -0.4982 ns (at least 0), u_rotgen.x_4[4]_reg/Q to u_rotgen.seed_5[3]_reg/D; 21 of 11707 endpoints miss, by 4.141 ns in all
    FAIL  lvs          9 of 10 items passed, 1424 s
            fail opens: 65 opens: clknet_7_18_0_clk_regs is in 2 pieces, the smallest with clkbuf_leaf_23_clk_regs/A (268.08, 515.97), ...
    FAIL  routing      4 of 7 items passed, 1590 s
            fail opens: 65 of 80718 signal nets open: clknet_7_9_0_clk_regs (clkbuf_leaf_68_clk_regs/A on Metal1 at 126.530 742.565 um does not reach clkbuf_7_9_0_clk_regs/X), ...
            fail rules/Min_Area/Metal4: 52 in .../routing/violations.txt: clknet_1_0_0_clk at 727.680 603.540 um, ...
            fail rules/Min_Area/Metal5: 72 in .../routing/violations.txt: clknet_0_buffer_clk[0] at 604.800 855.540 um, ...

    FAIL  drc          3 of 5 items passed, 3701 s
            fail rule/M4.d: 52 of 'Min. Metal4 area (µm²) = 0.144' at (1210.08, 1253.28) in qru_part, ...
            fail rule/M5.d: 72 of 'Min. Metal5 area (µm²) = 0.144' at (1389.60, 730.80) in qru_part, ...
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL qru_part (not signed off): 23 passed; failed: routing, drc, lvs, parasitics; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

S4 took 3,714 s and wrote the partition's rows of ``runs/signoff.csv``.
Bench, coverage, mutants (the same draw and survivors as S3), equivalence,
gate-level simulation, structure, constraints, clocks, power (50.55 mW)
and IR drop pass, and hold passes at +0.043 ns.

Each of the 65 nets carries the clock tree's non-default rule; R4 has
341 such nets. In ``route.odb`` the net ``clknet_7_9_0_clk_regs`` reaches
its sinks ``clkbuf_leaf_68_clk_regs`` and ``clkbuf_leaf_63_clk_regs``
through Metal4 runs at x = 126.24 um (700.98 to 742.56 um) and
x = 137.76 um (700.98 to 708.96 um). In ``final.odb`` the via stacks at
both ends are still there, but the runs between them are gone, and the
single points left on Metal4 and Metal5 are the Min_Area violations. The
five cells of that net keep the master, place and orientation they had
in ``route.odb``, so the stage did not remove its wire: the router of the
ECO session took it up and wrote it back in part. The
extraction of ``route.odb`` joins every net (0 of 80,543 nets open by
``flow/scripts/spef_opens.py``); that of ``eco.odb`` has the same 65 nets
open as sign-off found, and E10, which repaired other cells, left the same
65 nets open after its first route. The slack and slew figures of S4 rest
on clock nets with part of their wire missing, and are not compared with
S3's.

The ECO stage now finds such nets on its own extraction and routes them
again (commit c8aee26, run E10).

Partial run on E10
------------------

S5p is ``signoff run signoff/qru_part.toml --only
parasitics,routing,lvs,slack,electrical,antenna --out /var/cache/qru/s5p
-j 10`` at commit 409d3bc on the final database of the ECO trial E10
(R4's route with the stage that routes open nets again). It took 963 s:

::

    PASS  antenna      1 of 1 items passed, 92 s
    PASS  parasitics   3 of 3 items passed, 201 s
    OPEN  electrical   15 of 19 items passed, 202 s
            fail slew/func/slow_1p08V_125C: 23 pins over; worst place28737/A 2.036 ns (at most 1.5), place28735/A 2.036 ns (at most 1.5)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew36141/X 315.9 fF (at most 300)
    OPEN  slack        41 of 42 items passed, 202 s
            fail setup/func/slow_1p08V_125C: -0.52835 ns (at least 0), u_rotgen.x_4[5]_reg/Q to u_rotgen.seed_5[3]_reg/D; 23 of 11707 endpoints miss, by 4.816 ns in all
    PASS  routing      6 of 6 items passed, 580 s
    PASS  lvs          10 of 10 items passed, 960 s
    SIGNOFF PARTIAL qru_part (not signed off): 4 passed; open: slack, electrical; not run: ...

Hold is +0.056 ns at the fast corner in both modes. The opens of S4 are
gone, and the checks that S5p left out (DRC, gate-level simulation,
equivalence, power and the rest) were not run on E10, so it is not a
sign-off of E10. Setup is 0.013 ns worse than S3's on R2 without the ECO,
and the worst path is now the generator's, the one the ECO's repair
loaded. The slew misses fell from S3's 52 to 23, but the worst of them
rose from 1.716 to 2.036 ns.

Fifth run
---------

S5 is ``signoff run signoff/qru_part.toml --record -j 5`` at commit
4b35bc4 on R5, the partition of ``make flow-part`` with R4's stages and
the ECO stage that routes open nets again (Partition route, section Third
pass). It ran beside the top's run T23, R6 and CI, and took 5,497 s, most
of it in DRC::

    OPEN  electrical   15 of 19 items passed, 1023 s
            fail slew/func/slow_1p08V_125C: 23 pins over; worst place28737/A 2.036 ns (at most 1.5), place28735/A 2.036 ns (at most 1.5)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew36141/X 315.9 fF (at most 300)
    OPEN  slack        41 of 42 items passed, 1028 s
            fail setup/func/slow_1p08V_125C: -0.52835 ns (at least 0), u_rotgen.x_4[5]_reg/Q to u_rotgen.seed_5[3]_reg/D; 23 of 11707 endpoints miss, by 4.816 ns in all
    PASS  lvs          10 of 10 items passed, 2211 s
    PASS  gatesim      22 of 22 items passed, 3639 s
    PASS  mutants      2 of 2 items passed, 4377 s
    PASS  drc          3 of 3 items passed, 5497 s
    SIGNOFF OPEN qru_part (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every check but slack and electrical passes, and those two stand in
signoff/pending. The timing figures equal S5p's on E10: setup -0.528 ns on
23 endpoints, all of them ``u_rotgen.seed_5`` and ``u_rotgen.seed_square_5``
behind the normalisation's priority loop; hold +0.056 ns (fast); 23 slew
pins, the worst behind buffers that the ECO's first round inserted on
nets it saw without wires (``place28737/A`` and ``place28735/A`` at
2.036 ns, the A_DIN pins of bank ``u_r_even`` at up to 0.79 ns against
0.60 ns); one driver at 315.9 fF. Power is 50.73 mW, static IR drop
0.04%, and the mutants 27 of 30 and 19 of 20, the survivors being those of
S3 and S4 (10, 21, 30 and 111, Top-level testbench, section Mutants).
S5 wrote the partition's rows of ``runs/signoff.csv``.

Partial run on R6
-----------------

S6p is ``signoff run signoff/qru_part.toml --only
parasitics,routing,lvs,slack,electrical,antenna --out /var/cache/qru/s6p
-j 3`` at commit 0f2e528 on R6 (the normalisation's tree count, hold
repair last in the tree stage, the two-round ECO), started with the whole
run S6 to give the timing answer early. It took 1,533 s::

    PASS  antenna      1 of 1 items passed, 150 s
    OPEN  electrical   17 of 19 items passed, 589 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_r_odd.u_macro/A_DIN[46] 0.5987 ns (at most 0.5952)
            fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_r_odd.u_macro/A_DIN[46] 0.5987 ns (at most 0.5952)
    PASS  parasitics   3 of 3 items passed, 590 s
    FAIL  slack        42 of 43 items passed, 592 s
            fail pending/*: nothing fails under the pending row qru_part:slack: remove the row
    PASS  routing      6 of 6 items passed, 921 s
    PASS  lvs          10 of 10 items passed, 1533 s

Setup and hold pass in every mode and corner for the first time: setup
+0.124 ns at func slow (``u_r_even.u_macro/A_DOUT[55]`` to
``u_seq.captured[183]_reg``, a bank read), hold +0.040 ns at func fast
(``u_seq.captured[59]_reg`` to ``u_seq.g_buffer[2].held[60]_reg/SCD``).
The slack check fails only on its pending row, which no longer covers a
miss, so the row was removed (commit 0f88781) and the whole run S6 was
started again without it. The one electrical miss is a bank input,
``A_DIN[46]`` of ``u_r_odd``, 3.5 ps over the bank's 0.595 ns slew limit;
loads, fanout and port buffers pass. S5 on R5 had setup -0.528 ns on 23
endpoints and 23 slew pins.

Sixth run
---------

S6 is ``signoff run signoff/qru_part.toml --record -j 12`` at commit
0f88781 (flow and RTL of 0f2e528, the pending row ``qru_part:slack``
removed after S6p) on R6. A first start at 0f2e528 was stopped after
S6p had shown that its slack check would fail on that stale row. S6 took
4,050 s, most of it in DRC::

    OPEN  electrical   ... fail slew/func/slow_1p08V_125C: 1 pins over; worst u_r_odd.u_macro/A_DIN[46] 0.5987 ns (at most 0.5952)
    PASS  slack
    PASS  gatesim      22 of 22 items passed, 837 s
    PASS  mutants      2 of 2 items passed, 927 s
    PASS  lvs          10 of 10 items passed, 1482 s
    PASS  drc          3 of 3 items passed, 4050 s
    SIGNOFF OPEN qru_part (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.124 ns and hold +0.040 ns as in S6p; power 51.29 mW, static IR
drop 0.06%, 70,423 synthesised cells, mutants 27 of 30 and 19 of 20 (the
survivors of S3 to S5). The one open item is the bank input pin of S6p,
3.5 ps over its slew limit, which stands in signoff/pending. S6 wrote
the partition's rows of ``runs/signoff.csv``.

Eighth run
----------

S8 is ``signoff run signoff/qru_part.toml --record -j 7`` at commit
f068a4e (flow and RTL of f4feacf, the pending row ``qru_part:electrical``
removed because R8's ECO extraction read no slew pin) on R8, beside the
top's run T25. It took 2,309 s::

    PASS  electrical   19 of 19 items passed, 236 s
    PASS  slack        42 of 42 items passed, 237 s
    PASS  gatesim      22 of 22 items passed, 567 s
    PASS  lvs          10 of 10 items passed, 735 s
    PASS  mutants      2 of 2 items passed, 954 s
    PASS  drc          3 of 3 items passed, 2309 s
    SIGNOFF PASS qru_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.115 ns, hold +0.064 ns, power 51.30 mW, 70,423 synthesised
cells. The mutant survivors are 10, 21, 31 and 111 (31 is ``lane_pipe``
without reset, argued as mutant 30 of the earlier draws in Top-level
testbench, section Mutants). S8 wrote the partition's rows of
``runs/signoff.csv``. Run 7 (S7) was planned on R7 and never ran.

Ninth run
---------

S9 is ``taskset -c 0-6 signoff run signoff/qru_part.toml --record -j 6`` at
commit 6fb8cfe on R9 (build folder ``/var/cache/qru/build-r9``), beside
the top T26's routes and ECO. It took 5,104 s, most of it the DRC deck
with the extra rules on one core (5,088 s)::

    PASS  slack        42 of 42 items passed, 435 s
    PASS  electrical   19 of 19 items passed, 426 s
    PASS  routing      6 of 6 items passed, 1303 s
    PASS  lvs          10 of 10 items passed, 1560 s
    PASS  gatesim      22 of 22 items passed, 1747 s
    PASS  mutants      2 of 2 items passed, 2396 s
    PASS  drc          3 of 3 items passed, 5088 s
    SIGNOFF PASS qru_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are S8's to the last digit: setup +0.11541 ns, hold
+0.064011 ns, 24,362 timed endpoints, power 51.305 mW, 70,423 synthesised
cells, 4,099,300 um of wire, and the same four mutant survivors (10, 21,
31, 111), so the rows that it wrote to runs/signoff.csv are unchanged.
``make scan-shift-part`` on R9's final netlist passed its four chains of
1,392 to 1,393 flops.

Tenth run
---------

S10 is ``signoff run signoff/qru_part.toml --record -j 6`` at commit
96320b7 on R9 (build folder ``/var/cache/qru/build-t28``, which holds a
copy of R9's partition stages; no partition input changed after R9), beside
the top T28's placement trials and route. It was run because the top's
``levels`` check read S9 as older than the top's RTL files of commit
520cb83 (sign-off TS3). It took 5,144 s, most of it the DRC deck on one
core::

    PASS  electrical   19 of 19 items passed, 448 s
    PASS  slack        42 of 42 items passed, 450 s
    PASS  routing      6 of 6 items passed, 1288 s
    PASS  lvs          10 of 10 items passed, 1655 s
    PASS  gatesim      22 of 22 items passed, 1677 s
    PASS  mutants      2 of 2 items passed, 2313 s
    PASS  drc          3 of 3 items passed, 5144 s
    SIGNOFF PASS qru_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are S9's to the last digit (setup +0.11541 ns, hold
+0.064011 ns, 24,362 timed endpoints, power 51.305 mW, 70,423 synthesised
cells, 4,099,300 um of wire) with the same mutant survivors (10, 21, 31,
111), so runs/signoff.csv is unchanged.

Eleventh run
------------

S11 is ``signoff run signoff/qru_part.toml --record -j 12`` (pinned to
cores 0 to 11) at commit 583cb4c on R11, the partition built from an
empty folder with the ECO that judges its repairs on its own extraction
(Partition clock tree and routing, section Fifth pass). The top T31's
route ran beside it on three other cores. It took about 2,330 s, most of
it the DRC deck::

    PASS  electrical   19 of 19 items passed, 126 s
    PASS  slack        42 of 42 items passed, 129 s
    PASS  gatesim      22 of 22 items passed, 423 s
    PASS  routing      6 of 6 items passed, 504 s
    PASS  mutants      2 of 2 items passed, 505 s
    PASS  lvs          10 of 10 items passed, 725 s
    PASS  drc          3 of 3 items passed, 2274 s
    SIGNOFF PASS qru_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.11426 ns (S10 +0.11541), hold +0.065639 ns (+0.064011), 24,362
timed endpoints, power 51.307 mW, 70,423 synthesised cells, 4,099,590 um
of wire and 1,133,180 um2 of cells, with the same mutant survivors (10,
21, 31, 111). The ECO's own figure, -0.003 ns on one endpoint on the
flow's Liberty, reads +0.114 ns at sign-off, as R9's -0.016 ns read
+0.115 ns in S10. runs/signoff.csv holds S11's figures.

Twelfth run
-----------

S12 is ``signoff run signoff/qru_part.toml --record -j 9`` (pinned to
cores 0 to 8) at commit b143e8f on R12, R11's partition built again from
an empty folder on a new machine (Partition clock tree and routing,
section Sixth pass), with the top T32's detailed route on the other six
cores. It started at 04:10 and ended at 04:50 UTC, about 2,400 s::

    PASS  electrical   19 of 19 items passed, 168 s
    PASS  slack        42 of 42 items passed, 171 s
    PASS  routing      6 of 6 items passed, 492 s
    PASS  gatesim      22 of 22 items passed, 561 s
    PASS  mutants      2 of 2 items passed, 708 s
    PASS  lvs          10 of 10 items passed, 798 s
    PASS  drc          3 of 3 items passed, 2404 s
    SIGNOFF PASS qru_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure is S11's: setup +0.11426 ns, hold +0.065639 ns, 24,362
timed endpoints, power 51.307 mW, 70,423 synthesised cells, 4,099,590 um
of wire and 1,133,180 um2 of cells, and the same mutant survivors (10,
21, 31, 111). The record left runs/signoff.csv as it was.

Thirteenth and fourteenth runs
------------------------------

S13 is ``signoff run signoff/qru_part.toml --record -j 7`` (pinned to
cores 8 to 14) on R13c after its ECO stage, at commit 7b221a7, the repaired
RTL. It was stopped after its slack item, about 600 s in, since a last ECO
round was to follow::

    FAIL  electrical   17 of 19 items passed, 583 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_r_odd.u_macro/A_DOUT[31] 64.32 fF (at most 64)
    FAIL  slack        41 of 42 items passed, 586 s
            fail setup/func/slow_1p08V_125C: -0.003747 ns (at least 0), u_seq.op[1]_reg/Q to u_lane.y_q[2]_reg/D

Lock, design, size, placement, structure, antenna, bench (15 of 15),
grid, coverage, crossings, equiv, macros and corners passed.

S14 is the same command on R13c after its last ECO round (``ecolast``,
commit 2758a3d for the partition's flow). It ran whole, from 02:13 to
03:40 UTC, beside the top's ECO on cores 0 to 7 and the CI run::

    FAIL  electrical   17 of 19 items passed, 474 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_r_odd.u_macro/A_DOUT[31] 64.32 fF (at most 64)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_r_odd.u_macro/A_DOUT[31] 64.32 fF (at most 64)
    PASS  slack        42 of 42 items passed, 479 s
    PASS  routing      6 of 6 items passed, 1274 s
    PASS  gatesim      24 of 24 items passed, 1652 s
    PASS  lvs          10 of 10 items passed, 1722 s
    PASS  mutants      2 of 2 items passed, 2116 s
    PASS  drc          3 of 3 items passed, 5117 s
    SIGNOFF FAIL qru_part (not signed off): 28 passed; failed: electrical

Its figures: setup +0.025717 ns (func slow), hold +0.06555 ns (fast),
24,362 timed endpoints, power 51.49 mW, 70,718 synthesised cells,
4,174,100 um of wire and 1,131,000 um2 of cells, and the same mutant
survivors (10, 21, 31, 111). The run's record left these figures in
runs/signoff.csv, though it failed. The capacitance miss and its fix are
in Partition routing, section Eighth pass.

Fifteenth run
-------------

S15 is ``signoff run signoff/qru_part.toml --record -j 7`` (pinned to
cores 8 to 14, beside the top's detailed route and ECO on cores 0 to 7) on
R13d, the partition after the round ``ecocap`` (Partition routing, section
Ninth pass), at commit 86113e0's RTL and flow (run from the checkout of
497cffc, whose further commits change documents and probes only). It ran
whole in 4,006 s::

    PASS  electrical   19 of 19 items passed, 423 s
    PASS  slack        42 of 42 items passed, 427 s
    PASS  routing      6 of 6 items passed, 940 s
    PASS  gatesim      24 of 24 items passed, 1323 s
    PASS  ir           2 of 2 items passed, 1363 s
    PASS  lvs          10 of 10 items passed, 1475 s
    PASS  mutants      2 of 2 items passed, 1806 s
    PASS  drc          3 of 3 items passed, 4006 s
    SIGNOFF PASS qru_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst bank output is now ``u_r_odd.u_macro/A_DOUT[37]`` at 56.44 fF
(slow), 51.01 fF (typical) and 45.61 fF (fast), against 64 fF. Setup is
+0.025717 ns at func slow and hold +0.06555 ns at fast, as in S14, since
the buffer is off the worst paths. Static IR drop is 0.04675% (VDD) and
0.036583% (VSS), power 51.49 mW, and the mutant survivors are those of
S14 (10, 21, 31, 111). The record in runs/signoff.csv holds these figures.

Sixteenth run
-------------

S16 is the partition's half of ``make -k signoff THREADS=8
SIGNOFF_JOBS=8`` (``signoff run signoff/qru_part.toml -j 8``, no core
pinning) in a fresh clone of commit e84459a beside the main checkout,
with ``build`` linked to a copy of R13d's and T35's build folder. Every
stage's input hashes matched the clone's files (``sha256sum -c`` on each
``.inputs`` file, and ``make flow`` ran no stage), so the run read R13d's
databases as S15 did. It ran whole from 12:15 to 13:19 UTC::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 339 s
    PASS  slack        42 of 42 items passed, 358 s
    PASS  routing      6 of 6 items passed, 1028 s
    PASS  gatesim      24 of 24 items passed, 1337 s
    PASS  ir           2 of 2 items passed, 1388 s
    PASS  lvs          10 of 10 items passed, 1433 s
    PASS  mutants      2 of 2 items passed, 1639 s
    PASS  drc          3 of 3 items passed, 3818 s
    SIGNOFF PASS qru_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s

Its figures equal S15's, which the record check compares with
runs/signoff.csv: setup +0.025717 ns (func slow), hold +0.06555 ns,
24,362 timed endpoints, 51.49 mW, 70,718 synthesised cells, and the
mutant survivors 10, 21, 31 and 111.

Seventeenth run
---------------

S17 is the partition's half of ``make -j2 -k signoff THREADS=9
FLOW_CPUS=0-8 SIGNOFF_JOBS=6 SIGNOFF="taskset -c 9-14 signoff"`` in a
fresh clone of commit 36fdc93 beside the main checkout, with ``build``
linked to the main build folder ``/var/cache/qru/build-r14``. The make ran
the partition's final and abstract stages on R13e's ``ecopath.odb`` (every
earlier stage's input hashes matched), then this run (``signoff run
signoff/qru_part.toml -j 6`` on cores 9 to 14) beside the top's ECO. It
ran whole from 16:48 to 17:58 UTC::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 486 s
    PASS  slack        42 of 42 items passed, 490 s
    PASS  routing      6 of 6 items passed, 1175 s
    PASS  ir           2 of 2 items passed, 1498 s
    PASS  gatesim      24 of 24 items passed, 1888 s
    PASS  lvs          10 of 10 items passed, 2085 s
    PASS  mutants      2 of 2 items passed, 3052 s
    PASS  drc          3 of 3 items passed, 4206 s
    SIGNOFF PASS qru_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s

Setup reads +0.046262 ns at func slow (S16: +0.025717 ns), on a bank read,
``u_r_even.u_macro/A_DOUT[44]`` to ``u_seq.captured[172]_reg/D``; hold
+0.06555 ns at fast, as before. The worst bank output is still
``u_r_odd.u_macro/A_DOUT[37]`` at 56.44 fF of 64. Shift mode reads
+30.611 ns of setup and +0.158 ns of hold at slow, +32.402 and +0.066 ns
at fast. IR 0.04675% (0.561 mV), power 51.494 mW, clock mean arrival at
the port registers 2.092 ns with 0.214 ns of skew at slow, 24,362 timed
endpoints and the mutant survivors 10, 21, 31 and 111, each as in S16.
The record check found the run's main figures within 2% of
runs/signoff.csv, which holds S16's; the run was not made with
``--record``.
