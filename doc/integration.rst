Integration
===========

``qru_top`` is placed on the chip as one hard block of 4838.40 x 3171.42 um.
It holds four hardened partitions ``u_part0`` to ``u_part3`` (module
``qru_part``), two staging banks and its own logic in the spine between the
partitions, and 18 RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs in all. It runs
on ``clk`` at 105.984 MHz (9.435 ns) and on the ring clock ``ring_clk`` at
25 MHz, and is built in IHP SG13G2 for the 15-year, 125 C junction grade.

Every measured figure names its run. The figures below are of commit
36fdc93's RTL and layout: the partition's pass R13e and the top's pass
T36 on R13e's views. ``make -j2 -k signoff`` in a fresh clone of that
commit ran R13e's final and view stages and T36's ECO and later stages,
then sign-off S17 on R13e, which says SIGNOFF PASS: setup +0.046262 ns
and hold +0.06555 ns in every mode and corner, no slew or load pin over,
DRC, LVS and routing clean, 51.494 mW at the workload (Partition
sign-off, section Seventeenth run), and sign-off TS11 on T36, which says
SIGNOFF PASS: setup @TS11_SETUP@ ns and hold @TS11_HOLD@ ns, no slew, load
or antenna miss, DRC, LVS, routing, gate-level simulation, equivalence,
power, IR and the levels check clean (Top sign-off, section Twelfth run).
The project's own flat timing check passes, and its clock check fails on
the top's own clock (Open items), so the design is not signed off. Figures still marked
TS2 or S2 come from the top's second pass T19 on the views of the
partition's first pass R1, or from the partition's second pass R2, and
are kept with a run column where no later run has replaced them.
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
power, workload, all levels        238.38 mW at typical      yes        TS11
current, workload                  198.7 mA at 1.20 V        yes        TS11
power, one partition               51.494 mW at typical      yes        S17
================================== ========================= ========== =====

The power is the average over the ``test=workload`` bench run (356.2 us),
timed at the typical corner only, with activity from a simulation without
cell delays, so glitch power is left out. In TS11 each partition counted
with the 51.494 mW of its own run S17. Of the 238.38 mW, 207.39 mW is in
the macros (the partitions and the staging banks) and 18.10 mW in the
top's clock. The current is that power at the typical corner's 1.20 V.

Static IR drop is judged per level with ideal supplies on the level's own
supply pins, and the two drops are added by the project's layout check:

================================== ========== ================ =====
drop                               limit      measured         run
================================== ========== ================ =====
top, from its TopMetal2 pins       1%         0.091% (1.09 mV) TS11
partition, from its TopMetal1 pins 2%         0.047% (0.56 mV) S17
both levels added                  3%         0.137%           TS11, S17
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
``clk`` mean arrival, top port registers   4.057    2.537    1.773    TS11
(ns)
``clk`` skew, top port registers (ns)      0.232    0.156    0.113    TS11
``clk`` slew, top (ps)                              97.8              TS11
``ring_clk`` mean arrival (ns)             0.882    0.539    0.360    TS11
``clk`` mean arrival, partition port       2.092    1.298    0.889    S17
registers alone (ns)
``clk`` skew, partition port registers     0.214    0.150    0.117    S17
alone (ns)
========================================== ======== ======== ======== =========

Sign-off measures the clock at the registers that the port budgets count
from (414 in the top, 707 in the partition). The flat clock check links
the top with the four partition netlists and reads the clock arrival at
every flop and SRAM clock pin at the slow corner, for each instance and
for the top's own logic, and it counts every trunk net of both levels
(``make -f mk/own_layout.mk clock-flat`` on the final databases of T36
and R13e and the netlists and slow extraction of TS11 and S17). Its
summary is handed off with the views.

=========== ======= ================ ========== ============ ==========================
clock pins  clock   insertion (ns)   skew (ns)  trunk share  run
=========== ======= ================ ========== ============ ==========================
u_part0     clk     4.325            0.552      95.30%       T36 with R13e (TS11, S17)
u_part1     clk     4.274            0.551      95.33%       T36 with R13e (TS11, S17)
u_part2     clk     4.386            0.551      95.34%       T36 with R13e (TS11, S17)
u_part3     clk     4.278            0.551      95.33%       T36 with R13e (TS11, S17)
top's own   clk     4.753            1.298      92.07%       T36 with R13e (TS11, S17)
top's own   ring    0.968            0.020                   T36 with R13e (TS11, S17)
=========== ======= ================ ========== ============ ==========================

