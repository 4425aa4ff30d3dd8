Integration
===========

``qru_top`` is placed on the chip as one hard block of 4838.40 x 3171.42 um.
It holds four hardened partitions ``u_part0`` to ``u_part3`` (module
``qru_part``), two staging banks and its own logic in the spine between the
partitions, and 18 RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs in all. It runs
on ``clk`` at 105.984 MHz (9.435 ns) and on the ring clock ``ring_clk`` at
25 MHz, and is built in IHP SG13G2 for the 15-year, 125 C junction grade.

Every measured figure names its run. The partition's last whole sign-off
is S12 on its twelfth pass R12, which says SIGNOFF PASS: setup +0.11426 ns
and hold +0.065639 ns in every mode and corner, no slew pin, DRC, LVS and
routing clean, 51.307 mW at the workload (Partition sign-off, section
Twelfth run). Tables below that name S2 keep the figures of the second
pass R2 where no later run has replaced them. The top of the same build
is T32, whose whole sign-off TS7 says SIGNOFF PASS: setup +0.22163 ns and
hold +0.050563 ns, no slew, load or antenna miss, DRC, LVS, routing,
gate-level simulation, equivalence, power, IR and the levels check clean
(Top sign-off, section Eighth run). Both were built from an empty folder
at commit b143e8f. The project's own flat timing and trunk-share checks
fail (Open items). The top figures in the tables come from TS7 and T32
where named; those still
marked TS2 come from the top's second pass T19 on the views of the
partition's first pass R1, and are kept with a run column until a top run
replaces them.
Figures that rest on a timing model of the partition, on a typical corner
alone or on zero-delay activity are marked as estimates.

Outline
-------

=========== ===================== ============== =================================================
level       size (um)             orientation    contents
=========== ===================== ============== =================================================
qru_top     4838.40 x 3171.42     R0             four partitions in two rows around a 594.9 um spine
qru_part    2400.00 x 1280.00     R0, MY, MX,    four banks in the corners, ports on the north edge
                                  R180 at top
=========== ===================== ============== =================================================

The block is built and checked in R0, with the joining input on the west
edge toward channel estimation, the coefficient output on the east edge
toward the precoder, and ``clk`` with the test controls on the south edge.
The LEF abstract has no SYMMETRY statement. A mirrored placement moves the
pin edges against the neighbouring blocks, and a rotated one also turns the
supply straps (below) to north and south. Neither has been checked. The partitions sit at the positions
given in Floorplan, section Top level.

Pins
----

Signal pins are 0.20 um wide and reach 0.72 um into the block. Pitches are
centre to centre, two routing tracks of the layer.

======= ======== ======= ============================================================ ========== =========
edge    layer    pins    ports                                                        span (um)  pitch (um)
======= ======== ======= ============================================================ ========== =========
west    Metal3   4       ``scan_in[3:0]``                                             y 1297.80  0.84
                                                                                      to 1300.32
west    Metal3   102     ``join_*``, ``ring_in``, ``ring_out``, ``ring_clk``,         y 1543.08  0.84
                         ``rst_n``, ``ring_rst_n``, ``scan_out[4]``                   to 1627.92
west    Metal3   5       ``scan_in[4]``, ``scan_out[3:0]``                            y 1869.00  0.84
                                                                                      to 1872.36
east    Metal3   83      ``coef_*``                                                   y 1551.48  0.84
                                                                                      to 1620.36
south   Metal4   3       ``clk`` (x 2404.80), ``scan_en``, ``test_mode``              x 2404.80  0.96
                                                                                      to 2406.72
======= ======== ======= ============================================================ ========== =========

Spans are pin centres in block coordinates, taken from the abstract of
T19. The south pins lie in the 29.8 um channel between ``u_part0`` and
``u_part1``, 14.4 um west of the block's centre line, because the clock and
the test controls reach every flop and every partition. Every port but the
two clock pins has one ``sg13g2_buf_4`` next to its pin (195 in T19).

Inside the top, every partition pin is on the partition's north edge on
Metal4 (181 pins, x 1049.28 to 1600.32 um, 0.96 um pitch) and its supply
pins are its TopMetal1 straps.

Routing over the block
----------------------

