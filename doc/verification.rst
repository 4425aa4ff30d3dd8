Verification
============

Reference model
---------------

The reference model (``model/qru_model.py``) is written in Python with
integers only. It follows the number format, the join algorithm, the
rotation and the rotation generator of the specification, and produces the
same 53-word packets as the RTL, bit for bit. Each of the 256 tones holds Q
and R as 8 x 8 complex elements and the order word. A factor load writes
them, a join updates them in place, so a sequence of joins continues from
the previous factors. For every tone and join the model keeps the work
done: rotations, swaps, identity and zero-pivot rotations, swap tests with
their A, B and D, and the number of saturated results.

The partition's arithmetic units can be checked against these functions:

=================================== ===================================================
function                            result
=================================== ===================================================
``rotation(a, b)``                  ``(c, (sI, sQ))`` from pivot a and element b
``rotation_trace(a, b)``            every intermediate (A, B, P, X, z, m, y0, f, y1, e)
``lane(c, s, wsel, x, y)``          one lane result, ``wsel`` 0 s, 1 conj s, 2 -conj s, 3 -s
``mac(q, v)``                       projection of eight elements
``swap_test(A, B, D)``              the order-move test
``pack``, ``unpack``                word and element layout
=================================== ===================================================

``QruModel`` provides ``load(tone, kind, index, data)``, ``join(n, line,
rows, columns)`` and ``join_tone``. ``QruPort`` adds the rules of the
joining input: loads only while idle, joining beats held until a start, the
first of two beats with the same tone, kind and index kept, and beats with a
bad index dropped. It reports the ERROR bits that these rules set.

Two points are settled in the model where the specification is silent:

* The halves of a loaded R word that lie below the diagonal are stored as
  zero, so R stays upper triangular whatever a load carries.
* The order word is kept as loaded. Generated loads always have bits
  [63:24] at zero.

The model's own tests run with ``make model-test``. They compare chained
joins of eight lines against an exact complex QR of H P, check the
identity, zero-pivot, tie and B = 0 rules, out-of-number-order joins, the
packet layout, the port rules and the committed vectors. Five further tests
show that the checks fail on bad input: a lane with the sign of -s dropped,
a swap on a tie, a swap at B = 0, a saturating case and a workload without
its special tones. In that run all 18 tests pass, and over 20 random
channels with every intermediate group size the largest errors are 2.4e-3
for Q^H Q - I, 9.9e-4 for H P - Q R and 5.0e-4 for the magnitudes of R. The
tests allow 4e-3 for Q^H Q - I and 1e-2 for the other two. The Q error
grows with the number of rotations, because the single Newton step leaves
c^2 + \|s\|^2 up to about 7.4e-4 below 1 and 8.4e-5 above it.

Vector files
------------

The bench reads two files per case from ``tests/cases``, one hexadecimal
record of 24 digits (96 bits) per line. The stimulus file
``<case>.stim.hex`` is a sequence of operations:

=========== ============================ ==============================================
op [95:88]  arg [87:64]                  data [63:0] and action
=========== ============================ ==============================================
0x00..0x03  [13:6] tone, [5:0] index     one joining-input beat of kind op with this data
0x10        [5:3] n, [2:0] L             start a join: write GROUP, LINE, then CONTROL bit 0
0x11        0                            wait for all 256 packets and STATUS.BUSY = 0
0xFF        0                            end of the scenario
=========== ============================ ==============================================

The expected file ``<case>.expect.hex`` has one record per coefficient beat:

=========== ==================================================
bits        field
=========== ==================================================
[95:88]     join, counted from 0 within the scenario
[87:80]     tone
[79:76]     kind (0 Q, 1 R, 2 order)
[75:72]     last
[71:64]     index
[63:0]      data
=========== ==================================================

A packet's 53 records are consecutive and in packet order. Packets are
written in order of join and tone, but the bench must key them on (join,
tone) because partitions may interleave at packet granularity.

Cases
-----

``model/gen_cases.py`` writes all cases with fixed seeds (``make cases``),
and ``make cases-check`` fails if the committed files differ from a fresh
run. Every case starts with a factor load of all 256 tones, 53 beats each,
and every join covers all 256 tones. The expected files are made by
replaying the stimulus through ``QruPort``. The figures below are from
``make cases``.

============== ============================================ ====== ======= ======== ======== ======
case           joins                                        loads  joining packets  total    ERROR
============== ============================================ ====== ======= ======== ======== ======
workload       line 7 into the group 5, 2, 0, 6, 1, 3, 4    13568  2048    13568    29184    0x00
chained        lines 3, 6, 1, 7, 0, 4, 2, 5 from n = 0      13568  16384   108544   138496   0x00
backpressure   line 2 into the group 4, 1, 6                13568  2048    13568    29184    0x00
out_of_order   line 0 into the group 7, 3                   13568  2384    13568    29520    0x06
load_in_join   line 5 into the group 6, 2                   13616  2048    13568    29232    0x01
small          line 6 into the group 3                      13568  2048    13568    29184    0x00
two_joins      lines 2 and then 7 into the group 4, 1, 6    13568  4096    27136    44800    0x00
swap_b_zero    line 1 into the group 0, c(1) = r(0) = 0     13568  2048    13568    29184    0x00
============== ============================================ ====== ======= ======== ======== ======

