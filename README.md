# Micrometeor-QRU

Micrometeor-QRU is the joining-line QR-update engine of an 8-port G.fast
vectoring chip with nonlinear precoding. When a line joins a vectored group of
up to seven lines, it extends the QR factors of the channel matrix for each of
256 tones (every eighth tone of the 106 MHz profile) and sends the new Q, R
and precoding order to the precoder. It is built on IHP SG13G2 for a 15-year,
125 C junction grade at 105.984 MHz, as a top level (`qru_top`) with four
identical hardened partitions (`qru_part`, one per tone residue mod 4) and 18
single-port 1024x64 SRAMs.

![Routed top level](runs/qru_top-route.png)

![Routed partition](runs/qru_part-route.png)

The design is **not signed off**. The partition runs from RTL through
placement, clock tree, global and detailed routing to GDS with the
project's flow (`make flow-part`), and through one whole `signoff run`
(S1), whose misses stand in signoff/pending and below. The top runs
through clock tree, global and detailed routing to its GDS (T18), and its
sign-off run has not been made yet. The RTL
is frozen at commit afb288f, the last change to `rtl/`.

## Targets and results

Each figure names the run that made it. Runs are listed in the run table
([Runs](runs/README.rst)). Figures from `signoff run` use parasitics
extracted from the final layout with the kit's nominal rules, taken 12%
up and down for the slow and fast corners.

| target | limit | measured | run |
|---|---|---|---|
| cycles for a 256-tone 7-to-8 join | at most 47,000 | 24,001 | bench `test=workload` (`make bench`, commit 5a7600e); sign-off S1 the same |
| cycles per tone and partition | at most 720 | 683 | same runs |
| partition setup slack, every mode and corner | 0 | -0.805 ns at func slow, 186 of 11,707 endpoints (miss, signoff/pending) | S1 |
| partition hold slack | 0 | +0.023 ns (fast) | S1 |
| partition slew, capacitance, port buffers | Liberty and SDC limits | 147 pins over 1.5 ns, bank outputs up to 86.85 fF of 64 fF, 165 ports unbuffered (miss, signoff/pending) | S1 |
| partition DRC, LVS, antennas, routing | clean | 0 DRC violations, LVS and antennas pass | S1 |
| partition clock: insertion (aim 2.4 ns), spread (aim 0.35 ns) | | 2.065 ns mean latency, 0.332 ns skew, 66 ps slew (slow) | S1 |
| partition utilization (standard cells over core less banks) | 52% aim | 56.8% routed (53.0% at placement) | S1, F4r |
| partition static IR drop | 2% | 0.04%, supplies ideal at its TopMetal1 pins | S1 |
| partition power, workload | | 50.6 mW | S1 |
| synthesised cells, partition | at most 57,000 (1.5 x 38,000) | 60,307 without buffers and ties (miss, signoff/pending) | S1 |
| synthesised cells, top's own logic | at most 30,000 (1.5 x 20,000) | 14,697 without buffers and ties | T8 |
| channel between partitions | at most 30 um | 29.8 um | top floorplan |
| top aspect ratio | about 1.6:1 | 1.53:1 (spine raised to 600 um, Floorplan, section Top level) | top floorplan |
| top placement (8 threads, 600 um spine) | | 23,541 cells, WNS -0.172 ns (placement estimate) | T18 (`make flow-top`) |
| top clock tree and hold | 0 | hold +0.120 ns slow, +0.041 ns fast after 741 hold cells; setup -0.131 ns (placement estimate) | T18 |
| top global route | no overflow | 0 after 9 extra rounds; setup -0.996 ns (route estimate) | T18 |
| top detailed route and GDS | clean | 0 router violations after three antenna rounds (42, 4 and 1 nets), GDS written with the partition's | T18 |
| top sign-off | every check | not run in this session; the GDS came too late for a run of it | |
| flat clock, trunk share, IR drop added, flat timing | 5.1 ns, 0.7 ns, 95%, 3% | not measured yet: they read the top's sign-off outputs | |
| scan shift through every chain | every chain | partition: 4 chains of 1,392 to 1,393 flops pass; top: 4 core chains of 6,594 to 6,599 flops and the ring chain of 78 pass | `make scan-shift` on the final netlists of R1 and T18 |
| no unknown control output after reset | none | pass (495 clk and 118 ring cycles) | `make xcheck` |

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
| `make scan-shift`, `make xcheck`, `make own-layout` | the own checks: scan shift through every chain, unknown values after reset, and the layout checks (Verification, section Own checks); each has a `-bad` twin |
| `make early` | `signoff run --early` on both levels |

Results go to `build/`, which may be a link to a cache folder. Each stage
reruns when the content of its inputs changes. `THREADS` sets the thread count
(8 by default), pinned to the CPUs in `FLOW_CPUS`.

## Continuous integration

`.ci/run` runs `make ci`, which runs, each step whether or not the one before
passed:

1. `signoff run signoff/qru_top.toml --only lock,design,bench,coverage,mutants`,
2. the partition flow through placement and its timing views, which fails on
   an unconstrained endpoint, a constraint that matches nothing, an illegal
   macro or an unconnected supply,
3. `signoff run signoff/qru_part.toml --early` on the placed partition,
4. the floorplan and scan check of the placed partition,
5. `signoff run signoff/qru_top.toml --early` on the top's synthesised netlist.

Step 1 also runs coverage (99.8% of lines and 98.6% of branches,
`signoff run signoff/qru_top.toml --only coverage`) and the mutants (26 of 30
and 16 of 20 caught, see Top-level testbench, section Mutants).
A CI run took 21 minutes in a fresh clone with an empty HOME (commit
aa44acb), just over the 20-minute aim, mostly the partition's timing-driven
placement (about 11 minutes) and the mutants (about 8 minutes).

## Open items

- Partition setup (-0.805 ns) and electrical limits (slew, bank output
  load, port buffers), from sign-off run S1. The ECO stage repairs setup on
  extracted parasitics, but its detailed router misread the routed database
  in a new session (runs E1 to E3, Partition routing), so it is kept out of
  the chain. The flow puts no buffer on ports yet.
- The partition's synthesised size is over the sign-off size bar.
- runs/signoff.csv has no row yet (sign-off check record).
- Three of the five mutants that survived the partition's draw change no
  specified port behaviour, and four of the top's survive (Top-level
  testbench, section Mutants). The partition's mutant check has not been
  run again since the run short_reset was added.
- The top's aspect ratio is 1.53:1 against about 1.6:1, since the spine
  was raised to 600 um for routing.
- The own layout checks (flat timing, flat clock, utilization and channels,
  IR drop added) have run only on development inputs so far.
- The top's sign-off run and the own layout checks on the final outputs
  are still to come. The top's GDS and netlist are built (T18).

## RTL freeze

The RTL is frozen at commit afb288f. Both outlines are fixed with it
(Specification, section Outlines). From here an RTL change needs a reason
from a report, a review or a failing test.
