Partition routing
=================

The partition was carried from its clock tree (run C5) through global
routing, detailed routing and an ECO on extracted parasitics with the
committed stages (``make flow-part``, build folder ``build``, 8 threads).
The clock-tree stage reran three times on script edits that did not apply
to the partition and wrote the same database each time (SHA-256 619a7477).

Global routing
--------------

Each input port has an sg13g2_antennanp beside its pin, because the
partition's abstract carries no antenna values and a long wire at the top
could otherwise break the rule on a gate inside. Trunk nets are routed on
Metal4 and Metal5, the rest on Metal2 to Metal5, with 65%, 50%, 15% and 15%
of the tracks held back.

The first run (G1) repaired setup on global-route parasitics. Those read
the worst path 0.93 ns slower than the tree stage's placement estimate
(-0.959 against -0.029 ns, ``u_lane.cx_q[30]_reg``), and repair ran 20
minutes without finishing its first pass, so it was stopped. From G2 on the
stage repairs slew, capacitance, fanout and hold only, and setup waits for
extracted parasitics in the ECO.

G2 stopped on five nets with nine or ten loads against the kit's fanout of
eight: antenna repair had put its diodes on full nets, and a diode counts as
a load. G3 repaired them, but one new split buffer was a buf_1 on 0.24 pF
of the scan enable tree (1.24 ns), which took the flow mode's worst path to
-1.804 ns. From G4 on the buffers of that repair are sized up to buf_8.

========================= ========== ========== ========== ==========
figure                    G1         G2         G3         G4
========================= ========== ========== ========== ==========
setup WNS, slow (ns)      -0.959     -0.959     -1.804     -0.959
hold WNS, slow / fast     stopped    0.193 /    0.193 /    0.193 /
                                     0.046      0.046      0.046
fanout over 8             n/a        5 nets     0          0
overflow                  0          0          0          0
========================= ========== ========== ========== ==========

G4 placed 94 port diodes, 226 hold buffers, 20 jumpers on 19 nets and
97 diodes, and 96,154 filler cells. Usage was 60.7% on Metal2, 63.9% on
Metal3, 26.2% on Metal4 and 32.2% on Metal5, 5.51 m of wire in all.

Detailed routing
----------------

R1 took 66 minutes. The violations fell from 23,178 after the first pass
to 0 after the fifth. The antenna check then found 22 nets, repair added 33
diodes, and the second route ended with 0 violations and no antenna net.

ECO
---

With parasitics extracted from the routed database by OpenROAD's own
extraction, R1 missed setup by 0.558 ns at the slow corner on 411 endpoints
(TNS -66.4 ns) and hold by 0.001 ns at the fast corner. The ECO stage
(``make qru_part-eco``) repairs on those parasitics, removes the wires of the
nets that changed and routes them again. Its repair was the same in every
run: 90 cells sized up and 53 pin swaps took setup to +0.003 ns, and 47 hold
buffers went in. Every run then failed in the detailed router, which reads
the routed database in a new session:

=========== ========================================== ====================================
run         wires removed before routing               router
=========== ========================================== ====================================
E1          868 nets whose pins changed or moved       stopped at its start, DRT-1010 on 36
                                                       nets (a segment off the grid)
E2          as E1, and again for each net the router   DRT-1010 on 35 nets, then on more
            named                                      nets; stopped by hand
E3          as E2, and every net at a bank pin or a    ran, but 699,924 violations after
            port (2,118 nets)                          the first pass and 697,187 after the
                                                       second; stopped by hand
=========== ========================================== ====================================

The nets named in E1 and E2 each run from a bank pin or a port, and their
wires in the database are orthogonal (net ``_064710_``, a tie to
``u_q_odd.u_macro/A_BIST_BM[33]``, ends in a point with an extension and
then a short jog). The router in a new session read them as diagonal. E3
suggests that it also misreads the wires that it does not name, but this was
not traced further.

The ECO is therefore out of the chain, and the final database, GDS and
views come from R1. The partition goes to sign-off with the routed slack
above, a miss that the sign-off run measures and that stands in
signoff/pending.

Second pass
-----------

Run S1 left setup at -0.805 ns, 147 pins over the slew limit, nine bank
outputs over their 64 fF and 165 ports without a buffer. The second pass
(runs F5, C6, G5 and R2, commit 2380b0c, build folder ``build``, 8
threads) changes the flow, not the RTL:

* a ``sg13g2_buf_4`` at each port after the chains are stitched (177
  buffers, clock, reset and scan enable left to their own trees),
* slew and load margins of 20% and 30% in every electrical repair after
  the tree, because sign-off reads the slow corner with 12% more
  capacitance than the flow's nominal wires,
* setup repair on global-route parasitics by cell sizing and pin swaps
  only, which took 891 s,
* one more electrical repair on the last global routes.

The worst path of S1 ran through ``sg13g2_buf_1`` fanout buffers on 0.1 to
0.14 pF and an ``o21ai_1`` on 78 fF (1.03 ns). Placement's Steiner
estimates cross the banks, and the routes go round them, so the tree stage
had seen these nets light::

       0* | ... |   -0.958 |     -177.7 |     -215.8 |    981 | u_lane.cx_q\[30\]_reg/D
    final | ... |   -0.575 |      -54.7 |      -17.3 |    106 | u_rotgen.gauss_sum_2\[32\]_reg/D
    [INFO RSZ-0051] Resized 1717 instances: 1717 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 1329 instances.

