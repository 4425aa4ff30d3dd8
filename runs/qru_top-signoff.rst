Top sign-off
============

Run TS1 is ``signoff run signoff/qru_top.toml -j 6 --record`` on the routed
top of run T18 (commit 51f019f) with the partition views, GDS and sign-off
report of runs R1 and S1. It took 42 minutes and wrote the first rows of
runs/signoff.csv. The kit's extra rules were left out, as at a release of a
block of over 10,000 cells, and the partition stood in the decks as a black
box on the strength of its own run. The verdict was SIGNOFF FAIL: 21 checks
passed, and gatesim, equiv, rtl, routing, power, ir, slack, electrical and
levels failed.

::

    FAIL  gatesim      10 of 20 items passed, 931 s
    FAIL  equiv        5 of 6 items passed, 356 s
            fail macros: 2 of 960 macro inputs differ from the synthesised netlist: u_stage_row.u_macro/A_CLK, u_stage_col.u_macro/A_CLK
    FAIL  slack        38 of 39 items passed, 344 s
            fail setup/func/slow_1p08V_125C: -2.221 ns (at least 0), u_stage.u_input.out_data[76]_reg/Q to u_stage.u_flags.held_row[4]_reg/D; 257 of 9152 endpoints miss
    FAIL  electrical   10 of 19 items passed, 342 s
            fail slew/func/slow_1p08V_125C: 465 pins over; worst _16789_/B_N 2.548 ns (at most 1.5)
            fail port_buffers: 76 ports meet logic with no buffer or pad between
    FAIL  routing      5 of 6 items passed, 892 s
            fail shorts: 1 shorts: VSS to the obstruction of u_part2 on Metal1 at 2401.032 1882.550 um
    PASS  lvs          11 of 11 items passed, 2234 s
    PASS  drc          3 of 3 items passed, 2329 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail qru_part: build/signoff/qru_part/report.json says FAIL

Results
-------

================================== ==============================================
figure                             TS1
================================== ==============================================
setup, func, slow (max RC)         -2.221 ns, 257 of 9,152 endpoints
hold, worst corner                 +0.079 ns (fast)
clock latency, slow                3.473 ns, skew 0.480 ns, slew 148 ps (typ)
port register skew, clk, slow      0.137 ns
placed cells, cell area            26,572, 567,015 um2
wire length                        3.02 m, 233,805 vias
DRC, LVS                           0, pass (partition and banks as black boxes)
================================== ==============================================

Causes
------

* gatesim, equiv, rtl: the clock-tree stage hung each staging bank's A_CLK
  on the net of its capture registers, and those registers sit behind the
  capture clock gates of ``u_distrib``. The banks were then clocked only
  while a gate was open, and every gate-level run failed on the first data
  beat. The stage now takes a feeder only where the net carries the bank's
  own clock through buffers alone.
* power, ir: both read the workload's activity from the gate-level run,
  which failed.
* slack: the worst path is a chain of buf_1 fanout buffers on 0.2 to
  0.25 pF (1.1 to 1.2 ns each). Top nets go round the partitions, whose
  abstracts block Metal1 to Metal5, while placement's estimates draw them
  straight across, so repair saw light loads. Global routing repaired no
  setup and read -0.996 ns.
* electrical: repair worked on nominal RC with a 10% slew margin, and the
  flow put no buffer at the ports.
* routing: the Metal1 rail of the row below ``u_part2`` reached half its
  width (0.11 um) into the partition's obstruction, because the rows were
  cut at the macros' edges with no halo.
* levels: the partition's run S1 failed.

Fixes for the next top run (T19): feeders on the bank's own clock, a
buffer at each port, setup repair by sizing and pin swaps on global-route
parasitics, slew and load margins of 20%, and rows cut 2 um short of every
macro.

Own layout checks
-----------------

The flat timing, flat clock, utilization and IR-sum checks ran on the
outputs of TS1 and S1. Their figures are in the README; they rest on the
T18 netlist, whose staging-bank clocks are wrong as above.

Second run
----------

Run TS2 is ``signoff run signoff/qru_top.toml -j 8 --record`` on the top's
second pass (T19, on the views, GDS and sign-off report of R1 and S1),
from the repository at commit 604b721 with the bench's eleven runs. It took
about 45 minutes and replaced the top's rows of runs/signoff.csv. 26 checks
passed, among them gate-level simulation (22 of 22), equivalence, power,
IR, DRC and LVS. Routing, slack, electrical and levels failed.

