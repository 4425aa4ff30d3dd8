Micrometeor-QRU specification
==============================

Micrometeor-QRU extends the per-tone QR factors of the channel matrix of an
8-port G.fast vectored group when one line joins the group. It runs at
105.984 MHz (9.435 ns), half the 211.968 MHz line sample rate, and is built
on IHP SG13G2 for the 15-year, 125 C junction grade. The top level
``qru_top`` holds four identical hardened partitions ``u_part0`` to
``u_part3`` (module ``qru_part``). Factors are kept for every eighth tone of
the 106 MHz profile, 256 tones in all, and tone t is owned by partition
t mod 4, so each partition serves 64 tones.

The ports, the register ring and the outcome of colliding requests are in
the interface description. This document covers the arithmetic, the
schedule, the memories, the partition boundary, the floorplan and the
clocking.

Number format
-------------

Every stored value is a complex number with 16-bit two's-complement real (I)
and imaginary (Q) parts, scaled by 2^14, so the range is [-2, 2). A 64-bit
word holds two complex values.

=========== ==========================
bits        contents
=========== ==========================
[15:0]      element 2w, I
[31:16]     element 2w, Q
[47:32]     element 2w+1, I
[63:48]     element 2w+1, Q
=========== ==========================

Two operations are used throughout. ``rshift(v, e)`` is
``(v + 2^(e-1)) >> e`` with an arithmetic (flooring) shift, so halves round
up. ``sat16(v)`` clamps v to [-32768, 32767]. Products are exact integers
until ``rshift`` is applied.

Factors
-------

Let n (0 to 7) be the group size before the join and L (0 to 7) the joining
line. Per tone the partition stores:

* Q, 8 x 8. Row i belongs to line i. Column j belongs to precoding position
  j. Rows of lines outside the group are zero.
* R, 8 x 8, upper triangular with a complex diagonal, in precoding order.
* The order word, where bits [3j+2:3j] give the line at precoding position
  j. Bits [63:24] are kept as loaded, and a join changes only the fields of
  the positions it writes.

Elements of R below the diagonal are taken as zero wherever they are read
and are sent as zero, whatever a load wrote there. During a join the
elements R(n, j) for j < n are working values held in registers and never
written to the banks, so row 7, word 0 of the R banks always holds the
order word.

Q, R and the order word satisfy H P = Q R over the group, where H is the
channel matrix in line order and P the permutation that the order word
describes. Columns of Q and R beyond the group keep whatever was loaded.

A join supplies the joining column c and the joining row r, eight complex
values each, indexed by line number. c(i) is the crosstalk from the joining
line into line i, r(i) the crosstalk from line i into the joining line, and
c(L) the joining line's own coefficient. r(L) is ignored. c(i) and r(i) for
lines outside the grown group should be zero. They drop out of the
projection, which runs over all eight rows, because the Q rows of absent
lines are zero.

Join algorithm
--------------

The partition processes one tone at a time, in four phases. The reference
model (``model/qru_model.py``) is bit-exact with the RTL and is the
authority wherever this text is ambiguous.

**1. Projection.** For j = 0 to n-1, R(j, n) = sat16(rshift(sum over i = 0
to 7 of conj(Q(i, j)) c(i), 14)). The sum uses the real part
QI cI + QQ cQ and the imaginary part QI cQ - QQ cI, accumulated exactly.
Then R(n, n) = c(L), R(n, j) = r(order(j)) for j < n, column n of Q is the
unit vector at row L (I = 16384, all else zero), and the order word gets L at
position n.

**2. Elimination.** For k = 0 to n-1, a rotation is generated from the pivot
a = R(k, k) and the element b = R(n, k) and applied to rows k and n of R
over columns k to n, and to columns k and n of Q over rows 0 to 7.
R(n, k) is then written as exactly zero.