=================================== ============ ============
figure                              R1 (G4)      R2 (G5)
=================================== ============ ============
placed cells, utilization           80,372,      76,648,
                                    56.8%        53.1% (F5)
setup after the tree (slow)         -0.029       -0.006
setup at global route (slow)        -0.959       -0.671
hold at global route, slow / fast   0.193 /      0.095 /
                                    0.046        0.045
global-route overflow               0            0
detailed route                      66 min, 0    75 min, 0
                                    violations   violations
antenna nets after the first route  22           22, then 0
=================================== ============ ============

The worst endpoints left at global route are scan-enable pins
(``u_seq.rotation_c[*]_reg/SCE``), which the flow times against the flow
mode's input delay and sign-off holds by case analysis. The route ran on a
loaded machine, so its time is not comparable with R1's.

The clock-tree script was changed after C6 (bank feeders, Top level
routing, section Second pass). The partition's feeders sit on an ungated
tree and are chosen as before, so R2 was routed from C6 and G5 without a
rerun of either stage (``make -o``).

Trial G6
--------

G6 tried the next steps on the paths that S2 left (branch commit on top of
e2c537d, build folder of its own): buf_1 kept out of every repair but hold
repair, a full setup pass with buffering after the sizing pass at global
route, and a 35% slew margin. Placement (F6) ended at +0.068 ns with 76,255
cells (53.8%), and the tree stage at +0.066 ns setup, 0.07 ns better than
C6. The tree stage then stopped on hold, which it had repaired to +0.050 ns
with 1,811 buffers: the electrical repair after it, with the larger margin,
sized up 29 cells and put 86 buffers in, and left hold at -0.105 ns slow
and -0.050 ns fast::

    final |       1 |    1811 |            0 |    +0.6% |   0.050 |   0.000 | line[0]_reg/D
    [INFO RSZ-0032] Inserted 1811 hold buffers.
    final |     +0.1% |      29 |      86 |            72 |         0
    fault: hold at slow: -0.105 ns
    fault: hold at fast: -0.050 ns

The trial was not carried on, and its settings are not in the flow. Hold
repair must follow the last electrical repair in the tree stage before the
larger margin can be used. The full setup pass at global route was not
reached.

Trial G7
--------

G7 is G6 with the tree stage's last electrical repair moved ahead of hold
repair (branch commit after G6). The tree stage then ended with setup at
+0.066 ns and hold at +0.101 ns slow and +0.038 ns fast after 1,814 hold
buffers. At global route the sizing pass (951 s) and the full pass with
buffering (691 s) ran as follows::

       0* | ... |   -0.959 |     -129.5 |     -103.2 |    394 | u_rotgen.x_4\[62\]_reg/D
    final | ... |   -0.665 |      -45.1 |      -19.7 |     92 | u_rotgen.s_q_high_8\[32\]_reg/D
    final | ... |   -0.464 |      -13.5 |       -3.5 |     24 | u_rotgen.s_q_high_8\[32\]_reg/D
    slow corner: setup WNS -0.571 ns, hold WNS 0.011 ns

After hold repair and diodes the worst path read -0.571 ns on route
estimates, on ``u_rotgen.s_q_high_8[32]``, against -0.671 ns in G5, whose
worst endpoints were scan enables. The paths left are the generator's
adders, which repair does not shorten. G7 was not routed, and its settings
are not in the flow.

Trial R3
--------

R3 (branch ``part-r3``, build folder ``build-r3``, 8 threads on four
cores) applied the top's repair changes to the partition: no buf_1 or
inv_1 in repair, a global route and repair at the end of placement, hold
repair after the last electrical repair of the tree stage with buf_1 freed
for it, sizing and then a full setup pass at global route, and the fitted
and scaled wire model. It was stopped at global route.

=================================== ============ ============
figure                              G7           R3
=================================== ============ ============
placement, after global-route       n/a          -1.03, -0.82
estimate and repair
tree stage, setup / hold buffers    +0.066       -0.143 / 1,924
global route before repair          n/a          -1.059
after sizing and swaps              -0.665       -1.052
after the full pass                 -0.464       -0.986
=================================== ============ ============

Every pass ended on the same generator path,
``u_rotgen.s_i_low_8[31]_reg/D``, an adder chain that repair cannot
shorten. The tree stage first stopped on its 0.1 ns setup tolerance, which
the branch raised to 0.2 ns, since hold repair now comes last. Global
route then stopped twice on ``EST-0104`` (inconsistent parasitics state)
in the electrical repair after antenna repair, the first time also
because the top's run killed it by name. The cause was not traced. The
flow changes stay on the branch, and the generator's adder path is the
next partition change (Run S2's and R3's reports name it).

ECO on R2
---------

The ECO stage was made to work on R2 in runs E4 to E7 (branch eco-stage,
build folder ``/var/cache/qru/build-eco``, 2 threads). Each run reads R2's
``route.odb`` in a new session.

The failures of E1 to E3 came from the stage's own extraction, not from the
routed database. ``extract_parasitics`` rewrites every wire of the session's
database as paths ordered from the driver. The router writes each segment
as a path of its own, and R2 holds net ``_064755_`` (a tie to a bank's
``A_BIST_DIN[0]``) that way. After extraction the net is one path, decoded
with ``dbWireDecoder``::

    PATH Metal1 ( 11520 915600 ) Via1_XY ( 8640 915600 ) ( 8640 933790 0 )

The router reads the turn into the stub, whose end at the bank pin has
extension 0, as one segment from the point before the turn to the stub's
end, and stops on it (E5)::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(8.64, 933.79) end=(11.52, 915.6), layer Metal2 on net _064755_