The starting factors of each group are made by the model's own joins from
an empty state, with lines in the order listed, so Q rows are permuted
against the positions and the order word is not the identity. Channel
values have a diagonal of 0.4 to 0.6 (0.2 to 0.6 in chained) and crosstalk
of 0.05 to 0.2 in magnitude, so no value saturates. The second join of
two_joins, like each join of chained after the first, starts from the
factors that the join before it leaves. Joining beats are sent tone by tone, the
four row words and then the four column words, except in out_of_order.
The workload's joining line has a diagonal of 0.15 to 0.6, which spreads
the swap counts (tones with 0 to 7 swaps: 33, 30, 28, 15, 20, 13, 18, 99).
In every third normal tone r(L) carries a value that the join must ignore.
In swap_b_zero the joining line has no direct gain and no row, so every
tone meets the swap test with B = 0 and D > 0, and A > D (tone 0 has
A = 67,059,721, D = 16,769,025). No tone swaps.

The workload holds these special tones:

============================ =====================================================
tones                        content
============================ =====================================================
8 to 11, 200 to 203          weak joining line that moves to position 0 (7 swaps)
37                           factors and joining vectors all zero (identity rotations)
74                           line 6 couples only into line 7, a zero pivot in elimination
96 to 99                     full-scale channel with a rotation where X >= 2^60 (z <= 2)
123                          small integer channel with A = B + D at position 5 (no swap)
============================ =====================================================

The full-scale tones have every diagonal near (1.28, 1.28), which is 1.81
in magnitude, and a crosstalk near (0.89, 0.89) from the first line of the
group into the joining line. Some rotation of each of them then has
X = A (A + B) of 2^60 or more, so the generator's normalisation shift z is 0
or 2 and e is 32 or 33, while the new diagonal, at about 45 degrees, still
fits without saturation.

In out_of_order the 2048 joining beats are shuffled across tones, kinds and
pairs, 40 duplicates with other data follow their first beat (17 of them
after their tone's eight beats are complete), and 40 beats with an index of
4 to 63 are mixed in. Every tone also gets one more beat with an index of 4
to 63 ahead of its first beat (296 bad indices in all). Its slot is still
empty, so the later valid beat for that slot must be kept and not taken as
a duplicate. In load_in_join 48 factor loads aimed
at tones still to be joined are placed between joining beats. In both cases
the extra beats come before the last joining beat, so none can arrive after
the join has ended, and the generator checks that the packets equal those of
a clean join.

The generator stops with a non-zero exit, and writes nothing, if a case has
a saturated value, if the workload lacks a 7-swap tone in every partition,
the all-zero tone, a tie with D > 0, a zero pivot or a rotation with z <= 2
in every partition, if bad beats change a
packet, or if the ERROR bits differ from the table above.

Proofs
------

``make prove`` proves that the normalisation block of ``qru_rotgen`` (from
the comment "normalise by an even shift, then seed" to the declaration of
``fraction_5``) equals the reference in ``scripts/proofs/normalise_ref.sv``,
the block's first form, a priority loop over the 64 bits of ``x_4``. The
script wraps the RTL's block in a module, sets both side by side in a miter
over the shift count, the normalised value, the seed and the seed's square,
and has Yosys's SAT solver prove the outputs equal for every input; it runs
in a few seconds. The RTL's form is a tree of zero tests, which replaced the
loop after sign-off runs S2 to S5p found the loop's ripple on all of the
partition's failing setup paths. ``make prove-bad`` reads the last count bit
from the wrong zero test and passes only if the proof finds a
counterexample. Both run in CI. A missing marker, a Yosys error or a log
without a verdict fails the proof.

Assertions
----------

Three concurrent assertions run in every bench run (Verilator) and are
left out of synthesis: ``loop_bound`` in ``qru_part`` (the generator loop's
length, Specification, section Generator loop), ``single_rotation`` in
``qru_seq`` (one rotation in flight, its inputs held), and ``tone_copies``
in ``qru_stage``. The last holds each of the eight copies of the beat's tone,
which select the flag rows of one row bit each (Top clock tree and routing,
section Sixth pass), equal to the input buffer's own tone register whenever
the buffer holds a beat. It was seen to fail once: with the copies loaded
only when the buffer gives a beat, and not also while it is empty, the
workload run stopped at 128,792 ns on ``tone_copies`` (RTL of run T27,
by hand in a copy of the tree; not part of CI).

Own checks
----------

The sign-off command judges each level alone. The checks below cover what
it does not measure, and ``make signoff`` runs them after both levels'
sign-off. Each has a target ending in ``-bad`` that builds a broken input at
run time, outside the repository, and passes only when the check fails on
it for the expected reason. A check that cannot run (a missing tool, file or
report section, a line it cannot read, a crash or a time-out) fails.

Scan shift
~~~~~~~~~~

``make scan-shift`` simulates the final netlists of both levels in Icarus
Verilog with the PDK's cell and SRAM models, the top with the four partition
netlists in place. With ``test_mode`` and ``scan_en`` at 1 and after a reset
pulse, each chain receives a single 1 and then a 64-bit pattern. The chain
length is the number of cycles the 1 takes to reach ``scan_out``. Every later
output bit must equal the input delayed by that length, and the length must
equal both the length traced through the netlist text and the length in the
flow's placement report. The core chains are shifted with ``clk`` alone and
the ring chain with ``ring_clk`` alone, so a flop on the wrong clock breaks
its chain. Flop outputs carry a 100 ps delay, because the cell models can
lose bits behind a clock tree in Icarus. ``make scan-shift-bad`` opens
partition chain 1 half way along.

The check covers connectivity and the shift function without delays. Hold
in shift mode is judged by sign-off's timing in the shift mode.

Unknown values after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make xcheck`` runs the RTL of ``qru_top`` in Icarus Verilog with every
input known. It asserts both resets, reads the registers through the ring
and plays the loads, start and joining beats of tone 0 from the case
``small``. After reset release ``join_ready``, ``coef_valid`` and
``ring_out`` must never be X or Z, nor may the coefficient fields while
``coef_valid`` is high, and the first packet must equal the model's.
``make xcheck-bad`` removes the reset of STATUS.ABORTED in a copy.

Icarus 13 does not read the RTL as written, so the check rewrites 11 lines
of ``qru_seq.sv`` and one of ``qru_part.sv`` in a copy, each rewrite matched
by an exact count, and leaves out the three concurrent assertions. Only one
tone of partition 0 runs, for about 500 cycles, and both resets are applied
together.

Layout checks
~~~~~~~~~~~~~

``make own-layout`` runs four checks on the final databases and on the
netlists and parasitics that sign-off writes.

* Flat timing links ``qru_top`` with the four ``qru_part`` instances as
  their final netlists, reads each level's extracted SPEF (the partition's
  once for each instance) and times the func and shift modes at the slow
  and fast corners, one OpenSTA session each, with the top SDC and
  propagated clocks. A negative setup or hold slack, or a driver without
  parasitics, fails it.
