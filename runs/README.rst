Runs
====

Every run of the flow that decided something is listed here, failed ones
too. Partition runs are named P or F, top runs T. The folder is the build
folder the run wrote, so a run is repeated with ``make <target>
BUILD=<folder>`` at its commit. Timing is the slow corner with the grade
derates and 0.3 ns of uncertainty, on placement-estimated wires and ideal
clocks. Hold, global-route overflow and DRC are not measured before the
clock tree and routing, and read n/a.

.. list-table::
   :header-rows: 1

   * - run
     - level and commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells, utilization
     - record
   * - P0a
     - qru_part, 5966871 at 1980 x 1040 um
     - global placement stopped (GPL-0301, 112.7% utilization)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 57,972 synthesised
     - this table
   * - P0
     - qru_part, 5966871 at 2400 x 1280 um
     - placement
     - -5.752
     - -8,106.1
     - n/a
     - n/a
     - n/a
     - 67,574, 51.9%
     - qru_part-rtl-timing.rst
   * - P1
     - qru_part, lane products split (not kept)
     - placement
     - -4.666
     - -3,442.7
     - n/a
     - n/a
     - n/a
     - 68,523, 50.6%
     - qru_part-rtl-timing.rst
   * - P2
     - qru_part, 8a15cbd
     - placement
     - -5.505
     - -3,408.6
     - n/a
     - n/a
     - n/a
     - 66,030, 49.3%
     - qru_part-rtl-timing.rst
   * - F1
     - qru_part, 77b7bcf with flow 4134d3f
     - placement
     - +0.027
     - 0
     - n/a
     - n/a
     - n/a
     - 70,534, 51.1%
     - qru_part-place-closure.rst
   * - F2
     - qru_part, F1 with tie repair after global placement
     - placement, stopped
     - -120 at repair start
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - qru_part-place-closure.rst, qru_part-place-ties.rst
   * - F3
     - qru_part, one tie cell per pin from synthesis
     - placement
     - -52.854
     - -323,810
     - n/a
     - n/a
     - n/a
     - 66,189, 48.9%
     - qru_part-place-ties.rst
   * - F4
     - qru_part, F3 with rebuffer chains removed by name
     - placement
     - +0.060
     - 0
     - n/a
     - n/a
     - n/a
     - 76,470, 53.0%
     - qru_part-place-ties.rst
   * - T1
     - qru_top on the real partition views, 5966871
     - placement
     - -0.812
     - -2.457
     - n/a
     - n/a
     - n/a
     - 19,886, 28.4%
     - qru_top-place.rst
   * - T7
     - qru_top, 37b6d40
     - placement
     - -0.340
     - -1.125
     - n/a
     - n/a
     - n/a
     - 23,329, 30.6%
     - qru_top-place.rst
   * - F4r
     - qru_part, repeat of F4 in build/qru_part at 5a7600e
     - placement
     - +0.060
     - 0
     - n/a
     - n/a
     - n/a
     - 76,470, 53.0%
     - this table (identical to F4)
   * - T8
     - qru_top on F4r's views, 5a7600e
     - placement
     - +0.057
     - 0
     - n/a
     - n/a
     - n/a
     - 23,502, 30.7%
     - this table
   * - C5
     - qru_part clock tree on F4, 150aeeb
     - clock tree (stage fails on setup)
     - -0.029
     - n/a (7 endpoints)
     - +0.114 slow, +0.047 fast
     - n/a
     - n/a
     - 2,094 hold buffers added
     - qru_part-cts.rst (runs C1 to C7)
   * - G1
     - qru_part global route on C5, with setup repair
     - global route, stopped after 20 minutes in setup repair
     - -0.959 (route estimate)
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - qru_part-route.rst
   * - G4
     - qru_part global route on C5, hold only, b18bc50 to dc117b7
     - global route
     - -0.959 (route estimate)
     - n/a
     - +0.193 slow, +0.046 fast
     - 0
     - n/a
     - 226 hold buffers, 191 diodes
     - qru_part-route.rst (runs G1 to G4)
   * - R1
     - qru_part detailed route on G4
     - detailed route, 66 minutes
     - -0.558 (extracted, nominal RC)
     - -66.4
     - -0.001 fast
     - n/a
     - 0
     - 0 antenna nets
     - qru_part-route.rst
   * - E1 to E3
     - qru_part ECO on R1
     - ECO repair, then the router failed (DRT-1010, then 700,000 violations)
     - +0.003 after repair, not routed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - qru_part-route.rst
   * - S1
     - qru_part sign-off of R1, b26fbf1
     - signoff run, whole (90 minutes)
     - -0.805 (func slow, max RC)
     - n/a
     - +0.023 fast
     - n/a
     - 0
     - 80,372, 56.8%
     - qru_part-signoff.rst
   * - F5, C6, G5
     - qru_part second pass, 2380b0c (port buffers, margins, setup repair by sizing at global route)
     - placement, clock tree, global route
     - +0.060 (F5), -0.006 (C6), -0.671 (G5, route estimate)
     - n/a
     - +0.095 slow, +0.045 fast (G5)
     - 0
     - n/a
     - 76,648 placed, 53.1% (F5)
     - qru_part-route.rst, section Second pass
   * - R2
     - qru_part detailed route on G5
     - detailed route and GDS, 75 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 22 antenna nets, then 0
     - qru_part-route.rst, section Second pass
   * - S2
     - qru_part sign-off of R2, 5f62d89
     - signoff run, whole (97 minutes), recorded
     - -0.515 (func slow, max RC)
     - -4.344
     - +0.012 fast
     - n/a
     - 0
     - 80,567, 57.4%
     - qru_part-signoff.rst, section Second run
   * - F6, C7 (G6)
     - qru_part trial on e2c537d: no buf_1 in repair, 35% slew margin
     - clock tree, stopped on hold
     - +0.068 (F6), +0.066 (C7)
     - n/a
     - -0.105 slow, -0.050 fast (C7)
     - n/a
     - n/a
     - 76,255 placed, 53.8% (F6)
     - qru_part-route.rst, section Trial G6
   * - C8, G7
     - qru_part trial G6 with electrical repair ahead of hold in the tree stage
     - global route
     - +0.066 (C8), -0.571 (G7, route estimate)
     - n/a
     - +0.011 slow, +0.010 fast (G7)
     - 0
     - n/a
     - n/a
     - qru_part-route.rst, section Trial G7
   * - E4 to E6
     - qru_part ECO trials on R2, branch eco-stage
     - first pass of the router (E4), DRT-1010 (E5), 177,060 violations at 30% of the first pass (E6)
     - -0.743 (E5, E6, extracted, max RC)
     - -240.6 (E5, E6)
     - -0.004 fast (E5, E6)
     - n/a
     - 187 after the first pass (E4)
     - 10 nets rerouted (E4)
     - qru_part-route.rst, section ECO on R2
   * - E7
     - qru_part ECO on R2, b6062da
     - ECO repair and first route (79 minutes), antenna round not finished
     - +0.029 (repair)
     - n/a
     - +0.050 (repair)
     - n/a
     - 0 after 7 passes
     - 888 cells changed, 1,530 nets rerouted, 19 antenna nets
     - qru_part-route.rst, section ECO on R2
   * - T20a
     - qru_top third pass trial, before dd759fb, on R2's original views
     - global route
     - +0.09 (placement's global route), -1.737 (route estimate)
     - n/a
     - +0.109 slow, +0.050 fast (route estimate)
     - 0
     - n/a
     - repeaters along routes round the south partitions
     - qru_top-route.rst, section Third pass
   * - T20
     - qru_top third pass on R2's derated views, dd759fb to fdaa50f
     - global route, stopped (GRT-0116, then GRT-0232 three times)
     - -0.602 (tree), -0.681 (route estimate, scan_en)
     - n/a
     - +0.113 slow, +0.041 fast (tree)
     - not cleared
     - n/a
     - 756 hold cells at the tree
     - qru_top-route.rst, section Third pass
   * - T20A
     - qru_top T20 with adjustments of 30/10/5/0%, b03bd44
     - global route; detailed route running at the end of the session
     - -0.07 func, -0.66 scan_en (route estimate)
     - -3.17
     - +0.195 slow, +0.049 fast (route estimate)
     - 0 (4 extra iterations)
     - n/a
     - n/a
     - qru_top-route.rst, section Third pass
   * - R3
     - qru_part trial, branch part-r3
     - global route, stopped on EST-0104
     - -0.986 (route estimate, after the full pass)
     - -33.5
     - +0.154 slow, +0.029 fast (tree)
     - 0
     - n/a
     - 1,924 hold cells at the tree
     - qru_part-route.rst, section Trial R3
   * - S3
     - qru_part sign-off of R2, d80711a
     - signoff run, whole, recorded
     - -0.515 (func slow, max RC)
     - -4.344
     - +0.012 fast
     - n/a
     - 0
     - 80,567, 57.4%
     - qru_part-signoff.rst, section Third run
   * - TS2
     - qru_top sign-off of T19, 604b721
     - signoff run, whole (45 minutes, extra rules left out), recorded
     - -1.778 (func slow, max RC)
     - -45.25
     - +0.048 fast
     - n/a
     - 0
     - 26,717 placed
     - qru_top-signoff.rst, section Second run
   * - T18
     - qru_top on the views of R1, 1ddc3fa (make flow-top)
     - detailed route and GDS
     - -0.996 (route estimate, before detailed routing)
     - n/a
     - +0.149 slow, +0.032 fast (route estimate)
     - 0
     - 0
     - 23,541 placed, spine 600 um
     - qru_top-route.rst
   * - TS1
     - qru_top sign-off of T18, 51f019f
     - signoff run, whole (42 minutes, extra rules left out), recorded
     - -2.221 (func slow, max RC)
     - -205.9
     - +0.079 fast
     - n/a
     - 0
     - 26,572 placed
     - qru_top-signoff.rst
   * - T19
     - qru_top second pass on the views of R1, 2380b0c
     - detailed route and GDS, 3 hours 10 minutes
     - +0.121 (placement), -0.121 (route estimate)
     - n/a
     - +0.115 slow, +0.046 fast (route estimate)
     - 0
     - n/a
     - 23,718 placed
     - qru_top-route.rst, section Second pass
   * - T9 to T17
     - qru_top in scratch folders on the views of C5
     - clock tree and global route
     - -0.708 (route estimate, T17)
     - n/a
     - +0.173 slow, +0.048 fast (T17)
     - 80,810 (T11) to 0 (T15 on)
     - n/a
     - spine 420 to 600 um
     - qru_top-route.rst
   * - E8
     - qru_part ECO on R2 in the chain, 840fa10, 4 threads
     - ECO first route (0 violations, 41 minutes), ended with the machine in its antenna round
     - -0.743 (R2 extracted, max RC, flow mode)
     - n/a
     - -0.004 fast (R2 extracted)
     - n/a
     - 0 after the first route
     - 888 cells changed, 1,360 nets rerouted, 19 antenna nets
     - qru_part-route.rst, section ECO in the chain
   * - T21
     - qru_top, T20A's detailed route repeated, 729e430
     - detailed route, ended with the machine after two passes
     - n/a
     - n/a
     - n/a
     - n/a
     - 37,460 and 17,955 (as T20A)
     - n/a
     - qru_top-route.rst, section Third pass
   * - N1
     - qru_part trial, branch part-next (dead scan-output ties removed), 6 threads
     - placement and views from placement
     - +0.060
     - 0
     - n/a
     - n/a
     - n/a
     - 76,644, 53.1% (4 tie cells fewer than R4)
     - this table
   * - R4
     - qru_part, 9b7390a (views at 182f5f5), ``make flow-part`` in an empty folder
     - ECO, GDS and views (11,505 s of stages, 3 hours 12 minutes)
     - -0.679 after the ECO (extracted, max RC, flow mode); -0.519 on the same path before it
     - -10.08
     - -0.002 fast after the ECO
     - 0 (as G5)
     - 0 after the ECO's antenna round
     - 76,648 placed, 53.1%; 23 slew pins after the ECO
     - qru_part-route.rst, section ECO in the chain
   * - T22p
     - qru_top trial on the views from placement, 9b7390a, 7 threads
     - clock tree, stopped (DPL-0036)
     - +0.146 (placement)
     - 0
     - n/a
     - n/a
     - n/a
     - 23,983 placed, 2,304 delay buffers at the tree
     - qru_top-route.rst, section Third pass
   * - T22r
     - qru_top on R4's views from its routed database, 182f5f5, 7 threads
     - global route; detailed route stopped after its first pass
     - +0.135 (placement), -0.519 (tree), -0.719 (route estimate, flow-only scan_en), -0.00 on u_part2/rst_n
     - -2.59
     - +0.090 slow, +0.020 fast (route estimate)
     - 0 (3 extra iterations)
     - 36,860 after the first pass (T20A 37,460)
     - 23,986 placed, 699 hold cells at the tree
     - qru_top-route.rst, section Third pass
   * - S4
     - qru_part sign-off of R4, 182f5f5
     - signoff run, whole (3,714 s), recorded; SIGNOFF FAIL
     - -0.498 (func slow, max RC, on open clock nets)
     - -4.141
     - +0.043 fast
     - n/a
     - 124 min-area points; 65 open clock nets (LVS, routing, parasitics)
     - 23 slew pins, 2 drivers over 300 fF
     - qru_part-signoff.rst, section Fourth run
   * - E10
     - qru_part ECO on R4's route, 409d3bc, 7 threads
     - ECO with open-net rounds, GDS
     - -0.710 after the ECO (extracted, func mode); -0.689 before it
     - n/a
     - -0.000 fast (1 endpoint)
     - n/a
     - 0; 65 open nets after the first route, 0 after one round
     - 707 cells changed, 1,087 nets rerouted; 23 slew pins
     - qru_part-route.rst, section ECO in the chain
   * - S5p
     - qru_part partial sign-off of E10, 409d3bc
     - signoff run --only parasitics, routing, lvs, slack, electrical, antenna (963 s)
     - -0.528 (func slow, max RC)
     - -4.816
     - +0.056 fast
     - n/a
     - routing, LVS, parasitics and antennas pass; DRC not run
     - 23 slew pins, 1 driver over 300 fF
     - qru_part-signoff.rst, section Partial run on E10
   * - R5
     - qru_part, 4b35bc4, ``make flow-part THREADS=8 FLOW_CPUS=0-7`` in a copy of R4's folder
     - ECO (one round, open-net rounds), GDS and views; stages before the ECO reused from R4
     - -0.710 after the ECO (extracted, func mode); -0.689 before it
     - n/a
     - -0.000 fast (1 endpoint)
     - n/a
     - 0; 65 open nets after the first route, 0 after one round
     - 707 cells changed, 1,087 nets rerouted; 23 slew pins (as E10)
     - qru_part-route.rst, section Third pass
   * - S5
     - qru_part sign-off of R5, 4b35bc4
     - signoff run, whole (5,497 s), recorded; SIGNOFF OPEN (27 pass)
     - -0.528 (func slow, max RC)
     - -4.816
     - +0.056 fast
     - n/a
     - DRC, LVS, routing, antennas pass
     - 23 slew pins, 1 driver over 300 fF; power 50.73 mW
     - qru_part-signoff.rst, section Fifth run
   * - X1
     - qru_part trial, second ECO round on E10's database, 021b524, 4 threads
     - ECO round with open-net rounds
     - -0.569 after the round (extracted, func mode); -0.710 before it
     - -6.73
     - +0.041 fast
     - n/a
     - 0; 57 open nets after the first route, 0 after one round
     - 60 cells changed, 148 nets rerouted; 2 slew pins
     - qru_part-route.rst, section Third pass
   * - R6
     - qru_part, 0f2e528 (normalisation tree, hold repair last at the tree, two-round ECO), ``make flow-part THREADS=8 FLOW_CPUS=7-14`` in an empty folder
     - ECO (two rounds), GDS and views (15,994 s of stages)
     - -0.110 (placement), +0.064 (tree), -0.536 (route estimate), -0.170 after the ECO (flow extraction and Liberty)
     - n/a
     - +0.103 slow, -0.045 fast after the ECO (flow)
     - 0
     - 0; 87 and 70 open nets mended in the two rounds
     - 76,536 placed, 53.1%; 1 slew pin after the ECO
     - qru_part-route.rst, section Third pass
   * - S6p
     - qru_part partial sign-off of R6, 0f2e528
     - signoff run --only parasitics, routing, lvs, slack, electrical, antenna (1,533 s)
     - +0.124 (func slow, max RC)
     - 0
     - +0.040 fast
     - n/a
     - routing, LVS, parasitics and antennas pass; DRC not run
     - 1 slew pin 3.5 ps over
     - qru_part-signoff.rst, section Partial run on R6
   * - S6
     - qru_part sign-off of R6, 0f88781
     - signoff run, whole (4,050 s), recorded; SIGNOFF OPEN (28 pass, electrical open)
     - +0.124 (func slow, max RC)
     - 0
     - +0.040 fast
     - n/a
     - DRC, LVS, routing, antennas pass
     - 1 slew pin 3.5 ps over; power 51.29 mW
     - qru_part-signoff.rst, section Sixth run
   * - T23
     - qru_top on R5's views, 4b35bc4 (``make flow-top``, 8 threads)
     - detailed route, stopped in its tenth pass
     - +0.140 (placement), -0.312 (tree, flow mode), -0.174 (route estimate, flow-only scan_en), +0.02 on functional paths
     - n/a
     - +0.168 slow, -0.022 fast (route estimate)
     - 0
     - 36,859 after the first pass, 1,584 after the ninth
     - 23,988 placed, 741 hold cells at the tree
     - qru_top-route.rst, section Third pass
   * - T23r
     - probe: T23's detailed route repeated from its global-route database, 6 threads
     - two passes of detailed route
     - n/a
     - n/a
     - n/a
     - 0
     - 36,859 and 17,889 (T23's counts); 85% of pass 2's markers under the staging banks
     - n/a
     - qru_top-route.rst, section Fourth pass
   * - R7 (first start)
     - qru_part ECO on R6's routed database, e72239d
     - ECO round 1, stopped in setup repair (GRT-0703)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - qru_part-route.rst, section Fourth pass
   * - P3
     - probe on R7's ``route.odb``: the ECO's repair with placement-estimated changed nets and no buffer removal, 1beba08
     - repair before routing
     - +0.038 (estimate)
     - n/a
     - +0.050 fast, +0.144 slow (estimate)
     - n/a
     - n/a
     - 0 slew pins (estimate)
     - qru_part-route.rst, section Fourth pass
   * - R7
     - qru_part ECO and views on R6's routed database, 1beba08, ``make flow-part THREADS=8 FLOW_CPUS=0-7``
     - ECO round 1 routed (51 min), stopped with the machine; build lost
     - n/a
     - n/a
     - n/a
     - n/a
     - 6 bank drivers sized, 344 cells changed, 448 nets rewired, 87 open nets mended
     - n/a
     - qru_part-route.rst, section Fourth pass
   * - T24
     - qru_top trial on R6's views, 84e77a3 with the bank feeder search to six levels (c5749c2), tree and routes by hand, 7 threads
     - detailed route clean, first antenna reroute stopped in its fourth pass
     - +0.156 (placement), +0.011 (tree), -0.191 (route estimate, rst_n into the partitions)
     - n/a
     - +0.069 / +0.046 (tree), +0.052 / +0.049 (route estimate)
     - 0
     - 0 after 17 passes (26,834 after the first); 63 antenna nets
     - 24,210 placed, 21.4%, 607 hold cells; bank A_CLK leads 0.77 to 1.01 ns (fault)
     - qru_top-route.rst, section Fourth pass
   * - R8
     - qru_part, f4feacf, ``make flow-part THREADS=12 FLOW_CPUS=0-11`` in an empty folder
     - ECO (two rounds), GDS and views (5,203 s of stages)
     - -0.110 (placement), +0.064 (tree), -0.536 (route estimate), -0.636 (route, extracted), -0.016 after the ECO (flow extraction and Liberty)
     - n/a
     - +0.149 slow, +0.050 fast after the ECO (flow)
     - 0
     - 0; 87 and 69 open nets mended in the two rounds
     - 76,536 placed, 53.1%; 7 bank drivers sized; 0 slew pins after the ECO
     - qru_part-route.rst, section Fourth pass
   * - T25c
     - qru_top trial on R8's routed views (``PART_VIEW_SOURCE=route``), f4feacf, 3 threads
     - clock tree
     - +0.165 (placement), +0.042 (tree)
     - n/a
     - +0.063 / +0.048 (tree)
     - n/a
     - n/a
     - 24,205 placed, 21.4%, 628 hold cells; bank A_CLK leads 0.57 to 0.88 ns (fault)
     - qru_top-route.rst, section Fourth pass

   * - S8
     - qru_part sign-off of R8, f068a4e (``signoff run signoff/qru_part.toml --record -j 7``)
     - signoff run, whole (2,309 s), recorded; SIGNOFF PASS (29 pass)
     - +0.115 (func slow, max RC)
     - 0
     - +0.064 fast
     - n/a
     - DRC, LVS, routing, antennas pass
     - 0 slew pins; power 51.30 mW; mutants: survivors 10, 21, 31, 111
     - qru_part-signoff.rst, section Eighth run
   * - T25
     - qru_top on R8's views, f068a4e, ``make flow-top THREADS=8 FLOW_CPUS=0-7`` (one build with R8)
     - detailed route clean after 12 passes, first antenna reroute running when recorded
     - +0.156 (placement), +0.030 (tree), -0.087 (route estimate)
     - n/a
     - +0.067 / +0.047 (tree), +0.095 / +0.046 (route estimate)
     - 0
     - 26,137 after the first pass, 0 after the twelfth; 73 antenna nets
     - 24,211 placed; bank A_CLK leads 0.56 to 0.86 ns (fault)
     - README, open items
   * - R9
     - qru_part, 751de0e (flow inputs as at 6fb8cfe), ``make flow-part THREADS=12 FLOW_CPUS=0-11`` in an empty folder, ``/var/cache/qru/build-r9``
     - ECO (two rounds), GDS and views (12,835 s of stages on a slower machine)
     - -0.110 (placement), +0.064 (tree), -0.536 (route estimate), -0.016 after the ECO (flow extraction and Liberty): R8's figures
     - n/a
     - +0.149 slow, +0.050 fast after the ECO (flow)
     - 0
     - 0; 87 and 69 open nets mended in the two rounds
     - 76,536 placed, 53.1%; 7 bank drivers sized; 0 slew pins after the ECO
     - qru_part-route.rst, section Fourth pass (end)
   * - T26
     - qru_top on R9's implementation views, 6fb8cfe, ``make qru_top-route THREADS=8 FLOW_CPUS=7-14`` (one build with R9)
     - detailed route clean after antenna rounds of 74, 9 and 0 nets (10,801 s); ECO round 1 routing at 57 violations in its eighth pass when the session ended
     - +0.165 (placement), +0.043 (tree), -0.06 (route estimate, flow-only scan_en; functional +0.09), -1.285 (routed, flow extraction at sign-off's RC, 124 endpoints)
     - n/a
     - +0.071 / +0.046 (tree), +0.117 / +0.050 (route estimate)
     - 0
     - 26,463 after the first pass, 0 after the fourteenth; 0 after the antenna rounds
     - 24,205 placed, 21.4%; bank A_CLK leads 0.57 to 0.88 ns (fault); 118 slew pins routed
     - qru_top-route.rst, section Fifth pass
   * - S9
     - qru_part sign-off of R9, 6fb8cfe (``signoff run signoff/qru_part.toml --record -j 6``)
     - signoff run, whole (5,104 s), recorded; SIGNOFF PASS (29 pass)
     - +0.115 (func slow, max RC)
     - 0
     - +0.064 fast
     - n/a
     - DRC, LVS, routing, antennas pass
     - 0 slew pins; power 51.305 mW; S8's figures and survivors
     - qru_part-signoff.rst, section Ninth run
   * - T27
     - qru_top with eight copies of the flag-lookup select, commit that adds them (flow inputs of the partition as R9, partition stages copied from R9's folder), ``make qru_top-route THREADS=7 FLOW_CPUS=8-14``, ``/var/cache/qru/build-t27``
     - detailed route clean after antenna rounds of 83, 11 and 1 nets (8,280 s, 3,649,943 um); one-round ECO (settings of 867232d, 2,420 s): -0.910 ns, hold -0.056 ns, 17 slew pins, 19 antenna nets; GDS
     - +0.123 (placement), -0.101 (tree), -0.018 (route estimate, flow-only scan_en; functional +0.05)
     - n/a
     - +0.067 / +0.047 (tree), +0.050 / +0.045 (route estimate)
     - 18 gcells over by one track, under the staging banks
     - 29,945 after the first pass, 0 after the fourteenth; 0 after the antenna rounds
     - 24,675 placed, 21.7%; bank A_CLK leads 0.63 to 0.88 ns (fault)
     - qru_top-route.rst, sections Sixth and Seventh pass
   * - TS3
     - qru_top sign-off of T27 with S9, 6acc114 (``signoff run signoff/qru_top.toml --record -j 13``)
     - signoff run, whole (2,290 s), recorded; SIGNOFF FAIL (25 pass; antenna failed; routing, slack, electrical, levels open)
     - -0.7925 (func slow, max RC, 96 endpoints)
     - -29.47
     - +0.044 fast
     - n/a
     - DRC and LVS pass; 5 Metal4 clock-net shorts into partition obstructions; 19 antenna nets
     - 17 slew pins (worst 1.773 ns); power 238.0 mW
     - qru_top-signoff.rst, section Third run
   * - S10
     - qru_part sign-off of R9, 96320b7 (``signoff run signoff/qru_part.toml --record -j 6``, R9's stages copied to ``/var/cache/qru/build-t28``)
     - signoff run, whole (5,144 s), recorded; SIGNOFF PASS (29 pass)
     - +0.115 (func slow, max RC)
     - 0
     - +0.064 fast
     - n/a
     - DRC, LVS, routing, antennas pass
     - 0 slew pins; power 51.305 mW; S9's figures and survivors
     - qru_part-signoff.rst, section Tenth run
   * - T28
     - qru_top with the flag array placed by the floorplan and the flow-only margins, f79f1a2 (route) and 2426403 (ECO settings), partition stages copied from R9's folder, ``make qru_top-route THREADS=8 FLOW_CPUS=7-14`` then ``make flow-top THREADS=14 FLOW_CPUS=1-14``, ``/var/cache/qru/build-t28``; trials T28a and T28b before it
     - detailed route clean after antenna rounds of 70, 5 and 1 nets (5,801 s beside a stray route of T28b, 3,410,806 um); two-round ECO (2,212 s): +0.120 ns, hold +0.047 ns (flow mode), 0 slew pins, 2 antenna nets; GDS
     - +0.138 (placement), +0.062 (tree, flow mode), +0.052 (route estimate, flow mode), -0.279 (routed, before the ECO)
     - n/a
     - +0.117 / +0.042 (tree), +0.051 / +0.049 (route estimate)
     - 0
     - 19,786 after the first pass, 0 after the twelfth; 0 after the antenna rounds
     - 24,332 placed, 21.3%; flag array box 65% after the tree; bank A_CLK leads 0.54 to 0.75 ns (fault)
     - qru_top-route.rst, section Eighth pass
   * - TS4
     - qru_top sign-off of T28 with S10, 2426403 (``signoff run signoff/qru_top.toml --record -j 13``)
     - signoff run, whole (2,191 s), recorded; SIGNOFF FAIL (25 pass; slack and levels failed on stale pending rows only; routing, antenna, electrical open)
     - +0.2418 (func slow, max RC)
     - 0
     - +0.0939 fast
     - n/a
     - DRC and LVS pass; 10 Metal4 shorts at the partitions' clock pins; 2 antenna nets
     - 0 slew pins; 3 bank data outputs over 64 fF (worst 71.24 fF); power 236.3 mW
     - qru_top-signoff.rst, section Fourth run
   * - TS4b
     - slack, levels, electrical, antenna and routing of T28 again with the updated signoff/pending, ``--out /var/cache/qru/build-t28/signoff-ts4b``
     - not a sign-off; slack and levels PASS, the other three OPEN under their rows
     - +0.2418
     - 0
     - +0.0939 fast
     - n/a
     - as TS4
     - as TS4
     - qru_top-signoff.rst, section Fourth run
   * - T29a
     - qru_top trial with the bank capture registers under their data pins, cd641f3, R9's partition stages copied, ``make qru_top-grt THREADS=6 FLOW_CPUS=9-14``, ``/var/cache/qru/build-t29``
     - floorplan to global route; not routed
     - +0.262 (placement), +0.083 (tree, flow mode), +0.044 (route estimate, flow mode)
     - n/a
     - +0.124 / +0.044 (tree), +0.060 / +0.037 (route estimate)
     - 0
     - n/a
     - 24,217 placed, 21.2%; data outputs' registers 31.4 um from their pins at most; bank A_CLK leads 0.66 to 0.74 ns (fault)
     - qru_top-route.rst, section Ninth pass
   * - T29
     - qru_top, 49d2817, T29a continued, R9's partition stages copied, ``make flow-top THREADS=7 FLOW_CPUS=8-14``, ``/var/cache/qru/build-t29``
     - final GDS
     - -0.742 routed, -0.467 after the ECO (flow mode, slow, extraction at sign-off's RC)
     - n/a
     - -0.052 fast after the ECO (flow mode)
     - 0
     - route clean after 13 passes; 0 slew pins and 9 antenna nets after the ECO
     - wire 3.40 m; route 6,756 s, ECO 4,092 s
     - qru_top-route.rst, section Tenth pass
   * - TS5a
     - slack, electrical, antenna and routing of T29 with S10, ``--only slack,electrical,antenna,routing -j 4 --out /var/cache/qru/build-t29/signoff-ts5a``
     - not a sign-off; electrical passes (its pending row is removed), slack FAIL, antenna and routing OPEN
     - -0.32516
     - -9.225
     - +0.08713
     - n/a
     - 10 Metal4 shorts at the partitions' clock pins; clk open from port to root buffer
     - wire 3,417,600 um
     - qru_top-signoff.rst, section Fifth run (partial)
   * - R10
     - qru_part, 814760a (clock pin 0.40 um wide), R9's synthesis copied, ``make qru_part-route THREADS=8 FLOW_CPUS=0-7``, then ``make flow-part THREADS=12 FLOW_CPUS=0-11``, ``/var/cache/qru/build-r10``
     - final GDS and views; not signed off
     - -0.110 (placement), -0.536 (global route), as R9 to the last figure; -0.000 after the ECO on 1 endpoint (flow extraction, func slow)
     - n/a
     - +0.149 / +0.051 after the ECO
     - 0
     - route clean (22,692 violations in the first pass), antenna rounds of 20 and 1 nets, none left; 0 slew pins after the ECO
     - 76,536 placed, 53.1%; route 5,504 s (8 threads), ECO 5,692 s (12 threads), final 101 s, abstract 446 s
     - this table
   * - T30a
     - qru_top trial on R10's routed views, 2c62218 (top clock port 0.40 um wide), ``make qru_top-grt THREADS=3 FLOW_CPUS=12-14``, ``/var/cache/qru/build-r10``
     - floorplan to global route
     - +0.262 (placement), +0.083 (tree), +0.045 (route estimate), flow mode
     - n/a
     - +0.123 / +0.044 (tree), +0.060 / +0.050 (route estimate)
     - 0
     - n/a
     - 24,217 placed, 21.2%; 3.95 m of global route; bank A_CLK leads 0.66 to 0.74 ns (fault)
     - this table

   * - T30
     - qru_top, T30a continued, 2c62218 (the route stage's inputs are the same to 163dbce), ``make qru_top-route THREADS=7 FLOW_CPUS=0-6``, ``/var/cache/qru/build-r10``
     - detailed route clean (5,178 s), antenna rounds of 56, 4 and 0 nets; ECO not started (it needs R11's final views); build lost with the machine
     - as T30a to global route; routed timing not measured
     - n/a
     - as T30a
     - 0
     - 0 violations; own extraction of the routed database (probe p10, ``/var/cache/qru/probe10/t30x``): 0 open nets of 27,260 and no RCX-0114, so the 0.40 um clock port removed TS5a's open of ``clk``
     - n/a
     - this table
   * - R11 (first start)
     - qru_part ECO and views on R10's routed database, 163dbce (the ECO's estimates scaled to its own extraction and its view re-read after each repair), ``make flow-part THREADS=8 FLOW_CPUS=7-14``, ``/var/cache/qru/build-r10``
     - ECO round 1 routing when the machine stopped; build lost
     - round 1: electrical -0.565; setup passes -0.019, +0.011, +0.033 (repair's view re-read from the extraction after each pass)
     - n/a
     - n/a
     - n/a
     - n/a
     - extraction over estimate 1.079 (C) and 2.208 (R) on nets over 0.1 pF
     - this table

   * - R11
     - qru_part, 583cb4c (partition inputs as 919d7cb), ``make flow-part THREADS=12 FLOW_CPUS=0-11`` in an empty folder, ``/var/cache/qru/build-r11``
     - final GDS and views (5,486 s of stages)
     - -0.110 (placement), +0.064 (tree), -0.536 (global route), -0.638 (route, extracted); -0.130 after ECO round 1, -0.003 after round 2 on 1 endpoint (flow extraction and Liberty)
     - n/a
     - +0.149 / +0.051 after the ECO
     - 0
     - route 22,692 violations in the first pass, 0 after the sixth, antenna rounds of 20 and 1 nets; ECO antenna rounds 14 and 2; 0 slew pins after the ECO
     - 76,536 placed, 53.1%; route 1,377 s, ECO 2,620 s (12 threads)
     - qru_part-route.rst, section Fifth pass
   * - S11
     - qru_part sign-off of R11, 583cb4c (``signoff run signoff/qru_part.toml --record -j 12``)
     - signoff run, whole (about 2,330 s), recorded; SIGNOFF PASS (29 pass)
     - +0.11426 (func slow, max RC)
     - 0
     - +0.065639 fast
     - n/a
     - DRC, LVS, routing, antennas pass
     - 0 slew pins; power 51.307 mW; mutant survivors 10, 21, 31, 111
     - qru_part-signoff.rst, section Eleventh run

   * - T31
     - qru_top, 583cb4c (calibrated signal estimate), R11's views in the same folder, ``make qru_top-grt`` and ``make qru_top-route`` at ``THREADS=3 FLOW_CPUS=12-14``, ``make flow-top THREADS=10 FLOW_CPUS=5-14``, ``/var/cache/qru/build-r11``
     - final GDS; the pin-wire stage (8c666a1) then moved 2 wires and final ran again
     - +0.159 (placement), +0.093 (tree), -0.120 (route estimate, 1 endpoint), -0.109 (routed, extracted, 34 endpoints), +0.043 after ECO round 1, +0.038 after round 2 (flow mode)
     - n/a
     - +0.180 / +0.041 (tree), +0.075 / +0.046 (route estimate); fast -0.083 after the ECO (flow, both corners loaded; -0.034 with the fast corner alone, probe p11)
     - 0
     - route clean after 28 passes, antenna rounds of 56, 8 and 0 nets; ECO antenna rounds 16 and 3 nets, 0 left; 0 slew pins
     - 24,658 placed, 21.8%; 3.43 m of wire; route 4,444 s (3 threads), ECO 2,833 s (10 threads); bank A_CLK leads 0.65 to 0.75 ns (fault)
     - qru_top-route.rst, section Eleventh pass
   * - TS5
     - qru_top sign-off of T31 with S11, 583cb4c (``signoff run signoff/qru_top.toml --record -j 5``)
     - signoff run, whole (about 1,540 s), recorded; SIGNOFF FAIL (27 pass; slack and antenna failed on stale pending rows only; routing open)
     - +0.22218 (func slow, max RC)
     - 0
     - +0.001369 fast
     - n/a
     - DRC and LVS pass; 2 Metal4 shorts where the trunk-rule wire meets the clk pin of u_part1 and u_part3; 0 antenna nets
     - 0 slew pins; power 237.34 mW; levels pass
     - qru_top-signoff.rst, section Sixth run
   * - p11
     - probe on T31's ECO databases, ``runs/probe-p11``
     - fast-corner hold after the ECO, one corner loaded
     - n/a
     - n/a
     - eco_1 +0.08, eco -0.034 (``u_stage.u_input.out_data[25]_reg``)
     - n/a
     - n/a
     - cause: a diode on ``clknet_6_48__leaf_clk_regs`` in ECO round 2
     - qru_top-route.rst, section Eleventh pass

   * - TS6
     - qru_top sign-off of T31 after the pin-wire stage, with S11, 8c666a1 (``signoff run signoff/qru_top.toml --record -j 14``)
     - signoff run, whole (about 1,170 s), recorded; SIGNOFF PASS (30 pass)
     - +0.22218 (func slow, max RC)
     - 0
     - +0.001369 fast
     - n/a
     - DRC, LVS, routing, antennas pass
     - 0 slew pins; power 237.34 mW; levels pass (S11)
     - qru_top-signoff.rst, section Seventh run

   * - R12
     - qru_part, f65b7a3 (partition inputs as b143e8f and R11), ``make flow-part THREADS=12 FLOW_CPUS=0-11`` in an empty folder on a new machine, ``/var/cache/qru/build-r12``
     - final GDS and views (5,235 s of stages); every figure R11's
     - -0.110 (placement), +0.064 (tree), -0.536 (global route), -0.638 (route, extracted); -0.130 after ECO round 1, -0.003 after round 2 on 1 endpoint (flow extraction and Liberty)
     - n/a
     - +0.149 / +0.051 after the ECO
     - 0
     - route 22,692 violations in the first pass, 0 at its end, antenna rounds of 20, 1 and 0 nets; 87 and 69 open nets mended in the ECO; 0 slew pins
     - 76,536 placed, 53.1%; route 1,293 s, ECO 2,643 s (12 threads)
     - qru_part-route.rst, section Sixth pass
   * - S12
     - qru_part sign-off of R12, b143e8f (``signoff run signoff/qru_part.toml --record -j 9``)
     - signoff run, whole (about 2,400 s), recorded; SIGNOFF PASS (29 pass)
     - +0.11426 (func slow, max RC)
     - 0
     - +0.065639 fast
     - n/a
     - DRC, LVS, routing, antennas pass
     - 0 slew pins; power 51.307 mW; mutant survivors 10, 21, 31, 111
     - qru_part-signoff.rst, section Twelfth run
   * - T32
     - qru_top, b143e8f (ECO's third round), R12's views in the same folder, ``make qru_top-grt THREADS=3 FLOW_CPUS=12-14``, ``make qru_top-route THREADS=6 FLOW_CPUS=9-14``, ``make flow-top THREADS=8 FLOW_CPUS=7-14``, ``/var/cache/qru/build-r12``
     - final GDS after the ECO's three rounds and the pin-wire stage (2 wires moved)
     - +0.159 (placement), +0.093 (tree), -0.120 (route estimate, 1 endpoint), -0.109 (routed, extracted), +0.043, +0.038 and +0.042 after ECO rounds 1 to 3 (flow mode)
     - n/a
     - +0.181 / +0.041 (tree); fast -0.083 after ECO round 2, -0.012 on 1 endpoint after round 3 (flow, both corners loaded)
     - 0
     - route clean after 28 passes, antenna rounds of 56, 8 and 0 nets; ECO antenna rounds 16, 3 and 0 nets; 0 slew pins
     - 24,658 placed, 21.8%; 3.43 m of wire; route 2,988 s (6 threads), ECO 4,167 s (8 threads, 3 rounds); bank A_CLK leads 0.65 to 0.75 ns (fault)
     - qru_top-route.rst, section Twelfth pass
   * - TS7
     - qru_top sign-off of T32 with S12, b143e8f (``signoff run signoff/qru_top.toml --record -j 14``)
     - signoff run, whole (about 1,370 s), recorded; SIGNOFF PASS (30 pass)
     - +0.22163 (func slow, max RC)
     - 0
     - +0.050563 fast
     - n/a
     - DRC, LVS, routing, antennas pass
     - 0 slew pins; power 237.36 mW; levels pass (S12); mutant survivors 16, 26, 27, 91, 94, 97, 100
     - qru_top-signoff.rst, section Eighth run
   * - p12
     - probe on R12's and T32's routed databases, ``runs/probe-p12``
     - trunk wire by net and layer before and after the ECO (own check's script); the flat check's setup path timed in the partition alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - partition trunk share 95.62% after the route stage, 94.85% after ECO round 1 (90 trunk nets rerouted); the top's three nets into the partitions' clk pins on Metal2 and Metal3 (81 to 806 um); ``u_rotgen.s_i_low_8[31]_reg`` -0.003 ns in the partition alone on the kit's Liberty (S12: +0.114 ns on sign-off's)
     - qru_part-route.rst, section Sixth pass; qru_top-route.rst, section Twelfth pass
   * - p13
     - probe on T32's tree database, ``runs/probe-p13`` (read, not written)
     - global route guides of the nets into the partitions' clk pins, without and with a clock buffer at each pin
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``clknet_leaf_57_clk`` guides 8 / 4 / 1 boxes on Metal2 / Metal3 / Metal4 without, 10 on Metal4 and 3 on Metal5 with the buffers (one lower box a pin)
     - qru_top-route.rst, section Twelfth pass
   * - R12b
     - trial: R12's ECO stage with ``eco_rounds 3`` for the partition (a5a3de8 plus that uncommitted setting), in a copy of R12's folder
     - ECO only (3,797 s, 12 threads)
     - round 3: repair's view -0.003, +0.012, -0.003 over two setup passes; routed -0.003 on 1 endpoint
     - n/a
     - +0.149 / +0.051
     - 0
     - round 3 changed no cell and removed no wire, yet routed from 156 violations and mended 67 open nets
     - not adopted
     - qru_part-route.rst, section Trial R12b
   * - p14
     - probe: bench runs workload and chained with ``LANE_MULTIPLIERS`` = 3 in a scratch copy of 3d93cdc (``runs/probe-p14/lane3.sh``)
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - worst tone 985 cycles (workload, join 0), 888 in chained (join 7); join 45,378 cycles
     - Specification, section Throughput
   * - p15
     - probe: load latency from the joining input to the partition's bank grant over the workload run, scratch copy of 3d93cdc (``runs/probe-p15/load_latency.py``)
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - at most 4 ``clk`` cycles and 4 load words in flight
     - Interface, section Resets
   * - R13
     - qru_part, e7e1ac7 (the repaired RTL), from an empty folder, ``/var/cache/qru/build-r13``, 12 threads to the route
     - detailed route (ECO below)
     - -0.593 routed (extraction); +0.053 placed
     - n/a
     - +0.095 / +0.029 after the tree
     - 0
     - 0 after the route, antennas 21, 1, 0
     - 76,402 cells, 53.0%
     - qru_part-route.rst, section Seventh pass
   * - R13a
     - R13's ECO at e7e1ac7 (setup passes in an odb journal, endEco), 9 threads
     - ECO round 1, crashed in hold repair (signal 11)
     - +0.005 in the view
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - qru_part-route.rst, section Seventh pass
   * - R13b
     - trial: R13's ECO at e7d2879 (journal with commitEco), 9 threads, then final
     - ECO, two rounds, final
     - -1.305 after round 1, -1.341 after round 2 (499 endpoints)
     - -327.64 after round 2
     - +0.139 / +0.042
     - n/a
     - 0
     - 46 rebuffers in series on ``u_seq.size[2]_reg`` to ``u_seq.bank_address[13]_reg``
     - qru_part-route.rst, section Seventh pass
   * - T33
     - qru_top, e7e1ac7 on R13's routed views, 4 threads
     - detailed route (no ECO: the partition's final views are missing)
     - +0.232 placed; -0.002 after global-route repair
     - n/a
     - +0.171 / +0.045 after the tree
     - 0
     - 0 after 32 stubborn-tile passes, antennas 52, 3, 0
     - 24,419 cells, 21.8%; trunk rule on 1,036 nets; top's own trunk 92.67% on the rule
     - qru_top-route.rst, section Thirteenth pass
   * - R13c
     - R13's ECO at 7b221a7 (setup passes in a journal, guard on series of added buffers), ``make flow-part THREADS=14 FLOW_CPUS=0-13``; then the stage ``ecolast`` (launch scan flops sized up, one round without setup passes) at the commit of the Eighth pass, ``make build/qru_part/ecolast.done THREADS=7 FLOW_CPUS=8-14``, and final and views, ``make flow-part THREADS=7 FLOW_CPUS=8-14``
     - final GDS and views
     - -0.232 after ECO rounds 1 and 2 (8 and 7 endpoints), -0.216 after ecolast (8 endpoints; flow's Liberty)
     - -0.73 after ecolast (flow's Liberty)
     - +0.139 / +0.050 after ecolast
     - n/a
     - 0 after each round; antennas 8, 1, 0 / 1, 0 / 1, 0; open nets 73, 47, 46
     - ECO 5,697 s, ecolast 3,660 s, final 147 s, views 526 s; 4 flops sized up
     - qru_part-route.rst, section Eighth pass
   * - p16
     - probe: the ECO's buffer-series guard on R13's ``route.odb`` and on round 1 of R13's ECO on the plain loop (``runs/probe-p16/series.sh``)
     - probe
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - series 0 on ``route.odb``; 46 ending at ``rebuffer35579`` on the round with the chain; on R13c's ``ecolast.odb`` (``cap.tcl``) the flow's timer lists ``u_r_odd.u_macro/A_DOUT[31]`` over its capacitance limit (slack -0.00)
     - runs/probe-p16/README.rst
   * - S13
     - qru_part sign-off of R13c before ecolast (``signoff run signoff/qru_part.toml --record -j 7``, cores 8 to 14)
     - stopped after its slack item (about 600 s)
     - -0.003747 (func slow, 1 of 11,707 endpoints)
     - n/a
     - n/a
     - n/a
     - not reached
     - electrical fails: ``u_r_odd.u_macro/A_DOUT[31]`` 64.32 fF (at most 64); lock, design, size, placement, structure, antenna, bench, grid, coverage, crossings, equiv, macros, corners pass
     - qru_part-signoff.rst, section Thirteenth and fourteenth runs
   * - S14
     - qru_part sign-off of R13c after ecolast (``signoff run signoff/qru_part.toml --record -j 7``, cores 8 to 14)
     - signoff run, whole (5,117 s beside T33c and CI), recorded; SIGNOFF FAIL (28 pass, electrical fails)
     - +0.025717 (func slow, max RC)
     - 0
     - +0.06555 fast
     - n/a
     - DRC, LVS, routing, antennas pass
     - capacitance: ``u_r_odd.u_macro/A_DOUT[31]`` 64.32 fF (at most 64), func and shift slow; power 51.49 mW; mutant survivors 10, 21, 31, 111
     - qru_part-signoff.rst, section Thirteenth and fourteenth runs
   * - T33b
     - T33's ECO at 7b221a7 on R13c's views before ecolast (``make flow-top THREADS=8 FLOW_CPUS=0-7``); its pin-wire stage stopped on a via on the moved run (mended in the next commit)
     - ECO, two rounds; pin-wire stage stopped
     - +0.025 in round 1's view, -0.36 routed after round 1 (20 endpoints), round 2 without faults (flow mode)
     - n/a
     - fast +0.045 after round 1
     - n/a
     - n/a
     - stale: ecolast changed the partition's views after it, so make runs the top's ECO again (T33c, started, not ended in this session)
     - qru_top-route.rst, section Fourteenth pass
   * - p17
     - probe: the capacitance miss at a bank output, with both corners loaded as in an ECO round, on R13c's ``ecolast.odb`` (``runs/probe-p17``, 019ba77, one thread)
     - probe
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``report_check_types -violators`` and ``sta::max_capacitance_violation_count`` miss ``u_r_odd.u_macro/A_DOUT[31]`` (64.48 fF of 64); the worst-pin report names it VIOLATED; ``limit_faults`` gives 1 fault; one buffer placed past the bank's keepout
     - runs/probe-p17/README.rst
   * - R13d
     - R13c's ``ecolast.odb`` with the round ``ecocap`` at 019ba77 (a buffer at each bank output over 90% of its limit), ``make flow-part THREADS=7 FLOW_CPUS=8-14``, build folder ``/var/cache/qru/build-r14``
     - final GDS and views
     - -0.216 (8 endpoints, flow's Liberty)
     - -0.73 (flow's Liberty)
     - +0.139 / +0.050
     - n/a
     - 0; antennas 0; open nets 46, 0
     - 1 buffer, 1 net rerouted, 0 limit faults; ecocap 2,738 s, final 123 s, views 464 s
     - qru_part-route.rst, section Ninth pass
   * - T34
     - T33's ECO at 2758a3d's flow on R13c's final views (``make flow-top THREADS=8 FLOW_CPUS=0-7``, build folder ``/var/cache/qru/build-r13``)
     - stopped in its first ECO round, after the ring node's RTL changed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - superseded by T35
     - this table
   * - p18
     - probe: packet interval with ``LANE_MULTIPLIERS`` = 3 on a case of seven swaps at n = 7 on every tone, and load to bank write with a core-reset sweep (``runs/probe-p18``, b69d673, four cores)
     - probe
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 833 cycles between a partition's packets (427 with six multipliers); every load written 5 cycles after it is taken; loads 1 to 5 edges before ``rst_n`` falls lost, 6 to 16 written; with six multipliers the first tone of partition 3 takes 732 cycles by the bench's measure, over its 720
     - runs/probe-p18/README.rst
   * - S15
     - qru_part sign-off of R13d (``signoff run signoff/qru_part.toml --record -j 7``, cores 8 to 14, from the checkout of 497cffc)
     - signoff run, whole (4,006 s beside T35's route and ECO), recorded; SIGNOFF PASS qru_part (29 pass)
     - +0.025717 (func slow, max RC)
     - 0
     - +0.06555 fast
     - n/a
     - DRC, LVS, routing, antennas pass
     - worst bank output ``u_r_odd.u_macro/A_DOUT[37]`` 56.44 fF (at most 64); IR 0.04675%; power 51.49 mW; mutant survivors 10, 21, 31, 111
     - qru_part-signoff.rst, section Fifteenth run
   * - T35
     - qru_top at 86113e0 (ring repairs) from synthesis on R13's routed views, ``make build/qru_top/route.done THREADS=8 FLOW_CPUS=0-7``; then ECO, ``ecoinput``, pin-wire and final on R13d's views, ``make flow-top THREADS=8 FLOW_CPUS=0-7`` (ecoinput at 5131325, again at 128699e)
     - final GDS
     - +0.068 placed, +0.081 after the tree, +0.021 after global-route repair; ECO routed +0.032, +0.079, +0.083; ecoinput +0.081 (flow mode)
     - 0.00 after ecoinput
     - +0.229 / +0.035 after ecoinput
     - 0
     - 0 after 9 stubborn-tile passes (4,591 s at 8 threads), antennas 72, 6, 1; ECO 7,211 s; ecoinput 2,874 s, 0 violations, 0 nets with unreached pins
     - 24,456 cells, 21.9%; 636 hold buffers; trunk rule on 1,018 nets; one buffer at ``u_stage_row.u_macro/A_ADDR[3]`` (0.65 ns of 0.595 before)
     - qru_top-route.rst, section Fifteenth pass
   * - TS8
     - qru_top sign-off of T35 after the first ``ecoinput`` (``signoff run signoff/qru_top.toml --record -j 12``, cores 0 to 12, later 9 to 14)
     - signoff run, whole; SIGNOFF FAIL (27 pass; routing, LVS, parasitics fail); its record was not kept
     - +0.25426 (func slow)
     - 0
     - +0.091258
     - n/a
     - DRC passes; routing, LVS and parasitics fail on one open net, ``clknet_0_u_stage.u_flags.gen_tone[237].tone_clk``
     - electrical, slack, crossings, gatesim, mutants pass; power 238.36 mW
     - qru_top-signoff.rst, section Ninth and tenth runs
   * - p19
     - probe: the slew miss at ``u_stage_row.u_macro/A_ADDR[3]`` and the open net of TS8, on T35's ECO databases (``runs/probe-p19``, one thread)
     - probe
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - driver ``sg13g2_o21ai_1`` has no stronger size; one buffer placed 53.2 um from the pin; the open net's extraction lists 2 of its 3 pins from ECO round 2 on, which ``spef_opens.py`` does not see; ``spef_unreached.py`` names it alone
     - runs/probe-p19/README.rst
   * - TS9
     - qru_top sign-off of T35 after ``ecoinput`` at 128699e (``signoff run signoff/qru_top.toml --record -j 14``, cores 0 to 14)
     - signoff run, whole (11:04 to 11:54 UTC), recorded; SIGNOFF PASS qru_top (30 pass)
     - +0.25426 (func slow)
     - 0
     - +0.091296
     - n/a
     - DRC, LVS, routing, antennas pass
     - power 238.36 mW; IR 0.0905%; 20,822 synthesised cells of the top's own; own checks: flat timing and the top's own clock fail (signoff/pending), scan shift, utilization, channels and IR sum pass
     - qru_top-signoff.rst, section Ninth and tenth runs
   * - p20
     - probe: a delay chain before each staging bank's clock buffer in the top's tree stage, on T35's ``place.odb`` at e84459a (``runs/probe-p20``, three threads)
     - probe, tree stage (estimate on placement parasitics)
     - +0.081
     - n/a
     - +0.080 / +0.043
     - n/a
     - n/a
     - A_CLK leads 0.085 to 0.369 ns (T35's tree: 0.428 to 0.714); top's own skew 0.851 ns (T35's tree 1.244), registers alone 0.698 ns
     - runs/probe-p20/README.rst

F4r and T8 are ``make flow THREADS=8 FLOW_CPUS=0-7`` on a clean build
folder. F4r repeated F4 to the last figure, since both ran eight threads.
T8 differs from T7 by the partition views (F4r against the views of commit
5966871) and by the merger's output skid and the stage-flag lookup of
T7's RTL, and its global placement converged. The slack of both levels is
an estimate before the clock tree: clocks are ideal and wires are estimated
from placement.