Every bank pin and port is reached by such a stub, and every point of a
clock trunk carries an extension of half its width. E6 also removed the
wires of every net at a bank pin or a port, as E3 did, and reached 177,060
violations at 30% of its first pass against 178,204 in E3. E4, which did not
extract, removed the wires of 10 nets, kept guides on those alone, and
ended its first pass with 187 violations and no DRT-1010.

The stage now extracts in a session of its own (``flow/scripts/extract.tcl``)
on a database written before it, once on ``route.odb`` and once on
``eco.odb``, and reads only the SPEF. The router then reads R2's wires as the
first session wrote them, and the stage removes the wires of changed nets
alone. The guides of the other nets stay in the database: E7 read 681,164
guides and assigned tracks to every net, and its first pass ended with 4,716
violations for 1,530 rerouted nets.

Sign-off scales the capacitance of the kit's nominal extraction by 1.12 at
the slow corner and 0.88 at the fast corner and leaves resistance alone. The
stage does the same with ``adjust_rc`` on one extraction. An extraction of
R2 alone, between E4 and E5, read a net of 3.160 fF as 3.540 fF and
2.781 fF, with unchanged resistance.

E7 timed R2 at that RC with 53 pins over the 1.5 ns slew limit at the slow
corner, against 52 in sign-off S2. Its setup figure is lower than S2's
because the flow times the scan-enable pins against the flow mode's input
delay (worst ``u_seq.carried_row[173]_reg/SCE``), which sign-off holds by
case analysis. Electrical repair put in 63 buffers and sized 37 cells,
setup repair sized 158 cells up and swapped pins on 41, and hold repair put
in 107 buffers. After detailed placement 888 cells had changed, and the
wires of 1,360 nets were removed::

    routed: 897 setup endpoints and 1 hold endpoints below 0, 53 slew pins over the limit
    final |       0 |     158 |        0 |      0 |    41 |    +0.0% |    0.029 | ...
    eco: 888 cells changed, wires of 1360 nets removed, 4 min
    [INFO DRT-0199]   Number of violations = 4716.
    [INFO DRT-0199]   Number of violations = 0.
    antenna round 0: 19 nets

============================= ========== ============ ===================
figure                        S2 on R2   R2 in E7     E7 after repair
============================= ========== ============ ===================
setup WNS, slow (ns)          -0.515     -0.743       +0.029 (repair)
setup endpoints below 0       33         897          not measured
hold WNS, fast (ns)           +0.012     -0.004       +0.050 (repair)
slew pins over 1.5 ns, slow   52         53           not measured
router violations             0          n/a          0 after 7 passes
                                                      (1,530 nets, 53 min)
antenna nets                  0          n/a          19 after the first
                                                      route, 35 diodes
============================= ========== ============ ===================

The repair figures are the resizer's own, in which the nets it changed
carry no wire (EST-0027), and the slack and slew of the re-extracted
``eco.odb`` are not in this record. E7 ran 79 minutes to the end of its
first route. Its antenna round, a second route of the diodes' nets, was
still running when this record was written. That route's first pass ended
with 643 violations, against 306 in R2's own second route, and the next
pass was bringing them down. The final violation and antenna counts and the
stage's whole run time are therefore not known. The top level's
ECO and a DEF round trip were not tried, and no sign-off run has read an ECO
database.

ECO in the chain
----------------

From commit 840fa10 the ECO stage is in the chain at both levels: ``final``
reads ``eco.odb`` (``FINAL_SOURCE_<level>``, which a trial may set to
``route``), and ``make flow-part`` runs synthesis to views through it.

E8 ran the stage of that commit on R2 with four threads. It extracted R2
(897 setup endpoints below 0 at slow and hold -0.004 ns at fast, 53 slew
pins over the limit), changed 888 cells, removed the wires of 1,360 nets
and routed them with 0 violations after 41 minutes, as E7 did. Its antenna
round (19 nets) was running when the machine it ran on was replaced, and
its build folder went with it.


R4 is ``make flow-part THREADS=8 FLOW_CPUS=0-7`` in an empty build folder
at commit 9b7390a, the views written at 182f5f5, whose only change to the
flow is the views' nominal resistance (Timing constraints, section Wire
model). Every stage up to the detailed route repeated the second pass to
the figure: placement 76,648 cells at 53.1% and +0.060 ns (F5), tree
-0.006 ns with hold +0.114 / +0.044 ns (C6), global route -0.671 ns
(route estimate) with hold +0.095 / +0.045 ns (G5), and a detailed route
of 4,535 s with 22 antenna nets, then none (R2). The stage times were:

========================= ========
stage                     time (s)
========================= ========
synthesis                 182
floorplan and grid        22
placement                 718
clock tree                710
global route              1,826
detailed route            4,535
ECO                       2,803
final and GDS             165
views, three corners      544
========================= ========

The ECO stage repeated E7 through its first route and ended its own run:

::

    routed, slow: setup WNS -0.743 ns, hold WNS 0.069 ns
    routed, fast: setup WNS 1.775 ns, hold WNS -0.004 ns
    routed: 897 setup endpoints and 1 hold endpoints below 0, 53 slew pins over the limit
    eco: 888 cells changed, wires of 1360 nets removed, 4 min
    eco: routed, 26 min
    antenna round 0: 19 nets
    eco: routed, 43 min
    antenna round 1: 0 nets
    after eco, slow: setup WNS -0.679 ns, hold WNS 0.102 ns
    after eco, fast: setup WNS 1.785 ns, hold WNS -0.002 ns
    after eco: 45 setup endpoints and 1 hold endpoints below 0, 23 slew pins over the limit
    eco: 0 violations left, 46 min

