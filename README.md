# Micrometeor-QRU

Micrometeor-QRU is the joining-line QR-update engine of an 8-port G.fast
vectoring chip with nonlinear precoding. When a line joins a vectored group of
up to seven lines, it extends the QR factors of the channel matrix for each of
256 tones (every eighth tone of the 106 MHz profile) and sends the new Q, R
and precoding order to the precoder. It is built on IHP SG13G2 for a 15-year,
125 C junction grade at 105.984 MHz, as a top level (`qru_top`) with four
identical hardened partitions (`qru_part`, one per tone residue mod 4) and 18
single-port 1024x64 SRAMs.

![Routed top level, run T36 on R13e's partition (commit 36fdc93), after its ECO, the round ecoinput and the pin-wire stage](runs/qru_top-route.png)

![Routed partition, run R13e (commit 36fdc93), after its ECO rounds, ecolast, ecocap and ecopath: the four SRAM banks in the corners, the cells in the cross between them](runs/qru_part-route.png)

![Placed top level, run T28: the flag array of 16 x 16 tone clusters at the spine's west end](runs/qru_top-place.png)

**Status at this commit.** The design is not signed off. Both levels give
SIGNOFF PASS, but one of the project's own sign-off checks fails: the
top's own clock (trunk share 92.07% against 95%, skew 1.298 ns
against 0.7 ns), which stands in signoff/pending. Flat timing across
both levels passes: setup +0.035 ns and hold +0.135 ns at slow, hold
+0.054 ns at fast.

The RTL carries six repairs, each with a test that fails before it
(section RTL freeze): the order move no longer swaps at B = 0, a word one
edge after a join meets an idle block, a W1C of an ERROR bit no longer
wipes a later error, the handshake words between the two clock domains
stay steady through the other domain's reset, a core reset no longer lets
the ring count an unanswered handshake round, and a ring reset at the edge
that sends a start sends it with its own n and L or not at all. The twelve
bench runs and the ring node's unit bench pass. The layout of this RTL
(build folder `/var/cache/qru/build-r14`):

- Partition R13e: R13's route (76,402 cells placed at 53.0%, detailed
  route clean) with its ECO under a guard on series of added buffers,
  a round that sizes up the scan flops launching the paths still under
  the margin (`ecolast`), a round that buffers the one bank output over
  90% of its capacitance limit (`ecocap`) and a round that rebuilds the
  setup paths under 0.1 ns (`ecopath`: series of buffers that drive only
  the next one taken out, a buffer beside each single-size gate on a long
  wire), which ends at +0.035 ns on the flow's Liberty (Partition
  routing, section Tenth pass).
- Top T36: T35's synthesis, placement, tree and route on R13's routed
  views (24,456 cells at 21.9%, route clean), which R13e leaves as they
  were, with its ECO, the round `ecoinput` and the pin-wire stage run
  again on R13e's final views (Top clock tree and routing, section
  Sixteenth pass).

Every ECO and metal script of the flow (`eco`, `ecolast`, `ecocap` and
`ecopath` in the partition; `eco`, `ecoinput` and `pinwire` at the top)
runs in the build of this commit; none has been retired.

