# Micrometeor-QRU

Micrometeor-QRU is the joining-line QR-update engine of an 8-port G.fast
vectoring chip with nonlinear precoding. When a line joins a vectored group of
up to seven lines, it extends the QR factors of the channel matrix for each of
256 tones (every eighth tone of the 106 MHz profile) and sends the new Q, R
and precoding order to the precoder. It is built on IHP SG13G2 for a 15-year,
125 C junction grade at 105.984 MHz, as a top level (`qru_top`) with four
identical hardened partitions (`qru_part`, one per tone residue mod 4) and 18
single-port 1024x64 SRAMs.

![Routed top level, run T19 on the views of R1](runs/qru_top-route.png)

![Routed partition after its two-round ECO, run R6 (R8 repeats its stages to the ECO)](runs/qru_part-route.png)

The design is **not signed off**: the partition is, the top is not.
The partition of commit f4feacf (R8, `make flow-part THREADS=12
FLOW_CPUS=0-11` from an empty folder, 5,203 s of stages) has a whole
`signoff run` (S8, recorded at commit f068a4e, 2,309 s) that says
**SIGNOFF PASS qru_part**: 29 checks pass, setup +0.115 ns, hold
+0.064 ns, no slew pin, DRC, LVS and routing clean. R8's ECO stage
estimates the nets it changes at sign-off's RC and sizes up the drivers of
bank input pins within their slew margin, which closed S6's one open pin
(Partition routing, section Fourth pass).

The top has no sign-off of a current build. T23, the top of commit
4b35bc4 on R5's views, was stopped in detailed routing at 1,584
violations after nine passes: 85% of them lay in the strip under the
staging banks, where T23 held cells on 86% of the area. Trial T24 on R6's
views, placed at density 0.40 with a site of padding per cell, routed to
0 violations in 17 passes (global route: no overflow, setup -0.191 ns on
route estimates on the rst_n paths into the partitions), and was stopped
in its first antenna reroute, so it has no GDS; commit f4feacf takes its
placement settings in (Top clock tree and routing, section Fourth pass).
The top's last recorded sign-off is TS2 on T19, built on the first
partition pass R1: gate-level simulation, equivalence, power, IR, DRC and
LVS pass, and setup (-1.778 ns), 249 slew pins, one rail short at a
partition's corner and the partition's own verdict fail. Top rows of the
table below come from those runs; partition rows from S8 unless named.

## Targets and results

Each figure names the run that made it. Runs are listed in the run table
([Runs](runs/README.rst)). Figures from `signoff run` use parasitics
extracted from the final layout with the kit's nominal rules, taken 12%
up and down for the slow and fast corners.