::

    FAIL  electrical   15 of 19 items passed, 356 s
            fail slew/func/slow_1p08V_125C: 249 pins over; worst _17034_/A1 2.141 ns (at most 1.5)
    FAIL  slack        38 of 39 items passed, 363 s
            fail setup/func/slow_1p08V_125C: -1.7784 ns (at least 0), u_stage.u_input.out_data[76]_reg/Q to u_stage.u_flags.held_row[5]_reg/D; 102 of 9152 endpoints miss, by 45.25 ns in all
    FAIL  routing      5 of 6 items passed, 1064 s
            fail shorts: 1 shorts: VSS to the obstruction of u_part2 on Metal1 at 2401.032 1882.550 um
    FAIL  levels       0 of 1 items passed, 0 s
            fail qru_part: build/signoff/qru_part/report.json says FAIL

================================== ================== ==================
figure                             TS1 (T18)          TS2 (T19)
================================== ================== ==================
gate-level simulation              10 of 20 items     22 of 22 items
setup, func, slow (max RC)         -2.221 ns, 257     -1.778 ns, 102
                                   endpoints          endpoints
hold, worst corner                 +0.079 ns          +0.048 ns
slew over 1.5 ns (slow, max RC)    465 pins, worst    249 pins, worst
                                   2.548 ns           2.141 ns
ports without a buffer             76                 0
clock latency, skew (slow)         3.473, 0.480 ns    3.478, 0.543 ns
power, workload (all levels)       not run            232.2 mW
static IR drop                     not run            0.11%
placed cells, cell area            26,572,            26,717,
                                   567,015 um2        569,983 um2
================================== ================== ==================

The worst path keeps its shape: ``u_stage.u_input.out_data[76]`` drives a
tree of ``sg13g2_buf_1`` fanout buffers, two of them on 0.26 and 0.19 pF
(1.35 and 1.43 ns), then a ``nor2_1`` and an ``o21ai_1`` on 0.10 and
0.11 pF. Setup repair by sizing at global route saw the path met
(+0.054 ns on route estimates), and the slew margin of 20% on nominal wires
did not cover the detailed routes in the spine at maximum RC. The buffers
come from electrical repair at placement, so keeping buf_1 out of repair at
both levels (as trial G6 did for the partition) is the next step, with hold
repair moved after the last electrical repair (trial G7). The short is the
trunk gap's top row (Top level routing, section Second pass).

Third run
---------

Run TS3 is ``signoff run signoff/qru_top.toml -j 13 --record`` on T27's
final database (Top clock tree and routing, sections Sixth and Seventh
pass), in T27's build folder with R9's partition stages and S9's sign-off
report, from the repository at commit 6acc114 (flow inputs as at 867232d).
It took 2,290 s (DRC last) and replaced the top's rows of
runs/signoff.csv. The verdict::

    SIGNOFF FAIL qru_top (not signed off): 25 passed; failed: antenna; open: routing, slack, electrical, levels

    FAIL  antenna      0 of 1 items passed, 188 s
            fail nets: 19 nets break an antenna rule: _09271_ on Metal3 at _25816_/A2 (ratio 247.64, at most 200.00), net6237 on Metal3 at _21112_/A2 (ratio 244.34, at most 200.00), net6598 on Metal3 at _27481_/B1 (ratio 278.28, at most 200.00) and 16 more
    OPEN  electrical   15 of 19 items passed, 311 s
            fail slew/func/slow_1p08V_125C: 17 pins over; worst _27026_/S1 1.773 ns (at most 1.5), _26950_/B1 1.767 ns (at most 1.5)
    OPEN  slack        38 of 39 items passed, 314 s
            fail setup/func/slow_1p08V_125C: -0.7925 ns (at least 0), u_stage.tone_copy[25]_reg/Q to u_stage.u_flags.held_row[3]_reg/D; 96 of 9298 endpoints miss, by 29.47 ns in all
    OPEN  routing      5 of 6 items passed, 885 s
            fail rules/Short/Metal4: 5: clknet_leaf_39_clk and inst:u_part1 at 3233.610 1287.535 um, clknet_leaf_39_clk and inst:u_part1 at 3233.910 1287.535 um, delaynet_109_clk and inst:u_part2 at 1604.490 1882.440 um and 2 more
    OPEN  levels       0 of 1 items passed, 0 s
            fail qru_part: build/signoff/qru_part/report.json says PASS, but changed since: rtl/qru_stage.sv, rtl/qru_stage_flags.sv

Bench, gate-level simulation (22 of 22), equivalence, RTL, power, IR,
DRC, LVS, mutants, coverage, clocks, constraints and the rest passed.

================================== ================== ==================
figure                             TS2 (T19)          TS3 (T27)
================================== ================== ==================
setup, func, slow (max RC)         -1.778 ns, 102     -0.7925 ns, 96
                                   endpoints          endpoints
hold, worst corner                 +0.048 ns          +0.044 ns
slew over 1.5 ns (slow, max RC)    249 pins, worst    17 pins, worst
                                   2.141 ns           1.773 ns