**3. Order moves.** For j = n-1 down to 0, with the joining line at
position j+1, the swap test is made on ``A = |R(j, j)|^2``, ``D = |R(j, j+1)|^2``
and ``B = |R(j+1, j+1)|^2``, each the exact integer I^2 + Q^2. The columns are
swapped when A > B + D, B > 0 and D > 0. This is exactly the condition
under which the swap raises ``min(|R(j,j)|, |R(j+1,j+1)|)``: the swapped
diagonal magnitudes are sqrt(B + D) and sqrt(A B / (B + D)), so with B = 0
the smaller magnitude is 0 before and after, and with D = 0 the two are
only exchanged. Equality (a tie) never
swaps. When the test fails, the phase ends. When it passes:

* columns j and j+1 of R are exchanged in rows 0 to j+1, which leaves
  R(j+1, j+1) = 0 before the rotation,
* a rotation is generated from a = R(j, j) and b = R(j+1, j) as they stand
  after the exchange (the old R(j, j+1) and R(j+1, j+1)), and applied to
  rows j and j+1 of R over columns j to n, and to columns j and j+1 of Q,
* R(j+1, j) is written as exactly zero,
* positions j and j+1 of the order word are exchanged.

**4. Output.** The tone's packet is sent: the 32 Q words, the 20 R words
that hold an element on or above the diagonal, and the order word
(see the interface description). Elements below the diagonal in an R word
are sent as zero.

Rotation
~~~~~~~~

A rotation has a real cosine c and a complex sine s, and acts on a pair of
rows (p, q) of R and on columns p and q of Q, where p is the pivot row:

=========================== ===============================================
update                      lane operation out = c x + w y
=========================== ===============================================
R(p, m) new                 x = R(p, m), y = R(q, m), w = s
R(q, m) new                 x = R(q, m), y = R(p, m), w = -conj(s)
Q(i, p) new                 x = Q(i, p), y = Q(i, q), w = conj(s)
Q(i, q) new                 x = Q(i, q), y = Q(i, p), w = -s
=========================== ===============================================

All updates of one rotation use the values from before that rotation. The
lane computes ``out.I = sat16(rshift(c xI + wI yI - wQ yQ, 14))`` and
``out.Q = sat16(rshift(c xQ + wI yQ + wQ yI, 14))``. Negation of a sine
component is ``sat16(-v)``.

The new diagonal R(p, p) is computed by the lane like any other element of
row p, which gives approximately ``(a/|a|) rho`` with
``rho^2 = |a|^2 + |b|^2``. No
magnitude or reciprocal is stored, so factors written by a factor load are
complete.

Rotation generator
~~~~~~~~~~~~~~~~~~

From a = (aI, aQ) and b = (bI, bQ):

1. A = aI^2 + aQ^2 and B = bI^2 + bQ^2, exact.
2. If A = 0 and B = 0, the rotation is the identity: c = 16384, s = 0.
3. If A = 0 and B > 0, the pivot is given phase 1: c = 0,
   P = (16384 bI, -16384 bQ) and X = 2^28 B.
4. Otherwise P = a conj(b) = (aI bI + aQ bQ, aQ bI - aI bQ) and
   X = A (A + B).
5. X lies in [1, 2^64). z is the even number for which X 2^z lies in
   [2^62, 2^64), and m = X 2^z as a 64-bit value.
6. The seed is y0 = T[m[63:58]], where
   T[i] = min(65535, round(65536 / sqrt((i + 0.5) / 16))) for i = 16 to 63
   (round half up, computed in double precision).
7. One Newton step, with f = m[63:48]:
   ``y0sq = (y0 y0) >> 16``, ``fy = (f y0sq) >> 14``,
   ``h = 3 * 65536 - fy``, ``y1 = min(65535, (y0 h) >> 17)``.
8. With e = 33 - z/2: c = sat16(rshift(A y1, e)) in case 4, and
   sI = sat16(rshift(PI y1, e)), sQ = sat16(rshift(PQ y1, e)) in cases 3
   and 4.