The resizer's own figure after repair was +0.029 ns, as in E7; the
extraction of ``eco.odb`` reads -0.679 ns. Three causes show in the
reports:

* The stage times the flow mode, in which ``scan_en`` switches at the
  functional period. Before repair the worst endpoint was
  ``u_seq.carried_row[173]_reg/SCE`` at -0.74 ns, a path that sign-off
  holds at 0 by case analysis. The five worst endpoints after the stage
  are functional ones of the generator.
* Repair runs while the nets it changes have no wire (EST-0027), so it
  sees them unloaded. The generator path ``u_rotgen.x_4[4]_reg`` to
  ``u_rotgen.seed_5[3]_reg`` read -0.519 ns on the extraction of
  ``route.odb`` and -0.679 ns on that of ``eco.odb``: the start register's
  output load went from 18 fF to 25 fF and the ripple of the adder behind it
  slowed with it.
* The same path runs a ripple carry of 15 alternating ``o21ai_1`` and
  ``a21oi`` cells (2.97 to 6.60 ns), then ``_093004_`` (``a221oi_1``, a single-size cell)
  on 55 fF with a 1.135 ns output slew and 1.18 ns of delay. The launch
  clock arrives at 2.281 ns and the capture clock at 1.854 ns, 0.136 ns of
  that lost after the reconvergence credit.

Electrical repair took the slew pins from 53 to 23, but the worst of them
are new: ``place28737/A`` and ``place28735/A`` at 2.08 ns, and the A_DIN
pins of bank ``u_r_even`` at 0.81 ns against its 0.60 ns limit. The stage
reports these misses and hands the database on, and the sign-off run S4
judges it (Partition sign-off, section Fourth run).

E10 runs the stage of commit 409d3bc on R4's ``route.odb`` (build folder
``/var/cache/qru/build-e9``, seven threads): repair in the functional mode,
then rounds that route again every net whose extracted wire falls apart.
A first start stopped at its first round on a net name (the database keeps
the escapes of bus brackets); it had found the same 65 nets as S4.

::

    routed, slow: setup WNS -0.689 ns, hold WNS 0.069 ns
    routed: 106 setup endpoints and 1 hold endpoints below 0, 53 slew pins over the limit
    eco: 707 cells changed, wires of 1087 nets removed, 2 min
    eco: routed, 17 min
    antenna round 0: 16 nets
    eco: routed, 30 min
    antenna round 1: 0 nets
    spef opens: 65 of 80713 nets with pins in more than one group
    open round 0: 65 nets
    eco: wires of 65 open nets removed, 31 min
    eco: routed, 43 min
    spef opens: 0 of 80713 nets with pins in more than one group
    open round 1: 0 nets
    after eco, slow: setup WNS -0.710 ns, hold WNS 0.117 ns
    after eco, fast: setup WNS 1.776 ns, hold WNS -0.000 ns
    after eco: 38 setup endpoints and 1 hold endpoints below 0, 23 slew pins over the limit
    eco: 0 violations left, 46 min

Routed again on their own, the 65 nets came out whole, and the router's
search and repair ended with 0 violations. In the functional mode the
repair sized 31 cells (158 in R4) and swapped pins on 43, and took the
endpoints below 0 from 106 to 38, but the worst path, the generator's
``u_rotgen.seed_5[3]_reg``, went from -0.689 to -0.710 ns: the repair
again saw the nets it changed without wires. The flow's functional timing
of ``route.odb`` (-0.689 ns) is also 0.17 ns under sign-off's S3 on the
same layout (-0.515 ns, on another path), so the two are not yet the same
model. The cut layers' resistances are not the cause: sign-off sets
Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2 ohm, and the
technology LEF that the flow reads holds the same values (read back from
the database in an OpenROAD session on 2026-12-21). The flow's timer drops
the coupling capacitances to internal nodes of nets that share their name
with a buffer (STA-1652); the cause of the rest is open. The stage took
2,821 s and the final stage 116 s.

Note on the path named above: the ripple of 15 ``o21ai_1`` and ``a21oi``
cells behind ``u_rotgen.x_4`` is not an adder. It is the priority loop that
counted the leading bit pairs of ``x_4`` for the normalisation shift
(section Third pass).

Third pass
----------

R5 is ``make flow-part THREADS=8 FLOW_CPUS=0-7`` at commit 4b35bc4 in a
copy of R4's build folder (``/var/cache/qru/build-a5``): make found the
inputs of every stage up to detailed routing unchanged and ran the ECO
stage of commit 409d3bc (one round), the final stage and the views. The
ECO repeated E10 figure for figure at eight threads (707 cells changed,
1,087 nets rerouted, 16 antenna nets, 65 open nets in the first open
round and 0 in the second)::

    after eco, slow: setup WNS -0.710 ns, hold WNS 0.117 ns
    after eco, fast: setup WNS 1.776 ns, hold WNS -0.000 ns
    after eco: 38 setup endpoints and 1 hold endpoints below 0, 23 slew pins over the limit

The stages took 3,055 s (ECO), 106 s (final) and 420 s (views). Its
sign-off is S5 (Partition sign-off, section Fifth run), and the top's
T23 stands on its views.