`make -j2 -k signoff THREADS=9 FLOW_CPUS=0-8 SIGNOFF_JOBS=6` in a fresh
clone of commit 36fdc93, with `build/` linked to the folder above, ran
R13e's final and view stages and T36's ECO, `ecoinput`, pin-wire and
final stages (every other stage's input hashes matched), then gave
**SIGNOFF PASS qru_part** (S17: 30 items with the record check, setup
+0.046262 ns, hold +0.06555 ns) and **SIGNOFF PASS qru_top** (TS11:
31 items with the record check, setup +0.25426 ns, hold +0.091296 ns), then the own
checks and the hand-off set H3, from 16:38 to 20:05 UTC on 2026-12-25.
Of the own checks, scan shift at both levels, unknown
values after reset, flat timing, utilization and channels and the IR sum
pass; the clock check fails on the top's own clock, so the make ends with
exit status 2. The layout was not rebuilt from an empty folder at this
commit. No `--release` run was made.

## Targets and results

Each figure names the run that made it. Runs are listed in the run table
([Runs](runs/README.rst)). Figures from `signoff run` use parasitics
extracted from the final layout with the kit's nominal rules, taken 12%
up and down for the slow and fast corners. Rows that name R12, T32, S12 or
TS7 are of commit b143e8f's RTL, before the repairs; rows that name R13,
T33 or later runs are of this RTL.

| target | limit | measured | run |
|---|---|---|---|
| cycles for a 256-tone 7-to-8 join | at most 47,000 | 24,001 | bench `test=workload` (`make bench`, commit 5a7600e); sign-off S3, S4 and TS2 the same |
| cycles per tone and partition | at most 720 | 683 | same runs |
| partition setup slack, every mode and corner | 0 | +0.046262 ns at func slow (pass), on a bank read | S17 on R13e |
| partition hold slack | 0 | +0.06555 ns at fast (pass) | S17 |
| partition slew, capacitance, port buffers | Liberty and SDC limits | pass (0 pins over; worst bank output 56.44 fF of 64) | S17 |
| partition DRC (with the extra rules), LVS, antennas, routing | clean | pass | S17 |
| partition clock: insertion (aim 2.4 ns), spread (aim 0.35 ns) | | 2.050 ns mean latency, 0.335 ns skew, 69 ps slew (slow) | S3 |
| partition utilization (standard cells over core less banks) | 52% placed, within 3.5 points (Floorplan, section Partition) | 53.11% placed (pass), 57.37% routed | `make own-layout` util-channels on R2, commit 990a42e |
| partition static IR drop | 2% | 0.04675% (0.561 mV, pass), supplies ideal at its TopMetal1 pins | S17 (`ir`) |
| partition power, workload | | 51.494 mW (estimate: typical corner, activity without cell delays) | S17 |
| synthesised cells, partition | at most 120,000 (twice the planned 60,000) | 60,307 without buffers and ties | S3 |
| synthesised cells, top's own logic | at most 30,000 (1.5 x 20,000) | 14,697 without buffers and ties | T8 |
| channel between partitions | at most 30 um | 29.8 um | top floorplan |
| top aspect ratio | about 1.6:1 | 1.53:1 (spine raised to 600 um, Floorplan, section Top level) | top floorplan |
| top placement (3 threads, 600 um spine, density 0.40, flag array fixed, calibrated signal estimate) | | 24,658 cells, 21.8%, WNS +0.159 ns (placement estimate) | T32 (T31 the same) |
| top clock tree and hold | 0 | +0.093 ns (flow mode), hold +0.181 / +0.041 ns, 701 hold cells; staging banks' A_CLK 0.65 to 0.75 ns ahead of their registers (fault against 0.4 ns) | T32 |
| top global route | no overflow | 0 overflow, 3.98 m of wire; flow setup -0.120 ns on one flag-lookup endpoint, hold +0.075 / +0.046 ns (route estimate, flow mode) | T32 |
| top detailed route | clean | 0 violations after 28 passes, antenna rounds of 56, 8 and 0 nets, 3.43 m of wire, 2,988 s at 6 threads | T32 |
| top routed timing before and after the ECO (three rounds) | 0 | -0.109 ns on 34 endpoints, 0 slew pins before; +0.042 ns, 0 slew pins, 0 antenna nets after, fast hold -0.012 ns on one endpoint in the flow's view (-0.083 ns after round 2; flow extraction at sign-off's RC, both corners in one session, flow mode) | T32, ECO stage |
| top GDS with the partition's | | written, after the pin-wire stage | T32 |
| top setup slack, every mode and corner | 0 | +0.25426 ns at func slow (pass) | TS11 on T36 |
| top hold slack | 0 | +0.091296 ns at fast (pass) | TS11 |
| top slew, capacitance, port buffers, antennas | Liberty and SDC limits, antenna rule | pass: 0 pins over any limit (worst slew 0.4817 ns of 0.5952 at `u_stage_row.u_macro/A_DIN[28]`), 0 antenna nets | TS11 |
| top DRC (extra rules left out), LVS, routing | clean | pass | TS11 |
| top gate-level simulation, equivalence | pass | pass (24 of 24 runs; equivalence 6 of 6 items) | TS11 |
| levels (the partition's run on the same RTL and GDS) | PASS | pass (S17) | TS11 |
| power, workload, all levels | | 238.38 mW (estimate: typical corner, activity without cell delays; each partition 51.494 mW from S17) | TS11 |
| flat timing, both levels' final netlists and parasitics | 0 | setup +0.035 ns at slow func (`u_part0`, the bank read `u_r_even.u_macro` to `u_seq.captured[172]_reg`), hold +0.135 ns at slow and +0.054 ns at fast (bank writes inside `u_part0`), on the kit's Liberty, with the port budgets referred to the top's own registers as the SDC states (pass) | `make own-layout` flat-timing in the make of S17 and TS11 |
| clock trunk, every trunk net at both levels on the trunk rule, share on the rule per instance and for the top's own trunk | every net, 95% | every trunk net on the rule; instances 95.30 to 95.34%; top's own trunk 92.07% (FAIL: 3,851 um on Metal2 and 6,225 um on Metal3 in 127,044 um, most on short nets of the flag array) | `make own-layout` clock-flat on R13e and T36, in the make of S17 and TS11 |
| clock insertion and skew at every flop and SRAM clock pin, per instance and for the top's own | 5.1 ns, 0.7 ns | instances 4.274 to 4.386 ns, skew 0.551 to 0.552 ns (pass); top's own clk 4.753 ns, skew 1.298 ns (FAIL: staging banks' A_CLK at 3.456 and 3.568 ns, flops 4.028 to 4.753 ns); ring_clk 0.968 ns, 0.020 ns | same, on TS11's netlists and slow extraction |
| partition at this RTL: placement, tree, global and detailed route | | 76,402 cells, 53.0%, +0.053 ns placed; tree +0.041 ns, hold +0.095 / +0.029 ns; global route -0.647 ns; detailed route clean, -0.593 ns on extraction | R13 |
| partition ECO at this RTL | 0 | rounds 1 and 2 -0.232 ns, `ecolast` and `ecocap` -0.216 ns (eight endpoints); `ecopath` +0.035 ns, no endpoint under 0, hold +0.139 / +0.050 ns, 0 routing violations, 0 limit faults (flow's Liberty, the kit's); the partition alone on the kit's Liberty with S17's netlist and extraction +0.035 ns | R13d, R13e; probe p21 |
| partition sign-off at this RTL | SIGNOFF PASS | PASS (30 items with the record check): setup +0.046262 ns, hold +0.06555 ns, worst bank output 56.44 fF of 64, DRC, LVS, routing, antennas, IR 0.04675%, gatesim (24 runs), mutants (survivors 10, 21, 31, 111), power 51.494 mW | S17 on R13e (`make -j2 -k signoff` in a fresh clone of 36fdc93) |
| top ECO at this RTL | 0 | three rounds routed at +0.032, +0.079 and +0.083 ns, each with one slew fault (`u_stage_row.u_macro/A_ADDR[3]`, 0.65 ns of 0.595); `ecoinput` buffers it: +0.081 ns, hold +0.229 / +0.035 ns, 0 slew pins, 0 routing violations (flow mode); the same on R13d's views (T35) and on R13e's (T36) | T36 |
| top at this RTL: placement, tree, global and detailed route | | 24,456 cells, 21.9%, +0.068 ns placed; tree +0.081 ns, 636 hold buffers; 0 overflow, trunk rule on 1,018 nets; detailed route clean after 9 stubborn-tile passes (4,591 s at eight threads) | T35 (T36 keeps these stages) |
| top sign-off at this RTL | SIGNOFF PASS | PASS (31 items with the record check): setup +0.25426 ns, hold +0.091296 ns, DRC, LVS, routing, antennas, IR 0.0905%, gatesim, equivalence, levels (S17), mutants (survivors 16, 21, 26, 27, 91, 94, 97, 100), power 238.38 mW | TS11 on T36 (`make -j2 -k signoff` in a fresh clone of 36fdc93) |
| hand-off set | written | 74 files, each naming commit 36fdc93; ten provenance claims pass; extractions scaled 1.12, 1.00 and 0.88 at both levels | H3 (same make as S17; `runs/handoff-h3`) |
| channels between partitions | 30 um | 29.76 um (pass); partition utilization 53.02% placed (plan 52%, within 3.5 points), 57.36% routed | `make own-layout` util-channels on R13e and T36, in the make of S17 and TS11 |
| IR drop of both levels added | 3% | 0.137% (partition 0.047%, top 0.090%, pass) | `make own-layout` ir-sum on S17 and TS11 |
| scan shift through every chain | every chain | partition: 4 chains of 1,392 to 1,393 flops pass; top: 4 core chains of 6,613 to 6,618 flops and the ring chain of 71 pass | `make scan-shift` in the make of S17 and TS11 (R13e, T36) |
| no unknown control output after reset | none | pass (495 clk and 118 ring cycles) | `make xcheck` in the make of S17 and TS11 at commit 36fdc93 |

At the first synthesis of the full RTL (run P0, commit 5966871) the
partition had 57,972 cells and the top's own logic 14,731, against the plan's
19,000 and 10,000. `LANE_MULTIPLIERS` is 6, because three multipliers miss the 720-cycle
bound (specification, section Throughput). The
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
| `make bench` | the twelve bench runs of the top-level testbench on the RTL with Verilator |
| `make ring-bench` | the ring node's unit testbench (reset skew on the handshake words) |
| `make cases`, `make model-test` | regenerate the vectors, test the model |
| `make flow-part`, `make flow-top`, `make flow` | each level from synthesis through floorplan, grid, placement, clock tree, global and detailed routing and the ECO to its GDS, and the partition's LEF and Liberty views from its final database |
| `make flow-part-place` | the partition through placement, with its views from the placed database (what CI runs) |
| `make qru_part-<stage>`, `make qru_top-<stage>` | one stage of one level: synth, floorplan, pdn, place, cts, grt, route, eco, final; in the partition also ecolast, ecocap and ecopath, in that order between eco and final (ecolast: the scan flops that launch a path under the ECO's margin sized up; ecocap: a buffer beside each bank output above 90% of its capacitance limit; each then one more ECO round without setup passes; ecopath: on the setup paths under 0.1 ns, each buffer that drives only another buffer over less than 10 fF taken out and a buffer beside each gate that drives 20 fF or more at a slew of 0.35 ns or more, then one more ECO round); at the top also ecoinput and pinwire, in that order between eco and final (ecoinput: a buffer before each staging-bank input above 90% of its slew limit, then one more ECO round; pinwire: the trunk-rule wires into the partitions' clock pins laid on the pins) |
| `make flow-check` | the floorplan and scan check of both placed levels |
| `make clock-report-part` | the partition's clock insertion, skew, slew and trunk-rule report after its tree |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the project's own checks and the hand-off set (`make -k signoff` makes the hand-off even when an own check fails) |
| `make prove`, `make prove-bad` | the equivalence proof of the rotation generator's normalisation, and its broken twin (Verification, section Proofs) |
| `make scan-shift`, `make xcheck`, `make own-layout` | the own checks: scan shift through every chain, unknown values after reset, and the layout checks (Verification, section Own checks); each has a `-bad` twin |
| `make early` | `signoff run --early` on both levels |
| `make handoff` | the hand-off views of both levels from their final databases and sign-off runs, with a manifest (Integration notes, section Views) |

Results go to `build/`, which may be a link to a cache folder. Each stage
reruns when the content of its inputs changes. `THREADS` sets the thread count
(8 by default), pinned to the CPUs in `FLOW_CPUS`.

The top is placed and routed on views of the partition's routed database
and needs the final views only from its ECO stage on, so the two levels can
run side by side on separate cores, as R12 and T32 did (about 3 h 10 min
from an empty folder to the top's GDS, with sign-off S12 beside the top):

    make flow-part THREADS=12 FLOW_CPUS=0-11
    # once build/qru_part/route.done exists, in a second shell:
    make qru_top-grt THREADS=3 FLOW_CPUS=12-14
    # once the partition has ended:
    make qru_top-route THREADS=6 FLOW_CPUS=9-14
    make flow-top THREADS=8 FLOW_CPUS=7-14

A plain `make flow` runs the same stages one after the other.

## Continuous integration

`.ci/run` runs `make ci`, which runs, each step whether or not the one before
passed:

1. `signoff run signoff/qru_top.toml --only lock,design,bench,coverage,mutants`,
   beside the steps below, since it reads no layout,
2. `make prove prove-bad`: the equivalence proof of the rotation generator's
   normalisation and its broken twin (Verification, section Proofs),
3. `make pin-wires-test`: the pin-wire stage's script on a good case and
   on three cases that must stop it,
4. `make ring-bench`: the ring node's unit testbench,
5. the partition flow through placement and its timing views, which fails on
   an unconstrained endpoint, a constraint that matches nothing, an illegal
   macro or an unconnected supply,
6. `signoff run signoff/qru_part.toml --early` on the placed partition,
7. the floorplan and scan check of the placed partition,
8. `signoff run signoff/qru_top.toml --early` on the top's synthesised netlist.

Step 1 also runs coverage and the mutants. In the CI run at commit 5677c62
they gave 99.8% of lines and 98.8% of branches, and 27 of 30 and 16 of 20
mutants caught, the survivors being those argued in Top-level testbench,
section Mutants; the later runs print only the verdicts and the survivors.

The last CI run passed 8 of 8 steps in a fresh clone of commit bd8d202
with an empty HOME, pinned to two cores at two flow threads
(`THREADS=2 FLOW_CPUS=13-14`, `taskset -c 13-14`), from 18:03 to 18:41
UTC on 2026-12-25 (2,282 s), beside the top's ECO of T36. The top's
mutants left the eight survivors 16, 21, 26, 27, 91, 94, 97 and 100,
argued in Top-level testbench, section Mutants. The commits after it
change records, documents and the README only.

## Open items

- The staging banks' A_CLK leads their capture and write registers by
  0.428 to 0.714 ns and 0.546 to 0.713 ns after T35's tree (T32: 0.65 to
  0.75 ns), against the 0.4 ns that the tree allows (settings of the tree
  stage; Design review, the finding on an SRAM's capture flops and
  A_CLK). The tree stage reports it as a fault and goes on. The tree
  hangs each bank's clock buffer from a net with a free load, and the
  leaves and the levels above them are full (eight loads) near those
  registers, so the nearest free net lies five or six levels up (T35's
  tree log; trials T24, T25c). Sign-off times the read and write paths
  with the early clock and passes them. Probe p20 put a chain of three or
  four `sg13g2_buf_2` before each bank's clock buffer in the tree stage
  (an estimate on placement parasitics): A_CLK then leads by 0.085 to
  0.369 ns, and the top's own skew falls from 1.244 to 0.851 ns, the rest
  being the registers' own spread of 0.698 ns (staging write registers
  from 4.182 ns, the flag array's gated branches to 4.880 ns). A buffer
  before the write gate's clock pin narrows the registers to 0.602 ns,
  but the skew over flops and SRAM pins stays 0.854 ns while each bank
  leads its registers; the flag array's late branches have to come in by
  about 0.15 ns as well. These changes touch the tree script of both
  levels and so need a partition run.
- Top hold: the ECO's second antenna round puts a diode on the clock net
  `clknet_6_48__leaf_clk_regs`, whose rerouted wire grows from 0.116 to
  0.140 pF and slows a leaf buffer by 0.135 ns (probe p11). Since commit
  b143e8f the top's ECO runs a third round where the second leaves
  faults; in T32 it took the flow's view from -0.083 to -0.012 ns on one
  endpoint by sizing three cells (its hold repair stopped within its
  margin, RSZ-0064, with no delay buffer), and sign-off TS7 reads
  +0.050563 ns where TS6 read +0.001369 ns. The route stage also left a
  diode on a leaf net of eight registers (fanout 9 in the flow's own
  check, a fault of every ECO round; sign-off counts diodes as
  capacitance, not fanout).
- The ECO judges its repairs on its own extraction since commit 919d7cb,
  and its view now lies within 0.04 ns of the routed result at the top
  (T31 and T32 round 1: +0.081 ns in its view, +0.043 ns routed), but in the
  partition it is still light: R11's and R12's first round read +0.033 ns and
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
- Partition: a registered decode of `u_seq.size` would remove at its
  cause the worst path before the ECO (`u_seq.size[1]_reg` to
  `u_seq.bank_write_data[200]_reg` through a seven-deep buffer tree, S2's
  worst path too). The layout mends such paths instead: the ECO rounds,
  and `ecopath` for the gates on them that drive long wires and have no
  stronger size.
- Four partition mutants survive (10, 21, 31, 111) and seven top mutants
  (16, 26, 27; 91, 94, 97, 100), each argued in Top-level testbench,
  section Mutants.
- The ECO stage finds nets that its router writes back in pieces on its
  own extraction (`flow/scripts/spef_opens.py`) and routes them again (87
  and 69 nets in R12's two rounds, 112, 79 and 77 in T32's three). The
  router's cause was not found. Most of them are clock trunk nets, and
  their new wires, with those of other trunk nets that the router moved
  on its own, take the partition's trunk share from 95.62% after the
  route stage to 94.85% (probe p12).
- The ECO's timer warns (STA-1652) on internal nodes of nets that share
  their names with the flow's own buffers when it reads the stage's SPEF,
  so the coupling capacitances to those nodes are not read. The flow reads
  the kit's Liberty files (revision 0.1.4) and sign-off the flow scripts'
  platform copies (0.1.3), whose cells are 2 to 4% faster; the flow is the
  more pessimistic of the two (Timing constraints, section Wire model):
  R13e's ECO ends at +0.035 ns on the flow's Liberty, the partition alone
  on the kit's Liberty with S17's netlist and extraction reads the same
  +0.035 ns (probe p21, `part_sta.tcl`), and S17 reads +0.046262 ns.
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
- Partition capacitance at bank outputs: S13 and S14 read
  `u_r_odd.u_macro/A_DOUT[31]` at 64.32 fF against 64 fF. The ECO's
  electrical repair never took that net, and the round's last check
  (`report_check_types -violators` with both corners loaded) and
  `sta::max_capacitance_violation_count` both miss a pin that the
  worst-pin report names VIOLATED (probe p17). The round `ecocap` (commit
  019ba77) puts a buffer beside each bank output above 90% of its limit
  and judges the limits again from the worst-pin reports
  (`flow/scripts/limits_check.tcl`, which fails on R13c's `ecolast.odb`).
  The check inside `eco_round.tcl` is not mended, because that reruns the
  partition's ECO, so the earlier rounds' fault lists can still miss a
  limit.
- Partition ECO: setup repair's rebuffering strings buffers in series
  to isolate loads, each stage routing 20 to 30% slower than the view has
  it, so a pass that strings more than three added buffers in series is
  undone and run again without buffering. That also takes the pass's
  useful buffers: R13's rounds 1 and 2 ended at -0.232 ns on the flow's
  Liberty, and `ecolast` and `ecocap` at -0.216 ns. The round `ecopath`
  then rebuilds the paths under 0.1 ns: it removes buffers that drive
  only another buffer over less than 10 fF and puts an `sg13g2_buf_4`
  beside each gate driving 20 fF or more at 0.35 ns of slew or more
  (R13e: +0.035 ns, Partition routing, section Tenth pass). It reads no
  path above that margin, and it places each new buffer at its driver's
  centre before legalisation.
- `flow/scripts/eco_last.tcl` prints each sized flop's slack multiplied by
  1e9 (the slack is already in ns); the run record gives the true figures.
  Mending the line changes the stage's inputs and reruns it and every
  round after it.
- The pin-wire stage's stops (a patch on the run, a vertical wire of
  another layer at the via, a run too far from the pin) fire on small
  cases (`make pin-wires-test`, a CI step).
- On a case with seven swaps at n = 7 on every tone (probe p18), the
  bench's tone measure, from a tone's eighth joining word to its packet's
  last beat, reads 732 cycles for the first tone of partition 3, over the
  bench's 720, because that packet waits at the shared port behind the
  three other first packets. The specification's measure, a tone's time in
  its partition's sequence, reads 427 cycles there; the specification
  budgets the first tone apart. The bench and the specification differ on
  that case, and the case is not one of the bench's runs.
- Own checks at this commit (in the make of S17 and TS11): `make
  xcheck`, both scan shifts, flat timing, utilization and channels and
  the IR sum pass. The clock check passes every partition instance
  (95.30 to 95.34% on the rule, skew 0.551 ns) and fails the top's own
  clk: trunk share 92.07%, most of the wire off Metal4 and Metal5 on the
  short trunk nets of the flag array's gated branches, and skew 1.298 ns,
  with the staging banks' A_CLK 0.46 to 0.57 ns ahead of the earliest
  flop (see the first open item) and the flops themselves 0.725 ns apart.
  It is not mended; it needs the tree stage changed and both levels laid
  out again.
- `flow/scripts/limits_check.tcl` reads a worst-pin row without a slack
  figure (a fanout row, as at T35's `clkbuf_leaf_92_clk_regs`, whose ninth
  load is an antenna diode) as a report that names no pin. It still
  reports a fault, under the wrong words. Mending it reruns the
  partition's `ecocap` round.
- The ECO's open-wire check (`spef_opens.py`) does not see a pin that the
  extraction leaves out altogether; only the top's `ecoinput` round checks
  for that (`spef_unreached.py`, since commit 128699e). The partition's
  rounds do not; R13d had no such net (probe p19), and S17's parasitics,
  routing and LVS checks pass on R13e.
- Top: the flag array (Floorplan, section Flag array) keeps the lookup off
  the worst path, and its box still holds cells on 65% of its area after
  the tree, most of them the 256 gated branches' clock buffers.

## Release

There is no release 1.0. Both levels give SIGNOFF PASS at this commit (S17
on R13e, TS11 on T36), and `make signoff` made the hand-off set H3
(Integration notes, section Views), but the own clock check fails and
signoff/pending holds its row, so the design is not signed off and no
`--release` run was made.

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

Six changes mend defects that a failing test showed, each with a new
bench run or unit-bench case that fails before it and passes after it:

| commit | level | change | bench run |
|---|---|---|---|
| 3d93cdc | partition | the order-move swap test also needs B > 0 (`qru_rotgen`), with the model and the specification | `swap_b_zero` |
| a823abf | top | a finished tone counts at the handshake of its last beat (`qru_merge`), so a word one edge after a join meets an idle block | `join_end` |
| a823abf | top | the core reports each error once and ERROR is kept in the ring node alone | `error_w1c` |
| a823abf | top | the command and status words have no reset and carry the handshake level they belong to | `reset_skew` |
| b69d673 | top | the core's side of the ring handshake takes the ring reset, released on clk by its own synchroniser, and not the core reset, so a core reset makes the ring count no unanswered round | ring node unit bench (`make ring-bench`), cases 3 and 4 and the round monitor |
| b69d673 | top | the start's n and L have no reset, so a ring reset at the edge that sends a start sends it with its own n and L or not at all | ring node unit bench, case 5 |