The abstract obstructs Metal1 to TopMetal2 over the whole block, from
y = 0 to 3164.49 um, so no chip route may cross it. In the layout Metal1
to Metal5 carry the block's own signals, TopMetal1 the core straps and the
channel pairs, and TopMetal2 nothing but the supply straps. A chip route on
TopMetal2 between the straps is therefore possible in principle, but it is
not in the abstract and has not been checked for spacing to the straps or
for coupling.

Power
-----

========== ============== ========= ========= ============================================
level      layer          width um  pitch um  use
========== ============== ========= ========= ============================================
top        TopMetal2      6.0       60        straps over the whole block, the supply pins
top        TopMetal1      4.0       60        core straps, one VDD and VSS pair in each channel
top        Metal5         3.0       30        over each staging bank
partition  TopMetal1      4.0       60        core straps, the partition's supply pins
partition  Metal5         3.0       30        over each bank
========== ============== ========= ========= ============================================

VDD and VSS alternate at half the pitch. The top feeds each partition only
through vias from its TopMetal2 straps onto the partition's TopMetal1
straps.

The chip's grid meets the block on its TopMetal2 straps, which run east to
west and are the only supply pins:

====== ======= =============================== ===================================
net    straps  y of the lower edge (um)        x (um)
====== ======= =============================== ===================================
VSS    53      34.56 + 60 k, up to 3154.56     10.2 to 4814.2
VDD    52      64.56 + 60 k, up to 3124.56     20.2 to 4824.2 over the spine,
                                               56.64 to 4781.76 over the partitions
====== ======= =============================== ===================================

Chip straps on TopMetal2 at the same y positions continue onto the strap
ends, which lie 10.2 to 56.64 um inside the west and east edges. Since
TopMetal2 is the top metal of the kit, the chip cannot come down onto the
straps from above.

================================== ========================= ========== =====
figure                             value                     estimate   run
================================== ========================= ========== =====
power, workload, all levels        237.36 mW at typical      yes        TS7
current, workload                  197.8 mA at 1.20 V        yes        TS7
power, one partition               50.7 mW at typical        yes        S2
================================== ========================= ========== =====

The power is the average over the ``test=workload`` bench run (356.2 us),
timed at the typical corner only, with activity from a simulation without
cell delays, so glitch power is left out. In TS7 each partition counted
with the 51.31 mW of its own run S12 (50.57 mW of R1 in TS2). The current is that power at the
typical corner's 1.20 V.

Static IR drop is judged per level with ideal supplies on the level's own
supply pins, and the two drops are added by the project's layout check:

================================== ========== ================ =====
drop                               limit      measured         run
================================== ========== ================ =====
top, from its TopMetal2 pins       1%         0.108% (1.29 mV) TS7
partition, from its TopMetal1 pins 2%         0.060% (0.72 mV) S12
both levels added                  3%         0.168%           TS7, S12
================================== ========== ================ =====

The 3% is thus split as 1% for the top's grid and 2% for the partition's.
Neither figure holds any drop in the chip's grid up to the TopMetal2 pins,
and no share of the 3% is set aside for it (see Open items).

Clock
-----

``clk`` enters at mid south and reaches the top's registers and, through
the channel, every partition's clock pin. The clock trunk runs on Metal4
and Metal5 at twice the minimum width and spacing (rule ``clock_trunk``).
The tree was aimed at 4.0 ns of insertion, 1.6 ns in the top and 2.4 ns in
each partition, with 0.35 ns of spread per level.

Every port budget counts from the mean clock arrival at the top's own
registers. The chip's clock must therefore reach the interface registers of
channel estimation and of the precoder at that time, which is the insertion
delay below after the ``clk`` pin, or the budgets shrink by the
difference.

========================================== ======== ======== ======== =========
figure                                     slow     typical  fast     run
========================================== ======== ======== ======== =========
``clk`` mean arrival, top registers (ns)   3.478    2.166    1.505    TS2
``clk`` skew, top registers (ns)           0.543                      TS2
``clk`` slew, top (ps)                              136               TS2
``ring_clk`` mean arrival (ns)             1.287    0.835    0.593    TS2
``clk`` mean arrival, partition alone (ns) 2.050    1.271    0.870    S2
``clk`` skew, partition alone (ns)         0.335                      S2
========================================== ======== ======== ======== =========