Trial X1 ran one more ECO round on E10's ``eco.odb`` with the round script
of commit 021b524 (``flow/scripts/eco_round.tcl``, four threads on four
cores shared with other runs, build folder ``/var/cache/qru/build-x1``).
On its own extraction the round found 24 slew and 30 hold endpoints,
resized 6 cells and inserted 14 buffers and 37 hold buffers; with the
unchanged cells locked during legalisation, 60 cells changed and the wires
of 148 nets were removed, where E10's first round had changed 707 and
removed 1,087. The routes took 28 minutes, one antenna round found 2 nets,
and the first open round found 57 clock-tree nets broken by the router,
which the second routed whole::

    eco, slow: setup WNS -0.710 ns, hold WNS 0.117 ns
    eco: 38 setup endpoints and 1 hold endpoints below 0, 23 slew pins over the limit
    eco: 80773 cells held in place
    eco: 60 cells changed, wires of 148 nets removed, 3 min
    open round 0: 57 nets
    open round 1: 0 nets
    after eco_x1, slow: setup WNS -0.569 ns, hold WNS 0.118 ns
    after eco_x1, fast: setup WNS 1.776 ns, hold WNS 0.041 ns
    after eco_x1: 34 setup endpoints and 0 hold endpoints below 0, 2 slew pins over the limit

The second round took the slew pins from 23 to 2 (``A_ADDR[1]`` and
``A_ADDR[9]`` of bank ``u_r_odd``, 0.62 ns against 0.60 ns), fast hold
from -0.000 to +0.041 ns and setup from -0.710 to -0.569 ns, all on the
flow's extraction. It took 97 minutes on four shared cores. The ECO stage
now runs two rounds at both levels (``flow/settings/<level>/eco.tcl``).
The worst paths stay on the normalisation, ``u_rotgen.seed_5``.

R6 is ``make flow-part THREADS=8 FLOW_CPUS=7-14`` in an empty folder
(``/var/cache/qru/build-r6``) with the normalisation's count as a tree
(commit 01e0076), the dead scan-output ties removed, hold repair after the
tree stage's last electrical repair and the two-round ECO. A first start
at commit 81d0286 stopped at the tree stage on hold, -0.079 ns slow and
-0.042 ns fast, after its electrical repair had followed 1,798 hold
buffers (as in G6); the flow now repairs hold last there (commit 0fb6c80),
and the chain went on at commit 0f2e528, which moved the ECO's round
count out of the routing settings and so placed again with the same
inputs otherwise.

R6's stages, in a folder of its own on cores 7 to 14, beside T23, S5 and
CI:

=============================== ========= ==========================================
stage                           time (s)  result
=============================== ========= ==========================================
synthesis                       171       70,427 cells, 1.970 mm2 (R4 70,763)
placement                       627       76,536 cells, 53.1%, -0.110 ns; 4 dead ties removed
clock tree                      406       setup +0.064 ns, hold +0.088 / +0.038 ns after 1,797 hold buffers
global route                    1,449     -0.932 ns before repair, -0.536 ns after (R4 -0.671 ns); hold +0.151 / +0.050 ns
detailed route                  5,574     0 violations after antenna rounds of 20, 1 and 0 nets
=============================== ========= ==========================================

At global route the normalisation is gone from the worst paths, which are
now the generator's and the lane's products (``u_rotgen.part_hl[32]``,
``u_lane.cx_i[30]``, ``u_rotgen.c_low_8[30]``, -0.48 to -0.54 ns on route
estimates). On the extraction of ``route.odb`` the flow's functional timing
reads -0.636 ns on 44 endpoints with 45 slew pins. An OpenSTA session with
sign-off's Liberty and constraint helper on the same extraction reads
-0.430 ns on 15 endpoints, led by ``u_seq.size[1]_reg`` to
``u_seq.bank_write_data[200]_reg`` (S2's worst path): a tree of seven
placement buffers (``sg13g2_buf_1`` to ``buf_4``, 3.0 ns) on the decoded
select of ``fetched_row[0][size]`` in ``qru_seq``, then ``o21ai_1`` on
82 fF at 1.24 ns slew. The same path reads 0.206 ns worse in a session set
up as the flow's, whose Liberty (the kit's, revision 0.1.4) is 2 to 4%
slower per cell than sign-off's (the platform copy, 0.1.3).

The ECO's first round ran 71 minutes::

    route: 44 setup endpoints and 5 hold endpoints below 0, 45 slew pins over the limit
    eco: 80157 cells held in place
    eco: 337 cells changed, wires of 464 nets removed, 3 min
    eco: routed, 20 min
    antenna round 0: 9 nets
    antenna round 1: 1 nets
    antenna round 2: 0 nets
    open round 0: 87 nets
    open round 1: 0 nets
    after eco_1, slow: setup WNS -0.632 ns, hold WNS 0.150 ns
    after eco_1, fast: setup WNS 1.830 ns, hold WNS 0.029 ns
    after eco_1: 15 setup endpoints and 0 hold endpoints below 0, 6 slew pins over the limit

The second round repaired on the extraction of ``eco_1.odb``, where the
first round's buffers and resized drivers have their wires, and changed
24 cells::

    eco_1, slow: setup WNS -0.632 ns, hold WNS 0.150 ns
    eco: 80501 cells held in place
    eco: 24 cells changed, wires of 81 nets removed, 3 min
    eco: routed, 16 min
    antenna round 0: 1 nets
    antenna round 1: 0 nets
    open round 0: 70 nets
    open round 1: 0 nets
    after eco, slow: setup WNS -0.170 ns, hold WNS 0.103 ns
    after eco, fast: setup WNS 1.829 ns, hold WNS -0.045 ns
    after eco: 5 setup endpoints and 1 hold endpoints below 0, 1 slew pins over the limit

