Probe p18: packet rate with three multipliers, and load writes at a core reset
==============================================================================

Every partition sends one coefficient packet a tone, and a factor load is
written into its bank when the sequencer grants it the bank. The probe
measures the packet interval of a partition with ``LANE_MULTIPLIERS`` = 3 on
a join whose every tone makes seven swaps at n = 7, and the cycles from a
load's transfer on the joining input to its bank write with the design as
it is (``LANE_MULTIPLIERS`` = 6). All figures are in ``clk`` cycles, at commit
b69d673 (the scripts as committed here differ only in where the
seven_swaps case is written).

Scripts
-------

``seven_swaps.py`` writes the case ``seven_swaps`` into
``build/probe-p18/cases`` (or the folder named on its command line) with
the reference model and the functions of ``model/gen_cases.py``. It is
the workload's join of line 7 into the group 5, 2, 0, 6, 1, 3, 4, and every
tone's channel is drawn as the workload's weak tones are (seed 7018), then
drawn again until the model makes seven swaps in that tone's join. All 256
tones made seven swaps. The case is not one of ``gen_cases.py``, so it is
kept out of ``tests/cases``, which ``make cases-check`` compares with a
fresh run of that script.

``packets.sh`` copies the RTL, testbench, vectors, the seven_swaps case
(from ``CASES``, by default ``build/probe-p18/cases``) and make files into a
scratch folder (``WORK``), sets ``LANE_MULTIPLIERS`` to ``MULTIPLIERS``
(default 3), adds ``packet_monitor.svh`` to the testbench and builds it with
``make bench-build``. It then plays ``+test=workload`` with the seven_swaps
case and with the workload case. For each partition (tone mod 4) the monitor
records the edges of the first and last beat of every packet on the
coefficient port, the edge at which the partition's own result port first
offers each packet (``result_valid``), and the edges of the first and eighth
joining word of every tone.

``load_write.sh`` builds the bench with ``load_monitor.svh`` and plays the
workload run. The monitor decodes the bank and address of every load as the
sequencer does and matches it with the edge at which that bank's enable and
write are high with the same address, data and a full mask. The banks take
their ports on that edge. A sweep then plays the same run with
``+reset_after_load=K`` for K from 3000 to 3052 (the 53 words of a tone).
``rst_n`` is pulled low on a falling edge once the joining input has taken
load K, and four edges later every load taken in the last 16 edges before
the fall is reported as written or lost, with the word then held at its
address in the bank's memory array.

Run from the repository root, each in about a minute on four cores:

::

    python3 runs/probe-p18/seven_swaps.py
    BENCH_JOBS=4 runs/probe-p18/packets.sh
    MULTIPLIERS=6 BENCH_JOBS=4 runs/probe-p18/packets.sh
    BENCH_JOBS=4 runs/probe-p18/load_write.sh

Packet interval
---------------

On seven_swaps every partition offers a packet exactly every 833 cycles with
three multipliers, in all 63 intervals of each partition. The coefficient
port shows the same 833 between the last beats of consecutive packets,
except for the last interval of each partition, which is 795 to 818 cycles.
The first packets of the four partitions leave one after another on the
port, and only partition 0 sends its first packet without waiting.

============================================= ======================= =====================
seven_swaps, per partition 0 to 3             ``LANE_MULTIPLIERS`` 3  ``LANE_MULTIPLIERS`` 6
============================================= ======================= =====================
packet offers, interval (all intervals)       833                     427
last beats on the port, largest interval      833                     427
eighth word to first packet offered           867, 866, 868, 867      461, 460, 462, 461
eighth word to first beat on the port         870, 929, 980, 1,027    464, 543, 602, 666
eighth word to last beat (``tone_cycles``)    937, 988, 1,037, 1,090  551, 610, 676, 732
join cycles                                   53,574                  27,590
============================================= ======================= =====================

The "eighth word" is the edge that takes the last of the eight joining words
of the partition's first tone. Every packet of both runs matched the model.
Both runs fail only on the bounds of the testbench. With three multipliers
``tone_cycles`` is 1,090 and the join takes 53,574 cycles, and with six
``tone_cycles`` is 732 (tone 3). The 732 is the first tone of partition 3
waiting for the port behind the three other first packets. Its later tones
take 427.

On the workload case with three multipliers no interval between a
partition's packet offers is over 833, but the last beats on the port are up
to 948 cycles apart (partition 0), because some packets wait longer than
others at the result port after they are offered.

Load to bank write
------------------

In the workload run all 13,568 loads were written, in order, exactly 5
cycles after the edge that took them (minimum 5, maximum 5). Probe p15
counted at most 4 cycles to the bank grant. The grant sets the bank's enable
and write on its edge, and the bank writes on the next one.

=========================== ============== ============== ==============
edge before ``rst_n`` falls loads          written        lost
=========================== ============== ============== ==============
1 to 5                      53 at each     0              53 at each
6 to 16                     53 at each     53 at each     0
=========================== ============== ============== ==============

Edge 1 is the last rising edge before the fall. The bank memory agrees for
every load whose word is not zero (48 of the 53). The other 5 (Q 28 to 31,
which hold column 7, and R 31) are zero and cannot be told apart from the
memory's initial value. The sweep has one load on every edge and no
joining beat among them. Loads held behind a joining beat are not covered,
nor is a fall at another phase of the ``clk`` period.