antenna nets                       0                  19 (the ECO ran no
                                                      antenna round)
routing                            1 VSS short into   5 Metal4 shorts of
                                   ``u_part2``        two clock nets into
                                                      ``u_part1`` and
                                                      ``u_part2``
power, workload (all levels)       232.2 mW           238.0 mW
cell area (top)                    569,983 um2        630,304 um2
wire                               2,994,410 um       3,711,740 um
================================== ================== ==================

The rail short of TS1 and TS2 is gone: the floorplan deletes the gap rows
by query. The five new shorts are Metal4 wires of two clock nets at the
edge of a partition's obstruction (y = 1,287.5 um at ``u_part1``'s north
edge, y = 1,882.44 um at ``u_part2``'s south edge). Probe P7 (OpenROAD
sessions on T27's ``route.odb``, ``eco.odb`` and ``final.odb``, not make
targets) found both nets on the trunk rule and rewritten by the ECO's
incremental route (28 and 104 wire elements before it, 31 and 107 after),
and neither among the ECO's open nets; the route stage's own check had
left its database with no violation. Why the incremental route put them
on the obstructions was not traced in this session. The levels check reads S9 as made before the two
top-level RTL files changed; S9's partition inputs are unchanged (no
partition stage reran), but the check asks for a partition run at the
current commit, which was not run (about 5,100 s). The worst path is the
flag lookup, now from a copy of the select (Top clock tree and routing,
section Seventh pass).

Own checks on T27 with R9 (``make scan-shift-top`` and ``make own-layout
THREADS=2``, on TS3's and S9's netlists and SPEF):

============================= =============================================
check                         result
============================= =============================================
scan shift, top               PASS: 4 core chains (to 6,617 flops) and the
                              ring chain of 78
flat timing                   FAIL: setup -0.910 ns (slow func), hold
                              -0.089 ns (fast func) and -0.090 ns (fast
                              shift), 4 drivers without parasitics (16 in
                              TS2)
clock per instance            FAIL: trunk share 93.44 to 94.51% against
                              95%; insertion 4.302 to 4.760 ns (5.1 ns
                              bar), skew 0.440 ns (0.7 ns bar)
utilization and channels      PASS: partition 53.09% placed (57.44%
                              routed), channels 29.76 um
IR drop summed                PASS: 0.148% (partition 0.060%, top 0.088%)
============================= =============================================


Fourth run
----------

