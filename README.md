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

![Routed top level, run T19 on the views of R1 (the last top with a GDS)](runs/qru_top-route.png)

The design is **not signed off**: the partition is, the top is not.

- Partition: R9 is the partition of commit 751de0e built from an empty
  folder (`make flow-part THREADS=12 FLOW_CPUS=0-11`, 12,835 s of stages on
  this machine). Its whole `signoff run` S9, at commit 6fb8cfe, says
  **SIGNOFF PASS qru_part** (figures in the table below). R9 repeats R8 and
  R6 to the last figure; S9 repeats S8.
- Top: T26 is the top of commit 6fb8cfe in R9's build folder, placed,
  clocked and routed on the views of R9's routed database while R9's ECO
  ran (Timing constraints, section Partition views), then repaired by its
  ECO on R9's final views. Placement, tree and global route met their
  targets on estimates (worst functional path +0.09 ns at global route, no
  overflow), and the detailed route ended clean after antenna rounds of 74,
  9 and 0 nets in 10,801 s, the first top of one build to do so. On the
  route's own extraction it read -1.285 ns on 124 endpoints and 118 slew
  pins, led by the same flag-lookup path as TS2 (probe P4, Top clock tree
  and routing, section Fifth pass). Its ECO's first round (277 cells
  changed, 351 nets rerouted) stood at 57 routing violations in its
  eighth pass when the session ended, so T26 has no GDS and no sign-off:
  `qru_top` stays open in signoff/pending. The last top with a whole sign-off is T19 with
  TS2, built on R1's views; the top rows of the table come from it unless
  named, and are out of date.

## Targets and results

Each figure names the run that made it. Runs are listed in the run table
([Runs](runs/README.rst)). Figures from `signoff run` use parasitics
extracted from the final layout with the kit's nominal rules, taken 12%
up and down for the slow and fast corners.