The flat clock check links the top with the four partition netlists and
reads the clock arrival at every flop and SRAM clock pin at the slow
corner, for each instance and for the top's own logic, and it counts every
trunk net of both levels. Its summary is handed off with the views. The
table below is from the earlier form of the check, which read the
instances' flops alone, on T32 with R12 (sign-off runs TS7 and S12, the
RTL before the repairs). On T33's route database the new form reads 96.11
to 96.13% for the instances and 92.67% for the top's own trunk (Top clock
tree and routing, section Thirteenth pass).

=========== ================ ========== ============ ==========================
instance    insertion (ns)   skew (ns)  trunk share  run
=========== ================ ========== ============ ==========================
u_part0     4.196            0.440      94.49%       T32 with R12 (TS7, S12)
u_part1     4.166            0.440      94.41%       T32 with R12 (TS7, S12)
u_part2     4.201            0.440      93.79%       T32 with R12 (TS7, S12)
u_part3     4.183            0.440      94.41%       T32 with R12 (TS7, S12)
=========== ================ ========== ============ ==========================

The bars are 5.1 ns of insertion, 0.7 ns of skew and 95% of the trunk wire
on the trunk rule. All four instances miss the share in T32, with the same
figures as T31, as in T28 and T27 (in T19 ``u_part2`` and ``u_part3``
did). Probe p12 traced it: the partition's own trunk is 95.62% on the rule
after its route stage and 94.85% after its ECO, whose router moves about
90 trunk nets partly onto Metal2 and Metal3, and at the top the three
nets into the partitions' clk pins run 81 to 806 um on Metal2 and Metal3,
since the global router treats a net that clocks the partition's clock
pin as a leaf net (Top clock tree and routing, section Twelfth pass).

``ring_clk`` enters on the west edge at y = 1625.40 um and clocks only the
ring node and scan chain 4. It is asynchronous to ``clk``. Every path
between the two clocks carries a synchronised handshake and is bounded to
one core period, with no hold relation (Timing constraints, section
Exceptions).

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring node, with the
core's side of the ring handshake. Both are active low, asserted
asynchronously and released through a two-flop synchroniser in each clock
domain that they reset, so each clock must run for the release to take
effect. In test mode the synchronisers are bypassed.

The outcome of each reset, and of both, is given in Interface, section
Resets.

The verified sequence asserts both resets together, then releases
``ring_rst_n`` first and ``rst_n`` on the next falling ``clk`` edge (Top-level
testbench, section Clocks and resets).

Scan
----

======= ============== ======================================== ============= =====
chain   clock          contents                                 flops         run
======= ============== ======================================== ============= =====
0 to 3  ``clk``        ``u_part0`` to ``u_part3`` chains, then  6,594 to      T19
                       the top's own ``clk`` flops              6,599
4       ``ring_clk``   the ring node                            78            T19
======= ============== ======================================== ============= =====

Each partition holds four chains of 1,392 to 1,393 flops (R2), which the
top's core chains join. Scan shift through every chain passed in simulation
of the final netlists (``make scan-shift``, T19 with R1, and R2).

For shift the tester holds ``test_mode`` and ``scan_en`` at 1 and runs
both clocks at 25 MHz (40 ns). With ``test_mode`` at 1 the resets reach the
flops straight from their pins and must be held inactive while shifting.
In functional operation both controls are 0. The tester has 4.0 ns of the
period outside each ``scan_in`` and ``scan_out`` pin.

===================================== ============ ============ =====
shift mode, 40 ns                     setup (ns)   hold (ns)    run
===================================== ============ ============ =====
top, slow corner                      +3.492       +0.271       TS2
top, fast corner                      +6.916       +0.048       TS2
partition, slow corner                +30.050      +0.084       S2
partition, fast corner                +32.381      +0.012       S2
===================================== ============ ============ =====

Port timing
-----------

Inputs are timed with an ``sg13g2_buf_4`` driver and outputs with a 20 fF
load. Each delay is the time outside the block, counted from the mean clock
arrival at the top's own registers, with a minimum of 0 ns so that every
clocked port keeps its hold check. The join, coefficient and ring budgets
are those of the chip, and they hold in shift mode too.