Run TS4 is ``signoff run signoff/qru_top.toml -j 13 --record`` on T28's
final database (Top clock tree and routing, section Eighth pass), in
T28's build folder with R9's partition stages and S10's sign-off report,
from the repository at commit 2426403. It took 2,191 s (DRC last) and
replaced the top's rows of runs/signoff.csv. The verdict::

    SIGNOFF FAIL qru_top (not signed off): 25 passed; failed: slack, levels; open: routing, antenna, electrical

    OPEN  antenna      0 of 1 items passed, 84 s
            fail nets: 2 nets break an antenna rule: net5851 on Metal4 at fanout10296/A (ratio 405.41, at most 200.00), net10313 on Metal3 at _27026_/A2 (ratio 210.35, at most 200.00)
    OPEN  electrical   15 of 19 items passed, 323 s
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_stage_col.u_macro/A_DOUT[59] 71.24 fF (at most 64), u_stage_row.u_macro/A_DOUT[55] 65.6 fF (at most 64)
            fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_stage_col.u_macro/A_DOUT[59] 64.06 fF (at most 64)
            (the same two lines in shift mode)
    FAIL  slack        39 of 40 items passed, 326 s
            fail pending/*: nothing fails under the pending row qru_top:slack: remove the row
    OPEN  routing      5 of 6 items passed, 867 s
            fail rules/Short/Metal4: 10: clknet_leaf_57_clk and inst:u_part2 at 1604.490 1882.440 um, ... and 7 more
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row qru_top:levels: remove the row

Slack and levels failed only on their stale pending rows: setup passes at
every corner and mode (+0.2418 ns at func slow with maximum RC,
``u_distrib.capture_valid_reg`` to
``u_distrib.gen_channel[1].u_channel.out_data[23]_reg``), and levels reads
S10 as a PASS on the same RTL and GDS. Both rows are removed. With the updated signoff/pending,
``signoff run signoff/qru_top.toml --only slack,levels,electrical,antenna,routing
--out /var/cache/qru/build-t28/signoff-ts4b -j 6`` (run TS4b, same
commit and database, not a sign-off) gave ``PASS slack`` (39 of 39),
``PASS levels``, and ``OPEN`` for routing, antenna and electrical, each
under its pending row. Bench,
gate-level simulation (22 of 22), equivalence, RTL, power, IR, DRC, LVS,
mutants, coverage, clocks, constraints and the rest passed.

================================== ================== ==================
figure                             TS3 (T27)          TS4 (T28)
================================== ================== ==================
setup, func, slow (max RC)         -0.7925 ns, 96     +0.2418 ns
                                   endpoints
hold, worst corner                 +0.044 ns          +0.0939 ns (fast)
slew over 1.5 ns (slow, max RC)    17 pins, worst     0
                                   1.773 ns
load over the pin limit            0                  3 staging-bank data
                                                      outputs, worst 71.24
                                                      fF against 64 fF
antenna nets                       19                 2
routing                            5 Metal4 shorts    10 Metal4 shorts, at
                                   (two clock nets)   the clock pins of all
                                                      four partitions
power, workload (all levels)       238.0 mW           236.3 mW
cell area (top)                    630,304 um2        611,143 um2
wire                               3,711,740 um       3,418,200 um
================================== ================== ==================

The shorts are now traced to their cause. Each is a Metal4 wire of the
net into a partition's ``clk`` pin, on the clock trunk rule (0.40 um
wide), where the pin is 0.20 um wide at the partition's edge (for
``u_part2``, x = 1604.54 to 1604.74 um at y = 1882.44 um): the wire end
overhangs the partition's obstruction by 0.10 um on each side of the pin.
The detailed router reports no violation there. TS3 had found two such
nets, both rewritten by T27's ECO; in T28 all four clock pins show it. The
trunk rule comes from ``assign_clock_trunk_rule`` in
``constraints/grade.tcl``, which treats a net into a partition's clock pin
as trunk, and the pin's width from the partition's pin script
(``flow/scripts/pins_qru_part.tcl``); either fix reruns the partition.

The staging banks' data outputs each drive one distributor capture
register, placed 200 to 235 um along the strip from the pin
(``u_distrib.col_capture[59]_reg`` at x = 2932.8 um for the pin at
x = 3168.0 um). The ECO's repair_design judges those nets by its own wire
model, which puts them under the limit.

Own checks on T28 with R9 (``make scan-shift-top``, ``make own-layout
THREADS=2 LAYOUT_CPUS=13-14 FLAT_JOBS=2``, on TS4's and S10's netlists and
SPEF; ``ir-sum`` was run again after TS4 had written its report, since the
first call came before it):

============================= =============================================
check                         result
============================= =============================================
flat timing                   FAIL: setup -0.016 ns at slow func inside
                              ``u_part1`` (``u_rotgen.y1_7[6]_reg`` to
                              ``u_rotgen.s_i_low_8[31]_reg``; S10 reads
                              the partition at +0.115 ns alone), hold
                              +0.054 ns at fast (was -0.089 ns), 4 drivers
                              without parasitics
clock per instance            FAIL: trunk share 93.73 to 94.46% against
                              95%; insertion 4.235 to 4.413 ns (5.1 ns
                              bar), skew 0.440 ns (0.7 ns bar)
utilization and channels      PASS: partition 53.09% placed (57.44%
                              routed), channels 29.76 um
IR drop summed                PASS: 0.177% (partition 0.060%, top 0.117%)
============================= =============================================

``make scan-shift-top`` on T28's final netlist with R9's passed all five
chains: four core chains of 6,612 to 6,617 flops and the ring chain of 78
(trace 25 s, compile 93 s, shift 629 s).

Fifth run (partial): TS5a on T29
--------------------------------

``signoff run signoff/qru_top.toml --only slack,electrical,antenna,routing
-j 4 --out /var/cache/qru/build-t29/signoff-ts5a`` on T29 (commit 49d2817,
R9's partition and S10) took 563 s. It is not a sign-off (SIGNOFF FAIL,
with 28 checks not run).

::

    OPEN  antenna      0 of 1 items passed, 57 s
            fail nets: 9 nets break an antenna rule: ... net7443 on Metal4 at fanout10139/A (ratio 306.69, at most 200.00) and 6 more
    FAIL  electrical   19 of 20 items passed, 303 s
            fail pending/*: nothing fails under the pending row qru_top:electrical: remove the row
    FAIL  slack        38 of 39 items passed, 303 s
            fail setup/func/slow_1p08V_125C: -0.32516 ns (at least 0), u_distrib.issue_valid_reg/Q to u_stage.tone_copy[1]_reg/D; 53 of 9298 endpoints miss, by 9.225 ns in all
    OPEN  routing      4 of 6 items passed, 563 s
            fail opens: 1 of 27514 signal nets open: clk (port clk on Metal4 at 2404.800 0.360 um does not reach clkbuf_0_clk/A)
            fail rules/Short/Metal4: 10 ... clknet_leaf_57_clk and inst:u_part2 at 1604.490 1882.440 um ...
    figures: wire_length_um=3.4176e+06 period_ns=9.435 setup_slack_ns=-0.32516 hold_slack_ns=0.08713

- Electrical passes: the staging banks' data outputs are within 64 fF
  with their capture registers under the pins (commit cd641f3). The
  pending row ``qru_top:electrical`` is removed.
- Setup fails by 0.325 ns on T29's worst path, which the ECO could not
  repair because its repair reads its own placement estimates for every
  net it tries (Top-level routing, section Tenth pass). A pending row
  ``qru_top:slack`` names it.
- Antenna: 9 nets, since T29's ECO still ran without antenna rounds.
- Routing: the same 10 Metal4 shorts at the partitions' clock pins (R9's
  pins are 0.20 um wide), and one new open: the top's ``clk`` net from
  its port to ``clkbuf_0_clk``. Every extraction of T28 and T29 warned
  that this net "does not start from an iterm or a bterm" (RCX-0114);
  TS4 did not report it open. The port is 0.20 um wide and the net is on
  the 0.40 um trunk rule. Its cause is not traced further.

Sixth run
---------

TS5 is ``signoff run signoff/qru_top.toml --record -j 5`` (pinned to cores
0 to 4) at commit 583cb4c on T31 with S11: the top and the partition of
one build folder (``/var/cache/qru/build-r11``), the partition signed off
by S11 on the same RTL and GDS. It took about 1,540 s::

    FAIL  antenna      1 of 2 items passed, 164 s
            fail pending/*: nothing fails under the pending row qru_top:antenna: remove the row
    PASS  electrical   19 of 19 items passed, 359 s
            note: antenna diodes count as capacitance, and not as fanout
    FAIL  slack        39 of 40 items passed, 360 s
            fail pending/*: nothing fails under the pending row qru_top:slack: remove the row
    OPEN  routing      5 of 6 items passed, 581 s
            fail rules/Short/Metal4: 2 ...: clknet_leaf_58_clk and inst:u_part1 at 3233.512 1287.430 um, clknet_leaf_58_clk and inst:u_part3 at 3233.512 1882.650 um
    PASS  lvs          11 of 11 items passed, 1108 s
    PASS  drc          3 of 3 items passed, 1168 s
    PASS  mutants      2 of 2 items passed, 1538 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL qru_top (not signed off): 27 passed; failed: antenna, slack; open: routing; not applicable: frozen, rebuilt, faults, record

- Setup passes at +0.22218 ns (TS5a on T29: -0.32516 ns) and hold at
  +0.001369 ns at the fast corner, on 19,320 timed endpoints. The hold
  margin is thin; its cause is a diode that the ECO's last antenna round
  put on a clock net (Top-level routing, section Eleventh pass).
- No antenna net is left (TS4: 2, TS5a: 9), since the ECO runs an
  antenna round in each round.
- The 0.40 um clock port closed the open of ``clk``, and the 0.40 um
  partition pin the shorts at the unmirrored ``u_part0`` and ``u_part2``.
  Two shorts stay at the mirrored ``u_part1`` and ``u_part3``, mended by
  the pin-wire stage (Top-level routing, section Eleventh pass).
- ``levels`` passes: S11 is the partition's run on the same RTL and GDS.
- Power 237.34 mW at the workload (each partition 51.31 mW from S11);
  626,060 um2 of the top's own cells and 3,438,500 um of wire. The top's
  mutants leave the same seven survivors (16, 26, 27; 91, 94, 97, 100).

The pending rows ``qru_top:slack``, ``qru_top:antenna`` and
``qru_top:routing`` are removed (commit 8c666a1).

Seventh run
-----------

TS6 is ``signoff run signoff/qru_top.toml --record -j 14`` at commit
8c666a1 on T31 after its pin-wire stage, with S11, in the same build
folder. The pending rows of the top's slack, antenna and routing are gone
at this commit. It took about 1,170 s::

    PASS  antenna      1 of 1 items passed, 44 s
    PASS  slack        39 of 39 items passed, 158 s
    PASS  routing      6 of 6 items passed, 463 s
    PASS  mutants      2 of 2 items passed, 906 s
    PASS  lvs          11 of 11 items passed, 1118 s
    PASS  drc          3 of 3 items passed, 1158 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS qru_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures are TS5's to the last digit (setup +0.22218 ns, hold
+0.001369 ns, 19,320 timed endpoints, power 237.34 mW, 3,438,500 um of
wire, the same seven mutant survivors), since the pin-wire stage moves
two wire segments by 0.095 um and nothing else; the routing check finds
no short.

Eighth run
----------

TS7 is ``signoff run signoff/qru_top.toml --record -j 14`` (pinned to
cores 0 to 13) at commit b143e8f on T32 after its pin-wire stage, with
S12, in one build folder (``/var/cache/qru/build-r12``) made from empty
on a new machine. T32's ECO took a third round, which repaired most of the
hold that the second round's diode on a clock leaf had taken (Top-level
clock tree and routing, section Twelfth pass). It started at 05:49 and
ended at 06:12 UTC, about 1,370 s::

    PASS  antenna      1 of 1 items passed, 51 s
    PASS  slack        39 of 39 items passed, 191 s
    PASS  routing      6 of 6 items passed, 545 s
    PASS  ir           2 of 2 items passed, 1056 s
    PASS  mutants      2 of 2 items passed, 1124 s
    PASS  lvs          11 of 11 items passed, 1318 s
    PASS  drc          3 of 3 items passed, 1366 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS qru_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.22163 ns (TS6 +0.22218), **hold +0.050563 ns at the fast corner
(TS6 +0.001369 ns)**, 19,320 timed endpoints, power 237.36 mW (237.34),
3,440,130 um of wire (3,438,540) and 626,364 um2 of cells (626,064), with
the same seven mutant survivors (16, 26, 27, 91, 94, 97, 100). Sign-off
reads hold at +0.050563 ns where the ECO's own check reads -0.012 ns on
one endpoint: that check loads both corners in one session, where the
grade's late derate, read for the slow role, ages the fast corner too
(``flow/scripts/corners.tcl``), and on T31 it read 0.049 ns below a
session with the fast corner alone (probe p11). runs/signoff.csv holds TS7's and S12's figures.

Own checks on T32 with R12 (``make scan-shift-part`` and ``make xcheck``
beside S12; ``make scan-shift-top`` beside TS7; ``make own-layout
THREADS=4 LAYOUT_CPUS=0-9 FLAT_JOBS=4`` on TS7's and S12's netlists and
SPEF after TS7):

============================= =============================================
check                         result
============================= =============================================
flat timing                   FAIL: setup -0.003 ns at slow func inside
                              ``u_part2`` (``u_rotgen.y1_7[6]_reg`` to
                              ``u_rotgen.s_i_low_8[31]_reg``, launch clock
                              3.889 ns, reconvergence pessimism 0.574 ns
                              removed), the same figure as the partition
                              alone on the kit's Liberty (probe p12,
                              ``part_path.tcl``); hold +0.012 ns at slow
                              and +0.015 ns at fast (T31: -0.093 and
                              -0.056 ns); 4 drivers without parasitics
                              (``u_part*/place35523/X``, a buffer whose
                              net has no load and no wire)