| target | limit | measured | run |
|---|---|---|---|
| cycles for a 256-tone 7-to-8 join | at most 47,000 | 24,001 | bench `test=workload` (`make bench`, commit 5a7600e); sign-off S3, S4 and TS2 the same |
| cycles per tone and partition | at most 720 | 683 | same runs |
| partition setup slack, every mode and corner | 0 | +0.115 ns (pass); +0.124 ns in S6 on R6 | S8 on R8 |
| partition hold slack | 0 | +0.064 ns (pass); +0.040 ns in S6 | S8 |
| partition slew, capacitance, port buffers | Liberty and SDC limits | pass (0 pins over); 1 pin 3.5 ps over in S6 | S8 |
| partition DRC (with the extra rules), LVS, antennas, routing | clean | pass | S8 |
| partition clock: insertion (aim 2.4 ns), spread (aim 0.35 ns) | | 2.050 ns mean latency, 0.335 ns skew, 69 ps slew (slow) | S3 |
| partition utilization (standard cells over core less banks) | 52% placed, within 3.5 points (Floorplan, section Partition) | 53.11% placed (pass), 57.37% routed | `make own-layout` util-channels on R2, commit 990a42e |
| partition static IR drop | 2% | pass, supplies ideal at its TopMetal1 pins; 0.06% in S6 | S8 (`ir`), S6 |
| partition power, workload | | 51.3 mW | S8 |
| synthesised cells, partition | at most 120,000 (twice the planned 60,000) | 60,307 without buffers and ties | S3 |
| synthesised cells, top's own logic | at most 30,000 (1.5 x 20,000) | 14,697 without buffers and ties | T8 |
| channel between partitions | at most 30 um | 29.8 um | top floorplan |
| top aspect ratio | about 1.6:1 | 1.53:1 (spine raised to 600 um, Floorplan, section Top level) | top floorplan |
| top placement (8 threads, 600 um spine) | | 23,718 cells with 195 port buffers, WNS +0.121 ns (placement estimate) | T19 |
| top clock tree and hold | 0 | 670 hold cells; staging banks' A_CLK 0.39 to 0.65 ns ahead of their gated capture registers | T19 |
| top global route | no overflow | 0; setup -0.121 ns, hold +0.115 / +0.046 ns (route estimate) | T19 |
| top global route, third pass on R2's views | no overflow | 0 after 4 extra iterations; setup -0.07 ns on functional paths and -0.66 ns on the flow-only scan_en paths, hold +0.195 / +0.049 ns (route estimate) | T20A |
| top global route on R4's routed views, commit 182f5f5 | no overflow | 0 after 3 extra iterations; -0.00 ns on functional paths (`u_part2/rst_n`), -0.72 ns on the flow-only scan_en paths, hold +0.090 / +0.020 ns (route estimate); not routed | T22r |
| top detailed route and GDS | clean | 0 router violations after antenna rounds of 45, 3 and 0 nets, GDS written with the partition's | T19 |
| top setup slack, every mode and corner | 0 | -1.778 ns at func slow, 102 of 9,152 endpoints (miss, signoff/pending); -2.221 ns in TS1 | TS2 on T19 |
| top hold slack | 0 | +0.048 ns (fast) | TS2 |
| top slew, capacitance, port buffers | Liberty and SDC limits | 249 pins over 1.5 ns, worst 2.141 ns (miss); loads and port buffers pass | TS2 |
| top DRC (extra rules left out), LVS, routing | clean | DRC and LVS pass; one VSS Metal1 short into `u_part2`'s obstruction (miss) | TS2 |
| top gate-level simulation, equivalence | pass | pass (22 of 22 runs); TS1 on T18 failed both on staging banks clocked from gated clocks | TS2 |
| power, workload, all levels | | 232.2 mW (each partition 50.6 mW) | TS2 |
| top static IR drop | | 0.11% | TS2 |
| flat timing, both levels' final netlists and parasitics | 0 | setup -1.908 ns (slow func), hold -0.092 ns (fast, top register into `u_part3`), 16 partition tie outputs without parasitics (FAIL) | `make own-layout` on TS2 and S1 (T19 with R1) |
| clock per partition instance: insertion, skew, trunk share | 5.1 ns, 0.7 ns, 95% | 3.76 to 4.36 ns, 0.359 ns, 93.00 to 96.32% (FAIL for `u_part2` and `u_part3`) | same |
| channels between partitions | 30 um | 29.76 um (pass) | `make own-layout` util-channels on T19, commit 990a42e |
| IR drop of both levels added | 3% | 0.149% (partition 0.040%, top 0.109%, pass) | same |
| scan shift through every chain | every chain | partition: 4 chains of 1,392 to 1,393 flops pass (R1, R2, R4, E10 and R6); top: 4 core chains of 6,594 to 6,599 flops and the ring chain of 78 pass (T18 and T19) | `make scan-shift` on the final netlists of R1 and T18, `make scan-shift-part` on R2, R4, E10 and R6, `make scan-shift-top` on T19 with R1 |
| no unknown control output after reset | none | pass (495 clk and 118 ring cycles) | `make xcheck` at commit 182f5f5 and on R6's RTL (commit 0f2e528) |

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
| `make qru_part-<stage>`, `make qru_top-<stage>` | one stage of one level: synth, floorplan, pdn, place, cts, grt, route, eco, final |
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
A CI run took 20 minutes (1,180 s) in a fresh clone of commit e0a34d7
with an empty HOME and the default eight flow threads, at low priority
beside the top's routing and the partition's sign-off S8: 6 of 6 steps
passed. The commits after e0a34d7 change run records, documents,
runs/signoff.csv and the rows of signoff/pending only.

## Open items

- The ECO stage is in the chain. Its router, in a session of its own on
  the routed database, takes up clock-tree nets on the trunk rule and
  writes them back in pieces (65 of 341 nets in R4, whose whole sign-off
  S4 failed on them; 57 in trial X1). The stage finds such nets on its own
  extraction (`flow/scripts/spef_opens.py`), removes their wires and routes
  them again; R5 and X1 had none left after one open round, and S5 on R5
  passes parasitics, routing, LVS and DRC. The router's cause was not
  found.
- The ECO runs two rounds, each on the extraction of the database that the
  round before wrote, with unchanged cells locked while the placer
  legalises (commit 021b524). One round repairs nets that have no wire yet,
  so it does not hold after extraction (R5: -0.710 ns on its extraction
  where the resizer read +0.029 ns, 23 slew pins behind its own buffers);
  trial X1 ran the second round on E10 and took setup from -0.710 to
  -0.569 ns, slew pins from 23 to 2 and fast hold from -0.000 to
  +0.041 ns (flow extraction).
- Partition, next: a registered decode of `u_seq.size` would remove at
  its cause the worst path before the ECO (`u_seq.size[1]_reg` to
  `u_seq.bank_write_data[200]_reg` through a seven-deep buffer tree, S2's
  worst path too), which the ECO mends today. Four partition mutants
  survive S8 (10, 21, 31, 111; 31 is the lost reset of `lane_pipe`, drawn
  before as 30), each argued in Top-level testbench, section Mutants.