================== ===== ========== ======== =========== ========= =====
ports              dir   clock      delay    setup (ns)  hold (ns) run
================== ===== ========== ======== =========== ========= =====
``join_*`` (81)    in    clk        4.7 ns   +1.049      +0.607    TS2
``join_ready``     out   clk        4.7 ns   +1.967      +0.765    TS2
``coef_ready``     in    clk        3.8 ns   +0.376      +0.185    TS2
``coef_*`` (82)    out   clk        3.8 ns   +3.133      +0.254    TS2
``ring_in`` (8)    in    ring_clk   20 ns    +15.347               TS2
``ring_out`` (8)   out   ring_clk   20 ns    +16.956     +0.732    TS2
``scan_in[3:0]``   in    clk        4.0 ns   +2.674      +0.338    TS2
``scan_out[3:0]``  out   clk        4.0 ns   +2.388      +0.373    TS2
``scan_in[4]``     in    ring_clk   4.0 ns   +33.829     +0.545    TS2
``scan_out[4]``    out   ring_clk   4.0 ns   +33.385     +0.766    TS2
================== ===== ========== ======== =========== ========= =====

Setup slack is the func mode's at the slow corner and hold slack the worse
of the slow and fast corners. An output's slack is its own. An input's slack
is that of the worst register path that sign-off lists from it, and a blank
means that no register's worst path starts there. ``rst_n`` and
``ring_rst_n`` have no budget. Each is bounded by one core period from its
pin, with no hold check.

The block as a whole does not yet meet setup at the slow corner (-1.778 ns
on 102 paths inside the top, TS2), so these budgets hold only once that is
closed.

Views
-----

``make handoff`` writes the hand-off set of the build folder into
``build/handoff``, one folder per level. It reads each level's final
database, GDS and netlist, the partition's views from the flow's abstract
stage, sign-off's reports in ``build/signoff`` and the flat clock summary
of ``make -f mk/own_layout.mk clock-flat``. ``make signoff`` builds it last.

=================================== =====================================================
file                                contents
=================================== =====================================================
``<level>.gds``                     layout, the top's with the partitions and SRAMs
``gds_check.txt``                   top cell, placed partitions and SRAMs, no empty masters
``<level>.lef``                     abstract, its routing layers obstructed
``<level>_<corner>.lib``            timing view at slow, typ and fast
``<level>.v``                       final netlist without filler and decap cells
``<level>_<corner>.spef``           extraction at the kit's nominal rules, scaled by 1.12
                                    (slow), 1.0 (typ) and 0.88 (fast)
``sdc/<mode>_<corner>.sdc``         sign-off's effective constraints, func and shift
``sdc/<level>.sdc``, ``grade.tcl``  the committed constraints
``timing/``                         sign-off's setup, hold, slew and capacitance reports at
                                    slow and fast in both modes, and ``summary.txt``
``clock_flat.txt``                  clock per partition instance (top only)
``spef_scale.txt``                  each extraction's capacitance against the typical one
``provenance.txt``                  hashes of the inputs against the runs that made them
``MANIFEST.txt``                    every file with its SHA-256, commit and command
=================================== =====================================================

Each timing view is written in an OpenROAD session of its own with one
corner loaded, from the level's own extraction, and without a driving cell
on the clock ports. Its input setup and hold constraints carry the grade
derates, which ``write_timing_model`` leaves out (Timing constraints,
section Partition views). The views are written in the flow mode, with
``scan_en`` and ``test_mode`` free, so they hold the arcs of both modes.

The hand-off set reproduces sign-off when it is read back in OpenSTA. The
table gives the worst func slack from each level's netlist, SPEF and
effective SDC, with the partition's timing view inside the top:

=========================================== ============ ============ ==========
session                                     setup, slow  hold, fast   run
=========================================== ============ ============ ==========
partition, sign-off's cell libraries        -0.522 ns    +0.007 ns    R2
partition, sign-off itself                  -0.515 ns    +0.012 ns    S2
partition, the kit's cell libraries         -0.696 ns    -0.002 ns    R2
top, sign-off's cell libraries              -1.787 ns    +0.058 ns    T19 on R2
top, sign-off itself                        -1.778 ns    +0.048 ns    TS2 on R1
top, the kit's cell libraries               -1.917 ns    +0.027 ns    T19 on R2
=========================================== ============ ============ ==========