On the flow's Liberty the worst path is ``u_rotgen.s_i_low_8[31]_reg``
(-0.17 ns), then ``u_seq.bank_write_data[200]`` and ``[136]``,
``u_lane.y_q[13]`` and ``u_lane.x_q[10]`` at -0.02 to -0.01 ns; one fast
hold endpoint reads -0.045 ns, and ``A_DIN[46]`` of bank ``u_r_odd`` sits
at its 0.60 ns slew limit. The stage took 7,082 s, of which the first
round took 71 minutes and the second 45, each with three or four full
passes of the detailed router (the change, then antenna and open-net
rounds). Each route reruns the router's first passes over the whole
partition, however few nets changed, and each one again broke 57 to 87
clock-tree nets on the trunk rule, which the open rounds mended. The
sign-off of R6 is S6 (Partition sign-off, section Sixth run).

Fourth pass: the ECO's own wire model
-------------------------------------

Reading R6's stage log and a debug trace of its repair on ``eco.odb``
gave two causes for the slew pin that S6 left open:

- The ECO's repair timed the nets it had changed on wire-load models.
  Its timer had no parasitics source (EST-0027), so a net whose wires
  the round removed had no wire at all until the next extraction; the
  detailed-routing source fails on such a database (RSZ-0074 on
  ``eco_1``). From commit e72239d the stage reads the extraction, then
  estimates the changed nets by placement at sign-off's RC (layer
  estimates scaled for the slow and fast corners).
- Electrical repair leaves ``u_r_odd.u_macro/A_DIN[46]`` (driver an
  ``sg13g2_buf_1`` hold cell on 70 fF, 0.599 ns against the bank's
  0.5952 ns limit) because its own model of the pin reads 0.450 ns. A
  probe on R6's ``eco.odb`` found 12 bank input pins between 0.476 and
  0.599 ns. The stage now sizes the driver of every bank input pin whose
  extracted slew is within the margin of its limit one step up
  (``flow/settings/qru_part/eco.tcl``, limit 0.5952 ns for the 1024x64
  bank); buf_1 to buf_2 gives that pin 0.310 ns.

The first start of R7 (commit e72239d on R6's routed database) stopped in
its first round's setup repair with GRT-0703: buffer removal merges the
global routes of the nets it joins, and the nets that the round had just
buffered have none. From commit 1beba08 the ECO's setup and hold repair
remove no buffer. Probe P3 on R7's ``route.odb`` with that option read
+0.038 ns setup, +0.050 ns fast and +0.144 ns slow hold and no slew pin
before routing. R7's round 1 sized six bank drivers, changed 344 cells,
rewired 448 nets and had routed them and mended 87 open nets after 51
minutes when the run was stopped with the machine; its build did not
survive, so R7 has no result.

R8 is the partition of commit f4feacf from an empty folder on twelve
threads (``make flow-part THREADS=12 FLOW_CPUS=0-11``), alone on its
cores. Its stages up to the ECO run R6's scripts and settings, and their
figures are R6's to the last digit although the thread count differs:
placement 76,536 cells at 53.1% and -0.110 ns, the tree +0.064 ns with
every bank's A_CLK 0.12 to 0.34 ns ahead of its registers, global route
-0.536 ns (route estimate), and the detailed route 22,691, 5,649, 5,265,
117, 1 and 0 violations, then antenna rounds of 20, 1 and 0 nets. On the
route's extraction: setup -0.636 ns on 44 endpoints, fast hold -0.027 ns
on 5, 45 slew pins. The ECO then ran::

    eco: 6 macro input drivers sized up, 0 left
    eco: 344 cells changed, wires of 448 nets removed, 1 min
    open round 0: 87 nets
    after eco_1, slow: setup WNS -0.161 ns, hold WNS 0.110 ns
    after eco_1, fast: setup WNS 1.829 ns, hold WNS 0.033 ns
    after eco_1: 7 setup endpoints and 0 hold endpoints below 0, 0 slew pins over the limit
    eco: 1 macro input drivers sized up, 0 left
    eco: 33 cells changed, wires of 71 nets removed, 1 min
    open round 0: 69 nets
    after eco, slow: setup WNS -0.016 ns, hold WNS 0.149 ns
    after eco, fast: setup WNS 1.829 ns, hold WNS 0.050 ns
    after eco: 1 setup endpoints and 0 hold endpoints below 0, 0 slew pins over the limit

The bank drivers sized in the first round were at 0.477 to 0.570 ns on
the extraction of the route, against the 0.476 ns margin (20% under the
0.5952 ns limit). The fast hold miss (-0.045 ns in R6) is gone since the
repair times the changed nets with wires. The one setup endpoint left is
on the flow's Liberty, which reads 2 to 4% slower cells than sign-off's
(README, open items). Stage times: synthesis 78 s, placement 205, tree
201, global route 618, detailed route 1,253, ECO 2,554 (first round 21
minutes, second 20), final 57, views 230; 5,203 s in all, against R6's
15,994 s on cores shared with other runs.

R9 is the partition of commit 751de0e from an empty folder
(``make flow-part THREADS=12 FLOW_CPUS=0-11``, build folder
``/var/cache/qru/build-r9``), on a replacement machine of the same kind
whose cores ran this flow 1.7 to 2.7 times slower than R8's. Its scripts
and settings are R8's, and so are its figures at every stage: placement
76,536 cells at 53.1% and -0.110 ns, the tree +0.064 ns with every bank's
A_CLK 0.12 to 0.34 ns ahead of its registers, global route -0.536 ns, the
detailed route 22,691, 5,649, 5,265, 117, 1 and 0 violations, antenna
rounds of 20, 1 and 0 nets, and the ECO's two rounds (6 and 1 bank
drivers sized, 344 and 33 cells changed, 87 and 69 open nets mended)
ending at setup -0.016 ns on one endpoint, hold +0.149 / +0.050 ns and 0
slew pins on the flow's extraction and Liberty. Stage times: synthesis
135 s, floorplan 6, grid 6, placement 362, tree 331, global route 1,276,
detailed route 3,321, ECO 6,930, final 93, views 365; 12,835 s in all,
against R8's 5,203 s. The LEF abstract of the final database is the same
file as that of the routed database (the implementation views, Timing
constraints, section Partition views), on which the top T26 was built
while R9's ECO ran.