- Top, in progress: T25, the top of commit f068a4e (flow of 8d004e2) on R8's views (one
  build with R8 and S8, `make flow-top THREADS=8 FLOW_CPUS=0-7`), placed
  24,211 cells, met the tree (+0.030 ns, hold +0.067 / +0.047 ns) and
  global route (-0.087 ns on route estimates, no overflow), and its
  detailed route reached 0 violations in 12 passes (26,137 after the
  first); its first antenna round (73 nets) was rerouting when this
  record was written, so T25 has no GDS and no sign-off. The staging
  banks' A_CLK leads 0.56 to 0.86 ns against the 0.4 ns limit (a fault
  of the tree stage) and needs a clock-tree level built for the bank.
- The ECO's timer warns (STA-1652) on internal nodes of nets that share
  their names with the flow's own buffers (`clock_split_*`, `scan_gate_*`,
  `clock_bank_*`) when it reads the stage's SPEF, so the coupling
  capacitances to those nodes are not read (more than 1,000 warnings in
  R4). The flow's functional timing of R2's and R4's routed layout read
  -0.689 ns where sign-off S3 read -0.515 ns. The cut layers' resistances
  are the same in both (the technology LEF holds sign-off's values). The
  Liberty files differ: the flow reads the kit's (revision 0.1.4), sign-off
  the flow scripts' platform copy (0.1.3). On R6's routed database and the
  same extraction, the path into `u_seq.bank_write_data[200]_reg` read
  -0.636 ns in a session set up as the flow's and -0.430 ns in an OpenSTA
  session with sign-off's Liberty and constraint helper, its cells 2 to 4%
  slower in the first; the flow is the more pessimistic.
- Top: the last recorded sign-off is TS2 on T19, which stands on R1's
  views, so `levels` fails and the top and partition figures come from
  different partition passes. T23 (commit 4b35bc4 on R5's views) did not
  converge in detailed routing because the placement packed the strip
  under the staging banks; trial T24 with the placement of commit f4feacf
  routed clean in 17 passes on R6's views but was built partly by hand
  and stopped before its antenna rounds ended. Left for the top's ECO:
  the rst_n paths into the partitions (-0.191 ns at T24's global route)
  and the staging banks' A_CLK leads (0.77 to 1.01 ns in T24, where the
  tree found free feeders only high up; the top's leaves are clustered by
  seven from f4feacf to leave a load free near the registers). The top's
  tree cannot run on views written from placement (T22p).
- The flow's global route, placement and tree stage time the flow mode, in
  which scan_en switches at the func period. Its paths into the partitions
  read -0.66 ns there (T20A), which sign-off never times (scan_en is 0 in
  func and shifts at 40 ns).
- Flat timing (hold -0.092 ns into `u_part3`, 16 dead tie cells of the
  partition without parasitics) and the trunk share of `u_part2` and
  `u_part3` (93.00%) are the figures of TS2 and S1. The views now carry the
  derated input checks and the trunk rule covers nets into the partitions.
  The 16 tie cells are the RTL's scan_out ties, left driving nothing once
  the chains are stitched. The stitching step now removes them (commit
  7bef563, in R6: 4 removed per partition); R5, whose views the top T23
  uses, still has them, and flat timing has not been run since TS2.
- The top's wire estimates scale resistance with capacitance, while
  sign-off scales capacitance only (the partition's views and the ECO's
  extraction keep the nominal resistance from R4 on, and the top's
  estimates from commit 08a716a, not yet in a top run), and the flow reads the kit's Liberty
  files, while sign-off reads the flow scripts' platform copies (Timing
  constraints, section Wire model). Both make the flow the more
  pessimistic of the two.
- Four partition mutants survive S3 to S6 (10, 21, 30, 111), each argued in
  the testbench document, after the restart train of short_reset caught
  98. The top's last full check (TS2) left eight; replays with the new
  short_reset catch top mutant 21, and the others are argued or stay listed
  as misses (Top-level testbench, section Mutants).
- The top's aspect ratio is 1.53:1 against about 1.6:1, since the spine
  was raised to 600 um for routing.

## RTL freeze

The RTL was frozen at commit afb288f. Both outlines are fixed with it
(Specification, section Outlines). From there an RTL change needs a reason
from a report, a review or a failing test. One change followed, at commit
01e0076: the normalisation in `qru_rotgen` counts the leading bit pairs by
a tree of zero tests instead of a priority loop, for the same function
(`make prove`, Verification, section Proofs). Its reason is the partition's
sign-off reports S2 to S5, whose failing setup endpoints all lay behind
that loop's ripple.