| target | limit | measured | run |
|---|---|---|---|
| cycles for a 256-tone 7-to-8 join | at most 47,000 | 24,001 | bench `test=workload` (`make bench`, commit 5a7600e); sign-off S3, S4 and TS2 the same |
| cycles per tone and partition | at most 720 | 683 | same runs |
| partition setup slack, every mode and corner | 0 | +0.115 ns (pass) | S9 on R9 (S8 on R8 the same) |
| partition hold slack | 0 | +0.064 ns (pass) | S9 |
| partition slew, capacitance, port buffers | Liberty and SDC limits | pass (0 pins over) | S9 |
| partition DRC (with the extra rules), LVS, antennas, routing | clean | pass | S9 |
| partition clock: insertion (aim 2.4 ns), spread (aim 0.35 ns) | | 2.050 ns mean latency, 0.335 ns skew, 69 ps slew (slow) | S3 |
| partition utilization (standard cells over core less banks) | 52% placed, within 3.5 points (Floorplan, section Partition) | 53.11% placed (pass), 57.37% routed | `make own-layout` util-channels on R2, commit 990a42e |
| partition static IR drop | 2% | pass, supplies ideal at its TopMetal1 pins; 0.06% in S6 | S9 (`ir`), S6 |
| partition power, workload | | 51.3 mW | S9 |
| synthesised cells, partition | at most 120,000 (twice the planned 60,000) | 60,307 without buffers and ties | S3 |
| synthesised cells, top's own logic | at most 30,000 (1.5 x 20,000) | 14,697 without buffers and ties | T8 |
| channel between partitions | at most 30 um | 29.8 um | top floorplan |
| top aspect ratio | about 1.6:1 | 1.53:1 (spine raised to 600 um, Floorplan, section Top level) | top floorplan |
| top placement (8 threads, 600 um spine, density 0.40) | | 24,205 cells, 21.4%, WNS +0.165 ns (placement estimate) | T26 |
| top clock tree and hold | 0 | +0.043 ns, hold +0.071 / +0.046 ns; staging banks' A_CLK 0.57 to 0.88 ns ahead of their registers (fault against 0.4 ns) | T26 |
| top global route | no overflow | 0; worst functional path +0.09 ns, flow-only scan_en -0.06 ns, hold +0.117 / +0.050 ns (route estimate) | T26 |
| top detailed route | clean | 0 violations, antenna rounds of 74, 9 and 0 nets | T26 |
| top routed timing before the ECO | 0 | -1.285 ns on 124 endpoints, 118 slew pins (flow extraction at sign-off's RC) | T26, ECO stage |
| top GDS with the partition's | | written | T19 only |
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

The top is placed and routed on views of the partition's routed database
and needs the final views only from its ECO stage on, so the two levels can
run side by side on separate cores, as R9 and T26 did:

    make flow-part THREADS=12 FLOW_CPUS=0-11
    # once build/qru_part/route.done exists, in a second shell:
    make qru_top-route THREADS=8 FLOW_CPUS=7-14
    # once both have ended:
    make flow-top THREADS=8 FLOW_CPUS=7-14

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
A CI run took 20 minutes (1,180 s) in a fresh clone of commit e0a34d7
with an empty HOME and the default eight flow threads, at low priority
beside the top's routing and the partition's sign-off S8: 6 of 6 steps
passed. Commit 6fb8cfe changed the top's make rules (implementation views), which
no CI step builds; CI was not run by hand after it, and `make -n ci` in a
fresh clone of e7610ea plans the same six steps.

## Open items

- The staging banks' A_CLK leads their capture and write registers by
  0.57 to 0.66 ns (`u_stage_col.u_macro`) and 0.74 to 0.87 ns
  (`u_stage_row.u_macro`) after the top's tree of T26, against the 0.4 ns
  that the tree allows (settings of the tree stage; Design review, the finding
  on an SRAM's capture flops and A_CLK). The
  tree stage reports it as a fault and goes on. The tree hangs each bank's
  clock buffer from a net with a free load, and the leaves and the level
  above them are full (eight loads) near those registers, so the nearest
  free net lies four or five levels up (trials T24, T25c). Sign-off times
  the read and write paths with the early clock; the fix is a tree level
  built for each bank feeder, which changes the tree script of both levels
  and so needs a partition run.
- Partition, next: a registered decode of `u_seq.size` would remove at
  its cause the worst path before the ECO (`u_seq.size[1]_reg` to
  `u_seq.bank_write_data[200]_reg` through a seven-deep buffer tree, S2's
  worst path too), which the ECO mends today.
- Four partition mutants survive (10, 21, 31, 111; 31 is the lost reset of
  `lane_pipe`, drawn before as 30), each argued in Top-level testbench,
  section Mutants.
- The ECO stage finds clock-tree nets that its router writes back in
  pieces on its own extraction (`flow/scripts/spef_opens.py`) and routes
  them again (87 and 69 nets in R8's two rounds). The router's cause was
  not found.
- The ECO's timer warns (STA-1652) on internal nodes of nets that share
  their names with the flow's own buffers when it reads the stage's SPEF,
  so the coupling capacitances to those nodes are not read. The flow reads
  the kit's Liberty files (revision 0.1.4) and sign-off the flow scripts'
  platform copies (0.1.3), whose cells are 2 to 4% faster; the flow is the
  more pessimistic of the two (Timing constraints, section Wire model).
- The flow's placement, tree and global route time the flow mode, in which
  scan_en switches at the func period; sign-off never times those paths
  (scan_en is 0 in func and shifts at 40 ns).
- The top's aspect ratio is 1.53:1 against about 1.6:1, since the spine
  was raised to 600 um for routing.
- Top: the detailed router's antenna reroute is slow. After the first
  detailed route T24, T25 and T26 had 63, 73 and 74 nets over the antenna
  ratio; the reroute after the diodes starts from about 6,500 violations,
  and in T26 two of its passes stood at 28 violations for 20 minutes each
  on one region before it ended clean (T24 and T25 were stopped in it). The
  region was not identified, since the router writes its report at the end.
- Top: global route and the tree time the flow-only scan_en paths into the
  partitions at the func period (T26: -0.06 ns into `u_part3/scan_en`),
  which sign-off does not time in func.
- Own checks on a current build (flat timing at both corners, trunk share,
  insertion and skew per instance, utilization and channels, summed IR
  drop, scan shift of the top) need the top's final database and were not
  run since TS2; `make xcheck` and `make xcheck-bad` pass at commit 751de0e.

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