clock per instance            FAIL: trunk share 94.49, 94.41, 93.79 and
                              94.41% against 95%; 3 of 330 top trunk nets
                              without the rule; insertion 4.166 to
                              4.201 ns (5.1 ns bar), skew 0.440 ns (0.7 ns
                              bar)
utilization and channels      PASS: partition 53.09% placed (57.45%
                              routed), channels 29.76 um
IR drop summed                PASS: 0.168% (partition 0.060%, top 0.108%)
scan shift                    PASS: partition 4 chains of 1,392 to 1,393
                              flops (shift 15 s); top 4 core chains of
                              6,612 to 6,617 flops and the ring chain of
                              78 (shift 520 s)
unknown values after reset    PASS: 495 clk and 118 ring cycles
============================= =============================================

Trunk wire by layer from the clock check (um)::

                        Metal2    Metal3    Metal4    Metal5
    partition           1276.8    2522.4   31457.1   37944.6
    top to u_part0        16.0     124.0    1126.0    2257.3
    top to u_part1        15.6     475.3    1674.0    3273.6
    top to u_part2       359.8     513.0    1133.0    3343.2
    top to u_part3        15.6     475.3    1674.0    3273.6

Ninth and tenth runs
--------------------

TS8 and TS9 are ``signoff run signoff/qru_top.toml --record -j 12`` and
``-j 14`` on T35, the top laid out again on the RTL with the ring repairs
(commit b69d673), with S15 in the same build folder
(``/var/cache/qru/build-r14``). TS8 read T35 after the first ``ecoinput``
(commit 5131325) and failed routing, LVS and parasitics on one net::

    FAIL  parasitics   0 of 3 items passed, 386 s
            fail slow_1p08V_125C: 1 of 27766 loaded nets have no or partial parasitics (unrouted or open?): clknet_0_u_stage.u_flags.gen_tone\[237\].tone_clk
    FAIL  routing      5 of 6 items passed, 1098 s
            fail opens: 1 of 27766 signal nets open: clknet_0_u_stage.u_flags.gen_tone[237].tone_clk (clkbuf_1_0__f_u_stage.u_flags.gen_tone[237].tone_clk/A on Metal1 at 929.090 1548.115 um does not reach clkbuf_0_u_stage.u_flags.gen_tone[237].tone_clk/X)
    FAIL  lvs          10 of 11 items passed, 2683 s
            fail opens: 1 opens: clknet_0_u_stage.u_flags.gen_tone[237].tone_clk is in 2 pieces, the smallest with clkbuf_1_0__f_u_stage.u_flags.gen_tone[237].tone_clk/A (924.24, 1547.91)
    SIGNOFF FAIL qru_top (not signed off): 27 passed; failed: routing, lvs, parasitics