y1 2^(z/2 - 47) approximates 1/sqrt(X), so in case 4 c approximates ``|a|/rho``
and s approximates ``(a/|a|) conj(b)/rho``, both scaled by 2^14. The new R(q, p)
is then near zero and is written as zero.

Note that one Newton step from a six-bit seed lands within 3.7e-4 below and
4.2e-5 above 1/sqrt(X), so a rotation can shrink the rows and columns it
touches by up to 3.7e-4 (``rotation((8192, 0), (0, 0))`` gives c = 16378)
and grow them by up to 4.2e-5 (``rotation((-8460, -6255), (0, 0))`` gives
y1 = 39732, z = 10 and c = 16385). Over
chains of joins from n = 0 to 7 the model's Q stays unitary to 2.4e-3
(``make model-test``).

Throughput
----------

Lane work for a 7-to-8 join at one rotated element per cycle
(``LANE_MULTIPLIERS`` = 6):

========================================= ========== ==================
phase                                     elements   cycles (estimate)
========================================= ========== ==================
projection (8 rows x 7 columns, MAC)      56         56
elimination (7 rotations, R then Q)       63 + 112   175
order moves (worst case 7 swaps)          63 + 112   175
output packet                             53 words   53
loop waits, phase changes                            90
total                                                549
========================================= ========== ==================