Fifth pass: the ECO judged on its own extraction (R11)
------------------------------------------------------

R11 is the partition of commit 583cb4c from an empty folder
(``make flow-part THREADS=12 FLOW_CPUS=0-11``, build folder
``/var/cache/qru/build-r11``), on a machine as fast as R8's. Its inputs
to the detailed route are R10's (the clock pin 0.40 um wide), and so are
its figures there: placement 76,536 cells at 53.1% and -0.110 ns, the
tree +0.064 ns with hold +0.088 / +0.038 ns (1,797 hold buffers), global
route -0.536 ns with hold +0.151 / +0.050 ns, the detailed route 22,692,
5,629, 5,274, 103, 1 and 0 violations, and antenna rounds of 20, 1 and 0
nets.

The ECO stage is new (commit 919d7cb): each round measures its own
extraction against its estimates in a session of its own and scales its
layer RC by the ratios, and after each repair it reads the extraction
again for the nets it left alone (Timing constraints, section Wire
model). Its two rounds, on the flow's extraction and Liberty (slow, func
and flow modes):

=============================================== ============ ============
step                                            round 1      round 2
=============================================== ============ ============
input, extracted (setup, slow)                  -0.638, 44   -0.130, 2
                                                endpoints,   endpoints
                                                45 slew pins
extraction over estimate, C and R (slow)        1.079, 2.208 1.066, 2.210
after electrical repair, repair's view          -0.565       -0.747
setup passes, repair's view                     -0.019,      +0.031
                                                +0.011,
                                                +0.033
after hold repair, repair's view (fast hold)    +0.046       +0.050
cells changed                                   349          40
antenna rounds (nets)                           14, 2, 0     0
open nets mended                                87           69
routed and extracted: setup, slow               -0.130 (2)   -0.003 (1)
routed and extracted: hold, slow / fast         +0.108 /     +0.149 /
                                                +0.022       +0.051
slew pins                                       0            0
=============================================== ============ ============

Round 1's view missed the routed result by 0.163 ns and round 2's by
0.034 ns: the repair's estimates of the nets it changes are still light,
though scaled, because short nets carry more than twice the resistance
of their estimate (2.7 to 3.7 times below 0.05 pF, probe p10) and the
ratio is taken on nets over 0.1 pF. The endpoint left at -0.003 ns is on
the flow's Liberty, which reads 2 to 4% slower cells than sign-off's.
Stage times: synthesis 88 s, floorplan 6, grid 5, placement 225, tree
253, global route 606, detailed route 1,377, ECO 2,620, final 65, views
241; 5,486 s in all.

Sixth pass: R12, R11 built again, and where the trunk share goes
----------------------------------------------------------------

R12 is the partition of commit f65b7a3 (the flow of R11; the partition's
flow inputs are the same at b143e8f, the commit of the top T32) from an
empty folder on a new machine (``make flow-part
THREADS=12 FLOW_CPUS=0-11``, build folder ``/var/cache/qru/build-r12``).
It repeated R11 figure for figure: placement 76,536 cells at 53.1% and
-0.110 ns, the tree +0.064 ns with hold +0.088 / +0.038 ns, global route
-0.536 ns, the detailed route 22,692 violations in its first pass and
none at its end, antenna rounds of 20, 1 and 0 nets, and the ECO's two
rounds as in the table above (87 and 69 open nets mended, -0.130 and
-0.003 ns routed). Stage times: synthesis 82 s, floorplan 3, grid 4,
placement 186, tree 184, global route 536, detailed route 1,293, ECO
2,643, final 63, views 241; 5,235 s in all.

Probe p12 (``runs/probe-p12``) measured the partition's trunk with the
own check's script (``scripts/layout_checks/clock_trunk.tcl``) on R12's
databases, to find where the share on the rule that the clock check
reads on R11 (94.81% for the partition alone) is lost:

=============================================== ============ ============
figure (388 trunk nets)                         route.odb    eco_1.odb
=============================================== ============ ============
trunk wire                                      73,127 um    73,204 um
on the rule (Metal4 and Metal5, 0.40 um)        69,925 um    69,433 um
share on the rule                               95.62%       94.85%
on Metal2 and Metal3                            3,202 um     3,772 um
=============================================== ============ ============