The other items passed (setup +0.25426 ns, hold +0.091258 ns, electrical,
crossings with the new handshake reset, gatesim, DRC). Its record in
runs/signoff.csv was not kept. The cause and the mend are in Top clock
tree and routing, section Fifteenth pass (probe p19).

TS9 read T35 after ``ecoinput`` had run again (commit 128699e). It
started at 11:04 and ended at 11:54 UTC beside the own layout checks::

    PASS  parasitics   3 of 3 items passed, 399 s
    PASS  electrical   19 of 19 items passed, 402 s
    PASS  slack        39 of 39 items passed, 406 s
    PASS  routing      6 of 6 items passed, 880 s
    PASS  ir           2 of 2 items passed, 1094 s
    PASS  mutants      2 of 2 items passed, 2130 s
    PASS  lvs          11 of 11 items passed, 2720 s
    PASS  drc          3 of 3 items passed, 2775 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS qru_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.25426 ns at func slow, hold +0.091296 ns, 19,228 timed
endpoints, power 238.36 mW (each partition with S15's 51.49 mW),
3,552,800 um of wire, 20,822 synthesised cells of the top's own, static IR
drop 0.0905% (VDD) and 0.08625% (VSS). The record in runs/signoff.csv
holds these figures.

The own checks on S15 and TS9 (``make own-layout`` by its parts, two
threads, and ``make scan-shift-top``):

============================= =============================================
check                         result
============================= =============================================
flat timing                   FAIL: setup -0.158 ns at slow func inside
                              ``u_part3`` (``u_seq.size[1]_reg`` to
                              ``u_lane.y_q[2]_reg``, kit's Liberty); hold
                              -0.038 ns at slow on input-port paths
                              (``join_tone[1]`` to
                              ``u_stage.u_input.spare_data[73]_reg``),
                              whose external delay follows the clock's
                              mean arrival over the partitions' flops
                              too; fast passes
clock per instance            partitions PASS: 95.30 to 95.34% on the
                              rule, insertion 4.274 to 4.386 ns, skew
                              0.551 to 0.552 ns; top's own FAIL: trunk
                              share 92.07%, clk skew 1.298 ns (banks'
                              A_CLK 3.456 and 3.568 ns, flops 4.028 to
                              4.753 ns); ring_clk skew 0.020 ns
utilization and channels      PASS: partition 53.02% placed (57.34%
                              routed), channels 29.76 um
IR drop summed                PASS: 0.137% (partition 0.047%, top 0.090%)
scan shift                    PASS: partition 4 chains of 1,392 to 1,393
                              flops; top 4 core chains of 6,613 to 6,618
                              flops and the ring chain of 71 (shift 906 s)
unknown values after reset    PASS (``make xcheck`` at 86113e0)
============================= =============================================

The top's scan shift ran on the first final netlist of T35; the second is
the same file. signoff/pending lists the flat timing and the clock check.

Eleventh run
------------

TS10 is the top's half of the same ``make -k signoff THREADS=8
SIGNOFF_JOBS=8`` in the fresh clone of commit e84459a (Partition
sign-off, section Sixteenth run), ``signoff run signoff/qru_top.toml -j
8`` on T35 with the levels check reading S16. It ran whole from 13:19 to
13:51 UTC::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 261 s
    PASS  slack        39 of 39 items passed, 264 s
    PASS  crossings    7 of 7 items passed, 274 s
    PASS  gatesim      24 of 24 items passed, 692 s
    PASS  power        4 of 4 items passed, 709 s
    PASS  routing      6 of 6 items passed, 733 s
    PASS  ir           2 of 2 items passed, 1201 s
    PASS  lvs          11 of 11 items passed, 1767 s
    PASS  drc          3 of 3 items passed, 1804 s
    PASS  mutants      2 of 2 items passed, 1906 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS qru_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  record       17 of 17 items passed, 0 s

Its figures equal TS9's: setup +0.25426 ns, hold +0.091296 ns, 19,228
timed endpoints, 238.36 mW, 20,822 synthesised cells of the top's own,
IR 0.0905% (VDD) and 0.08625% (VSS), and the mutant survivors 16, 21,
26, 27, 91, 94, 97 and 100.

The same make then ran the own checks and the hand-off, from 13:51 to
14:23 UTC; it ended with exit status 2 on the two failing layout checks,
and made the hand-off all the same (``-k``):

============================= =============================================
check                         result
============================= =============================================
scan shift                    PASS: partition 4 chains of 1,392 to 1,393
                              flops (shift 39 s); top 4 core chains of
                              6,613 to 6,618 flops and the ring chain of
                              71 (shift 633 s)
unknown values after reset    PASS (495 clk and 118 ring cycles)
flat timing                   FAIL: setup -0.158 ns at slow func (TNS
                              -2.687 ns), hold -0.038 ns at slow func and
                              shift (TNS -0.178 ns); fast passes (setup
                              +2.965 ns, hold +0.045 ns)
clock per instance            partitions PASS (95.30 to 95.34% on the
                              rule, insertion 4.274 to 4.386 ns, skew
                              0.551 to 0.552 ns); top's own FAIL (trunk
                              share 92.07%, clk skew 1.298 ns, insertion
                              4.753 ns); ring_clk 0.968 ns, skew 0.020 ns
utilization and channels      PASS: partition 53.02% placed (57.34%
                              routed), channels 29.76 um
IR drop summed                PASS: 0.137%
hand-off (H2)                 74 files, ten provenance claims passing,
                              extractions scaled 1.12, 1.00 and 0.88
============================= =============================================

Each figure equals that of the own checks on S15 and TS9. Both failures
stand in signoff/pending.

Twelfth run
-----------

TS11 is the top's half of the ``make -j2 -k signoff THREADS=9
FLOW_CPUS=0-8 SIGNOFF_JOBS=6 SIGNOFF="taskset -c 9-14 signoff"`` in the
fresh clone of commit 36fdc93 (Partition sign-off, section Seventeenth
run), ``signoff run signoff/qru_top.toml -j 6`` on cores 9 to 14 on T36,
with the levels check reading S17. It ran whole from 19:07 to 19:43 UTC::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 329 s
    PASS  slack        39 of 39 items passed, 343 s
    PASS  routing      6 of 6 items passed, 621 s
    PASS  power        4 of 4 items passed, 783 s
    PASS  gatesim      24 of 24 items passed, 787 s
    PASS  ir           2 of 2 items passed, 1511 s
    PASS  drc          3 of 3 items passed, 1868 s
    PASS  lvs          11 of 11 items passed, 1912 s
    PASS  mutants      2 of 2 items passed, 2178 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS qru_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  record       17 of 17 items passed, 0 s

Setup reads +0.25426 ns (func slow, ``u_distrib.issue_word[2]_reg`` to
``u_stage.u_input.spare_data[59]_reg``) and hold +0.091296 ns (fast), as
in TS10; slow hold +0.28979 ns (TS10 +0.289864 ns). The power is
238.38 mW with each partition at S17's 51.494 mW (TS10: 238.36 mW), IR
0.0905% (VDD) and 0.08625% (VSS), 19,228 timed endpoints, 20,822
synthesised cells of the top's own, and the mutant survivors 16, 21, 26,
27, 91, 94, 97 and 100. The record check found the main figures within
2% of runs/signoff.csv (TS10's); the run was not made with ``--record``.

The same make then ran the own checks and the hand-off, from 19:43 to
20:05 UTC; it ended with exit status 2 on the failing clock check, and
made the hand-off all the same (``-k``):

============================= =============================================
check                         result
============================= =============================================
scan shift                    PASS: partition 4 chains of 1,392 to 1,393
                              flops (shift 39 s); top 4 core chains of
                              6,613 to 6,618 flops and the ring chain of
                              71 (shift 655 s)
unknown values after reset    PASS (495 clk and 118 ring cycles)
flat timing                   PASS: setup +0.035 ns at slow func (TNS 0),
                              hold +0.135 ns at slow, +0.054 ns at fast;
                              fast setup +2.898 ns; port budgets referred
                              to ``u_stage.u_input.out_data[30]_reg`` at
                              slow and ``u_distrib.col_capture[18]_reg``
                              at fast
clock per instance            partitions PASS (95.30 to 95.34% on the
                              rule, insertion 4.274 to 4.386 ns, skew
                              0.551 to 0.552 ns); top's own FAIL (trunk
                              share 92.07%, clk skew 1.298 ns, insertion
                              4.753 ns); ring_clk 0.968 ns, skew 0.020 ns
utilization and channels      PASS: partition 53.02% placed (57.36%
                              routed), channels 29.76 um
IR drop summed                PASS: 0.137%
hand-off (H3)                 74 files, ten provenance claims passing,
                              extractions scaled 1.12, 1.00 and 0.88
============================= =============================================

The flat session's worst setup path is a bank read inside ``u_part0``
(``u_r_even.u_macro`` to ``u_seq.captured[172]_reg``), and its worst hold
paths are bank writes inside ``u_part0``. The clock check's failures
stand in signoff/pending.