* From the slow func session, the clock insertion delay at every flop's
  clock pin and every SRAM's ``A_CLK`` must be at most 5.1 ns, and the
  spread of each clock's arrivals at most 0.7 ns. Both are judged for each
  partition instance and for the top's own flops and staging banks. A pin
  that no clock reaches fails the check. In the routed databases every
  clock net above the leaf buffers, at either level and of any length, is
  a trunk net and must carry ``clock_trunk``. At least 95% of the trunk
  wire must lie on Metal4 or Metal5 at that rule's width, both for each
  instance (the partition's trunk and the top's nets leading to it) and
  for the top's own trunk (its other trunk nets, ``ring_clk``'s among
  them).
* The partition's placed utilization (standard cells without filler over
  the core less the banks) must lie within 3.5 points of the 52% plan
  (Floorplan, section Partition, derives the tolerance); the routed figure
  is printed beside it. Every channel between a partition and another
  macro at the top must be at most 30 um wide.
* The worst static drops of both levels' sign-off ``ir`` checks are added
  and held to 3%.

The top SDC refers each port budget to the mean clock arrival at the
top's own registers (``at_mean_arrival``, which in an OpenROAD session
leaves out the instances of block masters: the partitions and the banks).
The flat session links the partitions as netlists, so while it reads the
SDC its register query lists the top's own flops only, and the session
prints the reference pin that each clock took. Insertion and skew are taken from the late arrival at each
pin's active edge. The banks' ``A_BIST_CLK`` is tied to 0 in the wrapper
and is not listed. Gaps of 60 um or more count as placement regions and
are listed, not judged.

The clock check's bad inputs are four copies, each of which must fail it:
the rule taken off the partition's trunk net with the most wire and off the
top's trunk net of the shortest span, one ``A_CLK`` arrival in each
instance and in the top's own logic raised 0.5 ns over the insertion bar,
and one of the top's own flops left without an arrival. The 95% bar on its
own has not been seen to fail, because one net moved the share only from
96.2% to 95.8%.

The top's ECO stage first checks that the partition's final LEF abstract
is the same file as the implementation abstract that the top was placed
and routed on (``build/qru_top/views.match``, Timing constraints, section
Partition views). It was seen to fail once at commit f76cd4f, by hand and
not as a make target: with the final LEF of R9 and a copy whose outline
read 1281 um instead of 1280 um, ``make -o <both LEFs>
<folder>/qru_top/views.match`` stopped with "the partition's final LEF
differs from the one the top was routed on"; with two equal files it
passed. The hand-off's provenance list checks the same pair, and that
check has not been seen to fail.