Insertion is the latest arrival; each instance counts 5,571 flops and 4
SRAMs, the top's own ``clk`` 4,181 flops and the 2 staging banks, and its
``ring_clk`` 71 flops. The bars are 5.1 ns of insertion, 0.7 ns of skew
and 95% of the trunk wire on the trunk rule, and every trunk net of both
levels carries the rule. The instances pass. The top's own ``clk`` fails
skew and trunk share: the staging banks' A_CLK arrives at 3.456 and
3.568 ns and the flops at 4.028 to 4.753 ns, the latest in the flag
array's gated branches, and 3,851 um on Metal2 and 6,225 um on Metal3 of
its 127,044 um of trunk wire are off Metal4 and Metal5, most of it on
the short trunk nets of the flag array (signoff/pending, ``clock_flat``;
probe p20 for a tree stage that moves the banks' A_CLK).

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
0 to 3  ``clk``        ``u_part0`` to ``u_part3`` chains, then  6,613 to      T36
                       the top's own ``clk`` flops              6,618
4       ``ring_clk``   the ring node                            71            T36
======= ============== ======================================== ============= =====

Each partition holds four chains of 1,392 to 1,393 flops (R13e), which
the top's core chains join. Scan shift through every chain passed in
simulation of the final netlists (``make scan-shift`` in the run of
``make -j2 -k signoff`` at commit 36fdc93, on T36 with R13e).

For shift the tester holds ``test_mode`` and ``scan_en`` at 1 and runs
both clocks at 25 MHz (40 ns). With ``test_mode`` at 1 the resets reach the
flops straight from their pins and must be held inactive while shifting.
In functional operation both controls are 0. The tester has 4.0 ns of the
period outside each ``scan_in`` and ``scan_out`` pin.

===================================== ============ ============ =====
shift mode, 40 ns                     setup (ns)   hold (ns)    run
===================================== ============ ============ =====
top, slow corner                      +5.104       +0.290       TS11
top, fast corner                      +7.685       +0.091       TS11
partition, slow corner                +30.611      +0.158       S17
partition, fast corner                +32.402      +0.066       S17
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
``join_*`` (81)    in    clk        4.7 ns   +0.357      +0.169    TS11
``join_ready``     out   clk        4.7 ns   +3.121      +0.424    TS11
``coef_ready``     in    clk        3.8 ns   +0.573      +0.966    TS11
``coef_*`` (82)    out   clk        3.8 ns   +2.652      +0.371    TS11
``ring_in`` (8)    in    ring_clk   20 ns    +16.807     +0.235    TS11
``ring_out`` (8)   out   ring_clk   20 ns    +18.162     +0.383    TS11
``scan_in[3:0]``   in    clk        4.0 ns   +2.319      +0.285    TS11
``scan_out[3:0]``  out   clk        4.0 ns   +3.103      +0.390    TS11
``scan_in[4]``     in    ring_clk   4.0 ns   +34.613     +0.203    TS11
``scan_out[4]``    out   ring_clk   4.0 ns   +34.400     +0.391    TS11
================== ===== ========== ======== =========== ========= =====

Setup slack is the func mode's at the slow corner and hold slack the worse
of the slow and fast corners. An output's slack is its own. An input's slack
is that of the worst register path that sign-off lists from it, and a blank
means that no register's worst path starts there. ``rst_n`` and
``ring_rst_n`` have no budget. Each is bounded by one core period from its
pin, with no hold check.

The figures are those of the hand-off set's timing summary
(``timing/summary.txt``, from TS11's reports). The tightest are
``join_tone`` (+0.357 ns of setup at slow) and the joining inputs' hold at
fast (+0.169 ns).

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

The last hand-off set is H3, made by ``make -j2 -k signoff`` in a fresh
clone of commit 36fdc93 on T36 with R13e (sign-off runs TS11 and S17).
It wrote 74 files (``MANIFEST.txt``, each naming commit 36fdc93) with
each of the ten provenance claims of ``provenance.txt`` passing: among
them the top's GDS merged with the delivered partition GDS, the top
routed on the implementation views whose LEF equals the delivered one,
the top repaired by its ECO on the delivered partition views, and both
sign-off runs on the delivered databases; the extractions of both levels
are scaled by 1.12 and 0.88 against the typical one.

Open items
----------

=================================================================== ============ ============
item                                                                status       run
=================================================================== ============ ============
setup in func at slow in the top, +0.25426 ns                       closed       TS11
setup in func at slow in the partition, +0.046262 ns                closed       S17
hold at fast in the top, +0.091296 ns                               closed       TS11
slew at slow with maximum RC: no pin over in either level           closed       TS11, S17
loads of the banks' data outputs within 64 fF (worst 56.44 fF in    closed       TS11, S17
the partition)
Metal4 shorts where the trunk-rule wire meets the partitions'       closed       TS11
clock pins (the mirrored two mended by the pin-wire stage)
nets over the antenna ratio                                         closed       TS11
flat setup +0.035 ns and hold +0.135 / +0.054 ns on the kit's       closed       T36 with R13e
Liberty, port budgets referred to the top's own registers                        (TS11, S17)
trunk share 95.30 to 95.34% for the four instances, every trunk     closed       T36 with R13e
net of both levels on the rule
trunk share 92.07% for the top's own trunk against 95%              open         T36 with R13e
top's own ``clk`` skew 1.298 ns against 0.7 ns (staging banks'      open         T36 with R13e
A_CLK early, flops 0.725 ns apart)
top signed off on R13e's views, GDS and sign-off report (S17)       closed       TS11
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