Sign-off times the standard cells and SRAMs with the copies of the kit's
Liberty files in the OpenROAD flow scripts' platform folder (cell library
revision 0.1.3), while the flow and the timing views use the kit's own
files (revision 0.1.4). The difference costs the partition 0.17 ns of setup
at slow. Sign-off also scales only the capacitance of its extraction, and
the views and SPEFs scale resistance as well, which costs 7 ps on the
partition's worst path.

The committed SDC reads its mode from ``SIGNOFF_MODE`` (``func`` or
``shift``, or the flow mode when unset) and its derates from
``SIGNOFF_CORNER`` or ``SIGNOFF_ROLE``. It sources the sign-off helper
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``. The effective SDCs are
self-contained and name their reference registers in the final netlist.

The target stops on any missing input, listing every one, and
``make handoff-bad`` checks that it does. It also stops when a hash does
not match the run that should have made the file, for example a top GDS
merged with another partition GDS than the one handed off, or partition
views written by another abstract stage than the committed one, and when
an extraction is not scaled by 1.12 and 0.88 against the typical one. With
``ACCEPT_MISMATCH=1`` such a set is handed off, and the mismatches are
listed in ``provenance.txt`` and ``spef_scale.txt``.

``make handoff`` ran at commit c625652 on T28 with R9 (sign-off runs TS4
and S10) and wrote 74 files with every provenance claim passing (16
checks). It ran again at commit f65b7a3 on T31 with R11 (sign-off runs
TS6 and S11) and wrote 74 files with its provenance checks passing; that
run's folder was lost with the machine. The last run, at commit c5e07d3
(the flow inputs of b143e8f) on T32 with R12 (sign-off runs TS7 and S12),
the pair signed off at both levels, wrote 74 files (``MANIFEST.txt``)
with each of the ten provenance claims of ``provenance.txt`` passing:
among them the top's GDS merged with the delivered partition GDS, the top
routed on the implementation views whose LEF equals the delivered one,
and both sign-off runs on the delivered databases.

Open items
----------

=================================================================== ============ ============
item                                                                status       run
=================================================================== ============ ============
setup in func at slow in the top, +0.22163 ns (-1.778 ns in TS2)    closed       TS7
setup in func at slow in the partition, +0.11426 ns                 closed       S12
hold at fast in the top, +0.050563 ns (+0.001369 ns in TS6, from a  closed       TS7, T32
diode on a clock leaf, repaired by the ECO's third round)
slew at slow with maximum RC: no pin over in either level           closed       TS7, S12
loads of the staging banks' data outputs within 64 fF               closed       TS5a on
                                                                                 T29, TS7
Metal4 shorts where the trunk-rule wire meets the partitions'       closed       TS7
clock pins (the mirrored two mended by the pin-wire stage)
nets over the antenna ratio                                         closed       TS7
flat hold +0.012 ns (slow) and +0.015 ns (fast) (-0.093 and         closed       T32 with R12
-0.056 ns on T31)
flat setup -0.003 ns inside ``u_part2`` on the kit's Liberty, which  open         T32 with R12
sign-off's Liberty reads at +0.114 ns; one dead buffer an instance
without parasitics
trunk share of 93.79 to 94.49% against 95% for all four instances,  open         T32 with R12
and 3 top trunk nets without the rule
top signed off on R12's views, GDS and sign-off report (S12)        closed       TS7
partition views written from an extraction scaled by corner, with   closed       R4 on
derated input checks
the chip's share of the supply drop up to the TopMetal2 pins        not set
top timing across the partition boundary, and the top's views,      estimate     TS2
rest on the partition's timing view, not its netlist
power and current at the typical corner only, from zero-delay       estimate     TS2, S2
activity
chip routes on TopMetal2 between the straps                         not checked
views made with the kit's cell Liberty files, sign-off with the     open         R2, T19
flow scripts' copies
the top SDC puts a driving cell on the clock ports, which the view  open
script strips, and should honour ``writing_views`` as the
partition SDC does
=================================================================== ============ ============