The detailed route stage leaves the partition above the 95% bar; the
ECO's first round takes it under. Its routing changed 90 of the 388
trunk nets (``compare.py``), whose Metal2 and Metal3 wire went from 844
to 1,414 um: 74 of them are among the 87 nets that the round's open-wire
check found broken after its first routing pass (``eco_1_opens_0.txt``),
and these went from 713 to 829 um; the other 16, which the round's repair did
not change, its open-wire check did not list and its antenna rounds did
not name, went from 131 to 585 um. On 15 of those 16 every cell and pin
is where the route stage left it (the sixteenth, with a bracket in its
name, was not read), so the router of the ECO session rerouted them on its
own. On
``clock_split_1_1`` (``segments.tcl``) the rerouted wire runs 25.6, 27.9
and 14.9 um at minimum width on Metal2 and Metal3 where the route stage
had drawn two 6.4 and 6.9 um landings; the net's route guides are those of
the route stage, which hold a box on Metal1, Metal2 and Metal3 at each of
its nine pins, and the new wires lie inside those boxes. A fix would keep
the ECO's router off the trunk nets that its repair does not change and
route the open ones on guides without those lower-layer runs; it is not
made, and the clock check stays open (signoff/pending).

Trial R12b: a third ECO round for the partition
-----------------------------------------------

R12b is R12's ECO stage run again with ``set eco_rounds 3`` in
``flow/settings/qru_part/eco.tcl`` (a change made in a scratch work tree
of commit a5a3de8 and not committed), in a copy of R12's partition folder
(``/var/cache/qru/build-r12b``; ``make build/qru_part/eco.done
THREADS=12 FLOW_CPUS=3-14``, 3,797 s). Its first two rounds repeated
R12's. The third did not mend the flat check's endpoint:

* its first setup pass took the repair's view from -0.003 to +0.012 ns
  (6 nets changed), its second back to -0.003 ns (2 nets changed), and the
  loop stops after a pass that loses but keeps that pass's changes, so
  the round ended where it began: after routing, -0.003 ns on one
  endpoint (``fault: setup at slow``);
* the round changed no cell and removed no wire ("0 cells changed, wires
  of 0 nets removed"), yet its router started from 156 violations and its
  open-wire check then found 67 nets open, which it rerouted. So the ECO
  session's router reworks nets that the repair did not touch, which is
  where the trunk nets leave Metal4 and Metal5 (probe p12).

Two fixes follow for the ECO script, neither made: undo a setup pass that
loses slack, and find why a routed database read into the ECO session
starts with violations and opens that no repair made.

Seventh pass: R13, the repaired RTL, and an ECO that strings rebuffers
----------------------------------------------------------------------

R13 is the partition of commit e7e1ac7 (the swap test of 3d93cdc, the tree
stage's removal of buffers without a load) from an empty folder (build
folder ``/var/cache/qru/build-r13``; ``make qru_part-route THREADS=12
FLOW_CPUS=0-11``, beside the bench and probe runs on three cores).

================================== =========================================
stage                              R13
================================== =========================================
synthesis                          182 s
placement                          76,402 cells, 53.0%, +0.053 ns, 541 s
tree                               0 buffers without a load removed, trunk
                                   rule on 393 nets, +0.041 ns, hold +0.095
                                   / +0.029 ns, 487 s
global route                       -0.647 ns (``u_rotgen.s_q_high_8``),
                                   1,699 s
detailed route                     23,874 violations in the first pass, 0 at
                                   the end; antenna rounds of 21, 1 and 0
                                   nets; 4.17 m; 3,390 s
================================== =========================================

The stages took two to three times R12's (1,699 against 536 s for the
global route, 3,390 against 1,293 s for the detailed route), on a machine
shared with the bench builds. The routed database reads -0.593 ns on the
ECO's extraction.

The ECO did not close. Its first start (R13a, commit e7e1ac7, each setup
pass in an odb journal ended with endEco) crashed in the hold repair of
round 1 (signal 11 in ``odb::dbDatabase::commitEco`` under
``rsz::RepairHold``), because endEco leaves the journal open. With
commitEco (commit e7d2879, trial R13b, ``make flow-part THREADS=9
FLOW_CPUS=0-8``) both rounds ran:

===================================== ============ ============
figure                                round 1      round 2
===================================== ============ ============
start, on its extraction              -0.593 ns    -1.305 ns
after electrical repair (view)        -0.599 ns    -1.305 ns
after setup passes 1 to 4 (view)      -0.232,      -0.503,
                                      -0.137,      -0.354,
                                      -0.065,      -0.321,
                                      +0.005 ns    -0.321 ns
buffers inserted by setup repair      138          149 in pass 1
routed, on its extraction             -1.305 ns    -1.341 ns
                                      (26 ends)    (499 ends)
===================================== ============ ============

On round 1's routed database the worst path runs from
``u_seq.size[2]_reg`` through 46 ``sg13g2_buf_1`` rebuffers in series
(``rebuffer35579`` to ``rebuffer35661``, about 0.11 to 0.17 ns each) to
``u_seq.bank_address[13]_reg``: setup repair strung the chain over its
four passes, and the view, which estimates the nets that repair changes,
read each stage far lighter than the routed wires. The tree stage removes
such chains after its own repair; the ECO has no such step. R13's ECO was
then run again with the plain loop of R12 (commit 4608367), and its round
1 made the same repairs pass for pass (the same slack after each pass and
the same 73 open nets) and routed at the same -1.305 ns, so the journal was
not the cause. That run was stopped after its first round.

Fix for the next run: no buffering in the ECO's setup passes, or the
chain removal after each pass; then the ECO, the views and sign-off.
