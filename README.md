# Micrometeor-QRU

Micrometeor-QRU is the joining-line QR-update engine of an 8-port G.fast
vectoring chip with nonlinear precoding. When a line joins a vectored group of
up to seven lines, it extends the QR factors of the channel matrix for each of
256 tones (every eighth tone of the 106 MHz profile) and sends the new Q, R
and precoding order to the precoder. It is built on IHP SG13G2 for a 15-year,
125 C junction grade at 105.984 MHz, as a top level (`qru_top`) with four
identical hardened partitions (`qru_part`, one per tone residue mod 4) and 18
single-port 1024x64 SRAMs.

![Routed partition after its two-round ECO, run R9 (R9 repeats R8 and R6 to the last figure)](runs/qru_part-route.png)

![Routed top level, run T28 on R9's views, after its two-round ECO](runs/qru_top-route.png)

![Placed top level, run T28: the flag array of 16 x 16 tone clusters at the spine's west end](runs/qru_top-place.png)

The design is **not signed off**: the partition is, the top is not.

- Partition: R9 is the partition of commit 751de0e built from an empty
  folder (`make flow-part THREADS=12 FLOW_CPUS=0-11`, 12,835 s of stages on
  this machine). Its whole `signoff run` S10, at commit 96320b7, says
  **SIGNOFF PASS qru_part** (figures in the table below); S10 repeats S9
  and S8 to the last figure. No partition input has changed since R9.
- Top: T28 is the top of commit 2426403 (the flag array placed by the
  floorplan, flow-only margins for hold into the partitions and for the
  flag lookup, a two-round ECO) in a build folder with R9's partition
  stages, placed, clocked and routed on the views of R9's routed database
  and repaired by its ECO on R9's final views. Its whole `signoff run` TS4
  says **SIGNOFF FAIL qru_top**: 25 checks pass, among them gate-level
  simulation, equivalence, DRC, LVS, IR and power, and setup (+0.2418 ns)
  and levels pass as well but failed only on their stale pending rows,
  which are removed. Three items stay open, each in signoff/pending with
  its cause (Top sign-off, section Fourth run): ten Metal4 shorts where
  the trunk-rule wire (0.40 um) meets each partition's 0.20 um clock pin,
  three staging-bank data outputs over their 64 fF load limit (worst
  71.24 fF), and two nets over the antenna ratio (the ECO runs no antenna
  round). A run of the slack, levels, electrical, antenna and routing
  checks with the updated rows is recorded in the same section. The top
  rows of the table come from TS4 and T28 unless named.
- Flow at the head of the repository: after T28, commit cd641f3 added one
  top floorplan step, the staging banks' capture registers under their
  data pins, for the load miss above. T29 routed it on R9's views at
  commit 49d2817 (Top clock tree and routing, section Tenth pass), and the
  partial sign-off run TS5a (slack, electrical, antenna, routing; Top
  sign-off, section Fifth run) finds electrical clean, so its pending row
  is removed. T29 fails setup, though: -0.325 ns in TS5a on a distributor
  register that global placement put 536 um from its loads, and the ECO
  could not mend it because its repair_timing reads its own placement
  estimates for every net it tries (probe p9: +0.081 ns in the repair's
  view, -0.395 ns on the extraction of the same netlist). That fix lies in
  `flow/scripts/eco_round.tcl` and is not made. TS5a also found the top's
  `clk` net open between its port and the root buffer.
- Since T29: commit 814760a makes the partition's clock pin as wide as
  the trunk rule (the cause of the ten shorts), 2c62218 does the same for
  the top's clock port, and 579880a gives the top's ECO one antenna round
  in each round. Partition run R10 at commit 814760a is routed (5,504 s
  for the route at 8 threads, no antenna net) and through its ECO
  (-0.000 ns on one endpoint, 0 slew pins), final GDS and views, not yet
  signed off (no S11), and trial T30a put the top
  on R10's routed views through global route (0 overflow, 3.95 m, flow
  setup +0.045 ns). Neither is signed off, so the table's top figures
  stay T28's at commit 2426403, and the partition's stay R9's and S10's.

## Targets and results

Each figure names the run that made it. Runs are listed in the run table
([Runs](runs/README.rst)). Figures from `signoff run` use parasitics
extracted from the final layout with the kit's nominal rules, taken 12%
up and down for the slow and fast corners.

| target | limit | measured | run |
|---|---|---|---|
| cycles for a 256-tone 7-to-8 join | at most 47,000 | 24,001 | bench `test=workload` (`make bench`, commit 5a7600e); sign-off S3, S4 and TS2 the same |
| cycles per tone and partition | at most 720 | 683 | same runs |
| partition setup slack, every mode and corner | 0 | +0.115 ns (pass) | S10 on R9 (S9 and S8 the same) |
| partition hold slack | 0 | +0.064 ns (pass) | S10 |
| partition slew, capacitance, port buffers | Liberty and SDC limits | pass (0 pins over) | S10 |
| partition DRC (with the extra rules), LVS, antennas, routing | clean | pass | S10 |
| partition clock: insertion (aim 2.4 ns), spread (aim 0.35 ns) | | 2.050 ns mean latency, 0.335 ns skew, 69 ps slew (slow) | S3 |
| partition utilization (standard cells over core less banks) | 52% placed, within 3.5 points (Floorplan, section Partition) | 53.11% placed (pass), 57.37% routed | `make own-layout` util-channels on R2, commit 990a42e |
| partition static IR drop | 2% | pass, supplies ideal at its TopMetal1 pins; 0.06% in S6 | S10 (`ir`), S6 |
| partition power, workload | | 51.3 mW | S10 |
| synthesised cells, partition | at most 120,000 (twice the planned 60,000) | 60,307 without buffers and ties | S3 |
| synthesised cells, top's own logic | at most 30,000 (1.5 x 20,000) | 14,697 without buffers and ties | T8 |
| channel between partitions | at most 30 um | 29.8 um | top floorplan |
| top aspect ratio | about 1.6:1 | 1.53:1 (spine raised to 600 um, Floorplan, section Top level) | top floorplan |
| top placement (8 threads, 600 um spine, density 0.40, flag array fixed) | | 24,332 cells, 21.3%, WNS +0.138 ns (placement estimate) | T28 |
| top clock tree and hold | 0 | +0.062 ns (flow mode), hold +0.117 / +0.042 ns, 869 hold cells; staging banks' A_CLK 0.54 to 0.75 ns ahead of their registers (fault against 0.4 ns) | T28 |
| top global route | no overflow | 0 overflow, 3.96 m of wire; flow setup +0.052 ns, hold +0.051 / +0.049 ns (route estimate, flow mode) | T28 |
| top detailed route | clean | 0 violations after 12 passes, antenna rounds of 70, 5 and 1 nets, 3.41 m of wire, 5,801 s (beside a stray route of trial T28b) | T28 |
| top routed timing before and after the ECO (two rounds) | 0 | -0.279 ns on 38 endpoints, 26 slew pins before; +0.120 ns, hold +0.047 ns, 0 slew pins, 2 antenna nets after (flow extraction at sign-off's RC, flow mode) | T28, ECO stage |
| top GDS with the partition's | | written | T28 |
| top setup slack, every mode and corner | 0 | +0.2418 ns at func slow (pass); -0.7925 ns in TS3 | TS4 on T28 |
| top hold slack | 0 | +0.0939 ns (fast, pass) | TS4 |
| top slew, capacitance, port buffers, antennas | Liberty and SDC limits, antenna rule | 0 pins over the slew limit; 3 staging-bank data outputs over their 64 fF load limit, worst 71.24 fF (miss); 2 nets over the antenna ratio, worst 405.41 (miss); port buffers pass | TS4 |
| top DRC (extra rules left out), LVS, routing | clean | DRC and LVS pass; 10 Metal4 shorts where the trunk-rule wire meets the four partitions' clock pins (miss) | TS4 |
| top gate-level simulation, equivalence | pass | pass (22 of 22 runs) | TS4 |
| levels (the partition's run on the same RTL and GDS) | PASS | pass (S10) | TS4 |
| power, workload, all levels | | 236.3 mW (each partition 51.3 mW from S10) | TS4 |
| top static IR drop | | pass; 0.117% (own sum) | TS4, `make own-layout` |
| flat timing, both levels' final netlists and parasitics | 0 | setup -0.016 ns (slow func, inside `u_part1`), hold +0.054 ns (fast), 4 drivers without parasitics (FAIL) | `make own-layout` on TS4 and S10 (T28 with R9) |
| clock per partition instance: insertion, skew, trunk share | 5.1 ns, 0.7 ns, 95% | 4.235 to 4.413 ns, 0.440 ns, 93.73 to 94.46% (FAIL on trunk share) | same |
| channels between partitions | 30 um | 29.76 um (pass); partition utilization 53.09% placed, 57.44% routed | same |
| IR drop of both levels added | 3% | 0.177% (partition 0.060%, top 0.117%, pass) | same |
| scan shift through every chain | every chain | partition: 4 chains of 1,392 to 1,393 flops pass (R1, R2, R4, E10 and R6); top: 4 core chains of 6,612 to 6,617 flops and the ring chain of 78 pass (T28 with R9) | `make scan-shift-part` on R2, R4, E10 and R6, `make scan-shift-top` on T28 with R9 |
| no unknown control output after reset | none | pass (495 clk and 118 ring cycles) | `make xcheck` at commit 182f5f5, on R6's RTL (commit 0f2e528) and on T27's RTL (commit 520cb83) |

At the first synthesis of the full RTL (run P0, commit 5966871) the
partition had 57,972 cells and the top's own logic 14,731, against the plan's
19,000 and 10,000. `LANE_MULTIPLIERS` is 6: with three multipliers a
worst-case tone takes about 900 cycles, over the 720-cycle bound. The
specification's section "Size" gives the causes and the corrected plan.

![Placed partition](runs/qru_part-place.png)

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | SDC of both levels by mode, and the grade set-up `grade.tcl` |
| `flow/` | the project's Yosys and OpenROAD scripts by stage, settings by level and stage |
| `scripts/` | the floorplan and scan check and the project's own checks |
| `designs/`, `signoff/` | design descriptions and sign-off configurations of both levels |
| `doc/` | specification, interface, floorplan, constraints, verification, testbench, design review |
| `runs/` | run table, run records, layout pictures |

## Building

The flow needs the tools installed on the machine: Yosys with its built-in
`read_slang`, OpenROAD, OpenSTA, Verilator, KLayout, Python 3 and the IHP
SG13G2 PDK under `$PDK_ROOT`, Icarus Verilog 13 for the own checks, and the
IHP extraction rules of the OpenROAD flow scripts under `$FLOW_HOME`, which
the views and the ECO read. The project's sign-off is the installed
`signoff` command, which the project needs and does not contain.

| command | result |
|---|---|
| `make ci` | the test command: what CI runs (below) |
| `make bench` | the eleven bench runs on the RTL with Verilator |
| `make cases`, `make model-test` | regenerate the vectors, test the model |
| `make flow-part`, `make flow-top`, `make flow` | each level from synthesis through floorplan, grid, placement, clock tree, global and detailed routing and the ECO to its GDS, and the partition's LEF and Liberty views from its final database |
| `make flow-part-place` | the partition through placement, with its views from the placed database (what CI runs) |
| `make qru_part-<stage>`, `make qru_top-<stage>` | one stage of one level: synth, floorplan, pdn, place, cts, grt, route, eco, final; at the top also pinwire, between eco and final (the trunk-rule wires into the partitions' clock pins laid on the pins) |
| `make flow-check` | the floorplan and scan check of both placed levels |
| `make clock-report-part` | the partition's clock insertion, skew, slew and trunk-rule report after its tree |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the project's own checks |
| `make prove`, `make prove-bad` | the equivalence proof of the rotation generator's normalisation, and its broken twin (Verification, section Proofs) |
| `make scan-shift`, `make xcheck`, `make own-layout` | the own checks: scan shift through every chain, unknown values after reset, and the layout checks (Verification, section Own checks); each has a `-bad` twin |
| `make early` | `signoff run --early` on both levels |
| `make handoff` | the hand-off views of both levels from their final databases and sign-off runs, with a manifest (Integration notes, section Views) |

Results go to `build/`, which may be a link to a cache folder. Each stage
reruns when the content of its inputs changes. `THREADS` sets the thread count
(8 by default), pinned to the CPUs in `FLOW_CPUS`.

The top is placed and routed on views of the partition's routed database
and needs the final views only from its ECO stage on, so the two levels can
run side by side on separate cores, as R11 and T31 did:

    make flow-part THREADS=12 FLOW_CPUS=0-11
    # once build/qru_part/route.done exists, in a second shell:
    make qru_top-route THREADS=3 FLOW_CPUS=12-14
    # once both have ended:
    make flow-top THREADS=10 FLOW_CPUS=5-14

A plain `make flow` runs the same stages one after the other.

## Continuous integration

`.ci/run` runs `make ci`, which runs, each step whether or not the one before
passed:

1. `signoff run signoff/qru_top.toml --only lock,design,bench,coverage,mutants`,
   beside the steps below, since it reads no layout,
2. `make prove prove-bad`: the equivalence proof of the rotation generator's
   normalisation and its broken twin (Verification, section Proofs),
3. the partition flow through placement and its timing views, which fails on
   an unconstrained endpoint, a constraint that matches nothing, an illegal
   macro or an unconnected supply,
4. `signoff run signoff/qru_part.toml --early` on the placed partition,
5. the floorplan and scan check of the placed partition,
6. `signoff run signoff/qru_top.toml --early` on the top's synthesised netlist.

Step 1 also runs coverage and the mutants. In the CI run below they gave
99.8% of lines and 98.8% of branches, and 27 of 30 and 16 of 20 mutants
caught, the survivors being those argued in Top-level testbench, section
Mutants.
The last CI run passed 6 of 6 steps in a fresh clone of commit 5677c62
(the clock-pin and ECO-antenna changes, and T29's records) with an empty
HOME, pinned to three cores at three flow threads (`THREADS=3
FLOW_CPUS=12-14`, `taskset -c 12-14`) beside R10's partition ECO on the
other twelve: about 32 minutes. The top's mutants left the same seven
survivors (16, 26, 27; 91, 94, 97, 100) as sign-off TS4. The commits after
it change records and add probe p9's scripts under runs/. Before that,
CI passed in 859 s in a fresh clone of 50c9aef on an otherwise idle
machine, and a run at commit 2426403 (T28's
flow inputs), beside T28's route, passed 6 of 6 in 1,015 s.

## Open items

- The staging banks' A_CLK leads their capture and write registers by
  0.65 to 0.75 ns after the top's tree of T31 (T28: 0.54 to 0.75 ns),
  against the 0.4 ns that the tree allows (settings of the tree stage;
  Design review, the finding on an SRAM's capture flops and A_CLK). The
  tree stage reports it as a fault and goes on. The tree hangs each bank's
  clock buffer from a net with a free load, and the leaves and the level
  above them are full (eight loads) near those registers, so the nearest
  free net lies four or five levels up (trials T24, T25c). Sign-off times
  the read and write paths with the early clock and passes them; the fix
  is a tree level built for each bank feeder, which changes the tree
  script of both levels and so needs a partition run.
- Top hold is thin: +0.001369 ns at the fast corner in TS5. The ECO's
  last antenna round put a diode on the clock net
  `clknet_6_48__leaf_clk_regs`, whose rerouted wire grew from 0.116 to
  0.140 pF and slowed a leaf buffer by 0.135 ns (probe p11; Top clock
  tree and routing, section Eleventh pass). The fix, a last ECO round that
  repairs hold after the antenna round, is not made. The route stage also
  left a diode on a leaf net of eight registers (fanout 9 in the flow's
  own check; sign-off counts diodes as capacitance, not fanout).
- The ECO judges its repairs on its own extraction since commit 919d7cb,
  and its view now lies within 0.04 ns of the routed result at the top
  (T31 round 1: +0.081 ns in its view, +0.043 ns routed), but in the
  partition it is still light: R11's first round read +0.033 ns and
  routed at -0.130 ns, and its second +0.031 ns for -0.003 ns. Short nets
  carry 2.7 to 3.7 times the resistance of their estimate (probe p10),
  and the ECO scales by the ratio of nets over 0.1 pF.
- The partition's pre-route estimates are light in resistance: its routed
  nets over 0.1 pF carry 2.2 times the estimated resistance and 1.07 times
  the capacitance (probe p10 on R10, R11's ECO). The top's signal
  estimate is calibrated since commit 583cb4c (Timing constraints,
  section Wire model), which took the routed top from -0.742 ns (T29) to
  -0.109 ns (T31) before its ECO; the partition's is not, since a change
  reruns every partition stage and its sign-off passes on it.
- Partition, next: a registered decode of `u_seq.size` would remove at
  its cause the worst path before the ECO (`u_seq.size[1]_reg` to
  `u_seq.bank_write_data[200]_reg` through a seven-deep buffer tree, S2's
  worst path too), which the ECO mends today.
- Four partition mutants survive (10, 21, 31, 111) and seven top mutants
  (16, 26, 27; 91, 94, 97, 100), each argued in Top-level testbench,
  section Mutants.
- The ECO stage finds nets that its router writes back in pieces on its
  own extraction (`flow/scripts/spef_opens.py`) and routes them again (87
  and 69 nets in R11's two rounds, 112 and 79 in T31's). The router's cause
  was not found.
- The ECO's timer warns (STA-1652) on internal nodes of nets that share
  their names with the flow's own buffers when it reads the stage's SPEF,
  so the coupling capacitances to those nodes are not read. The flow reads
  the kit's Liberty files (revision 0.1.4) and sign-off the flow scripts'
  platform copies (0.1.3), whose cells are 2 to 4% faster; the flow is the
  more pessimistic of the two (Timing constraints, section Wire model):
  R11's ECO ended at -0.003 ns on the flow's Liberty, S11 read +0.114 ns.
- The flow's placement, tree and global route time the flow mode, in which
  scan_en switches at the func period; sign-off never times those paths
  (scan_en is 0 in func and shifts at 40 ns).
- The top's aspect ratio is 1.53:1 against about 1.6:1, since the spine
  was raised to 600 um for routing.
- The router drew the trunk rule's wire into the clk pin of the mirrored
  partitions (`u_part1`, `u_part3`) at the access point of a
  minimum-width wire, 0.095 um over the partition's obstruction (TS5: two
  Metal4 shorts). The top's pin-wire stage (commit 8c666a1) moves such
  wires onto the pin after the ECO, by a DEF round trip that checks
  itself; a pin twice the rule's width, or on the track grid of both
  orientations, would remove the cause in the partition.
- Top: the flag array (Floorplan, section Flag array) keeps the lookup off
  the worst path, and its box still holds cells on 65% of its area after
  the tree, most of them the 256 gated branches' clock buffers.

## RTL freeze

The RTL was frozen at commit afb288f. Both outlines are fixed with it
(Specification, section Outlines). From there an RTL change needs a reason
from a report, a review or a failing test. One change followed, at commit
01e0076: the normalisation in `qru_rotgen` counts the leading bit pairs by
a tree of zero tests instead of a priority loop, for the same function
(`make prove`, Verification, section Proofs). Its reason is the partition's
sign-off reports S2 to S5, whose failing setup endpoints all lay behind
that loop's ripple.

A second change is top-level only: `qru_stage` gives each of the eight row
bits of the flag lookup its own copy of the beat's tone register, for the
same function (assertion `tone_copies`, Verification, section Assertions).
Its reason is the top's worst path in sign-off TS2 and in probe P4 on T26:
one tone register drove the lookup of all 2,048 flags through six levels
of fanout buffers. Run T27 builds it (Top clock tree and routing, section
Sixth pass); the partition's RTL is unchanged.