Each rotation touches 2(n - k) + 1 elements of R (the new diagonal included)
and 16 of Q. The bound is 720 cycles per tone and 47,000 cycles for the
whole join (64 tones a partition at 720 is 46,080, leaving about 900 cycles
for the first tone's input). With three multipliers the lane takes two cycles
per element, and a partition takes at most 833 cycles per tone, the time it
takes with seven swaps at n = 7 on every tone (probe p18). That is over the
bound, so ``LANE_MULTIPLIERS`` is 6. The parameter accepts 3 and 6; other values stop
elaboration, because a complex rotation needs six products and four or five
multipliers still take two cycles.

Size
~~~~

The plan estimated 19,000 cells a partition and 10,000 for the top's own
logic. The first synthesis of the full RTL with the project's flow
(``make flow``, commit 5966871) gave 57,972 cells for ``qru_part`` with
``LANE_MULTIPLIERS`` = 6, and 14,731 for ``qru_top`` without its partitions
and banks. The generator is most of the difference: its exact 64-bit X and
the six products of the last stage alone are about 5,500 partial-product
bits, and its first version was 28,000 cells against the estimated 4,500.
The arrival flags at the top (2,048 bits) and ten 80-bit skid buffers make
up most of the top's excess.

Three multipliers would save about 4,000 cells a partition but miss the
720-cycle bound (section Throughput), so ``LANE_MULTIPLIERS`` stays at 6. The planned sizes are therefore corrected to
about 60,000 synthesised cells a partition (60,307 without buffers and ties
once synthesis maps for the derated 6.0 ns budget, run F4) and 15,000 for the
top's own logic. No function was added or removed to move these figures.
Sharing the generator's multipliers across its stages, which the single
rotation in flight allows, is the planned reduction.

Outlines
~~~~~~~~

Both outlines are fixed with the RTL freeze. The partition's outline comes
from its banks and its placed size at a 52% aim, and the top's from four
partitions in two rows around a spine that holds the staging banks.

========== ===================== ===================================================
level      die (um)              contents
========== ===================== ===================================================
qru_part   2400.00 x 1280.00     four banks in the corners, ports on the north edge
qru_top    4838.40 x 3171.42     four partitions, a 594.9 um spine, a 29.8 um channel
========== ===================== ===================================================

The top's aspect ratio is 1.53:1. Floorplan (sections Partition and Top level) gives the placement
of every macro and port.

Rotation loop
~~~~~~~~~~~~~

A rotated element that decides the next rotation (the new R(n, k+1) during
elimination, the new R(j, j) during order moves) must enter the lane again
as that rotation within 16 cycles of entering it. The lane computes the
deciding element first. Every rotation but the last has at least 16 further
elements, so the loop costs no lane cycles during elimination.

=============================================================== ======
stage                                                           cycles
=============================================================== ======
lane: operand registers, products, sum and accumulate, round    4
forward to the generator input register                         1
generator: squares and P, X, normalise, seed, Newton, products  10
rotation register to lane operand                               1
total                                                           16
=============================================================== ======

At most one rotation is in the generator at a time, because each rotation
waits on the previous one through this loop. The sequencer holds the
generator's inputs for the whole flight, so the generator's later stages read
its earlier stage registers instead of carrying copies.

The length is the constant ``LOOP_CYCLES`` = 16 in ``qru_part``, and an
assertion checks it in every bench run.

Memories
--------

All 18 memories are RM_IHPSG13_1P_1024x64_c2_bm_bist (784.48 x 336.46 um,
single port, pins on one long edge) behind ``qru_sram_1024x64``. A read
returns its word after the clock edge that samples the address and it is
captured in a register on the next edge, with no logic between.

=============================== ============================= ===========================================
instance                        contents                      address
=============================== ============================= ===========================================
partition ``u_q_even``          Q columns 0, 2, 4, 6          {tone/4 [5:0], column/2 [1:0], word [1:0]}
partition ``u_q_odd``           Q columns 1, 3, 5, 7          {tone/4 [5:0], column/2 [1:0], word [1:0]}
partition ``u_r_even``          R rows 0, 2, 4, 6             {tone/4 [5:0], row/2 [1:0], word [1:0]}
partition ``u_r_odd``           R rows 1, 3, 5, 7, order      {tone/4 [5:0], row/2 [1:0], word [1:0]}
top ``u_stage_row``             joining rows                  {tone [7:0], pair [1:0]}
top ``u_stage_col``             joining columns               {tone [7:0], pair [1:0]}
=============================== ============================= ===========================================

Word w of a Q column holds rows 2w and 2w+1, word w of an R row holds
columns 2w and 2w+1. The order word is kept in row 7, word 0 of R, which
lies wholly below the diagonal. A rotation touches two adjacent rows of R and
two adjacent columns of Q, which always lie in different banks.

Partition boundary
------------------

Every partition port is registered on both sides. Valid/ready channels use a
two-entry skid buffer on each side, so a transfer can happen every cycle and
no ready depends combinationally on a valid across the boundary.

==================== ====== ===========================================================
port                 dir    meaning
==================== ====== ===========================================================
clk, rst_n           in     core clock, reset already synchronised at the top
dist_valid/ready     in/out work and load words from the distributor
dist_data[63:0]      in     word
dist_kind[1:0]       in     0 joining row, 1 joining column, 2 Q load, 3 R or order load
dist_index[5:0]      in     as join_index
dist_tone[5:0]       in     tone/4
result_valid/ready   out/in packet words to the merger
result_data[63:0]    out    word
result_kind[1:0]     out    0 Q, 1 R, 2 order
result_index[5:0]    out    as coef_index
result_tone[5:0]     out    tone/4
result_last          out    last word of the packet
cfg_active           in     a join is running (held for the whole join)
cfg_group[2:0]       in     n, held for the whole join
cfg_line[2:0]        in     L, held for the whole join
stat_idle            out    no tone held, in progress or being sent
scan_en, test_mode   in     test controls
scan_in[3:0]         in     scan chain inputs
scan_out[3:0]        out    scan chain outputs (tied low in the RTL, stitched later)
==================== ====== ===========================================================

The distributor sends a tone's eight joining words together, with or
without idle cycles between them and with no word of another tone among
them, the four row words (index 0 to 3) and then the four column words. It
never sends a load word while ``cfg_active`` is high. The partition takes
the next tone's words into its joining buffer while it computes the current
one. Load words are written straight into the banks.
