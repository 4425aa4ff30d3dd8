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

