Top-level testbench
===================

The testbench ``qru_tb`` drives ``qru_top`` (instance ``dut``) through its
ports alone. It plays a case from ``tests/cases`` on the joining input,
checks every coefficient beat against the expected packets of the reference
model, and reads and writes the registers through the ring. A run is chosen
with ``+test=NAME``. Every run ends with ``BENCH PASS``, or with
``BENCH FAIL`` after the mismatches have been printed.

Clocks and resets
-----------------

``clk`` takes its period from ``+period_ns`` (9.435 ns in every run).
``ring_clk`` has a period of 40 ns and starts 13.7 ns into the run, so its
edges drift against the core clock. Both resets are asserted together at
1 ns. The ring reset is released first and the core reset on the next
falling ``clk`` edge. ``scan_en`` and ``scan_in`` stay at 0. ``test_mode``
stays at 0 as well, except in short_reset, which holds it at 1 for the
whole run so that both resets reach the flops without their synchronisers.

Inputs change on falling edges. Outputs are sampled a quarter period after
the falling edge, so a transfer is counted for the rising edge that
follows.

Stimulus and checking
---------------------

The stimulus records are played in order. A joining or load beat is held
on the port until it is taken. A start record writes GROUP, LINE and then
CONTROL bit 0 through the ring, and the next record follows at once. A wait
record waits for the 256th packet, polls STATUS until BUSY is 0 and then
checks the following:

* STATUS reads 0x00 and TONES_HI, TONES_LO read 0x01, 0x00.
* ERROR holds exactly the bits that the beats sent during the join call
  for. The testbench works these out from the beats it has transferred,
  with the rules of the interface description, and clears ERROR after
  the check.
* Every one of the 256 tones has sent exactly one packet.

Each coefficient beat is compared with the expected record for its join
and tone. A packet must be 53 beats in the expected order with
``coef_last`` on the last beat only, no other packet may come between its
beats, and each partition (tone mod 4) must send its tones in increasing
order. A beat while no join runs is an error.

These checks run all the time:

======================================= =======================================================
signal                                  check
======================================= =======================================================
``coef_valid``, ``join_ready``          low while ``rst_n`` is low, never unknown after reset
``join_ready``                          low until the second ``clk`` edge after ``rst_n`` rises,
                                        outside test mode
``coef_*``                              known while ``coef_valid`` is high, held until taken
``ring_out``                            0x00 during ring reset and the two synchroniser cycles
                                        (none in test mode)
``ring_out``                            ``ring_in`` one cycle later, except for the done bit of
                                        node 1 headers and the data symbol of node 1 reads
======================================= =======================================================

A watchdog ends the run with ``BENCH FAIL`` when neither port moves and no
ring frame completes for 60,000 cycles.

Ring driver
-----------

A frame is driven in three consecutive ring cycles (header, address, data)
followed by at least one idle symbol. The answer is read from ``ring_out``
one cycle behind each symbol. Read frames carry 0xA5 in the data symbol, so
a node that fails to replace it is seen. Only one process drives the ring
at a time.

Runs
----

=============================== ============== ===========================================================
run                             case           checks beyond the common ones
=============================== ============== ===========================================================
``+test=workload``              workload       7-to-8 join, no gaps or stalls, cycle bounds; prints the
                                               figures
``+test=chained``               chained        eight joins from n = 0 to 7 on the previous factors, cycle
                                               bounds
``+test=backpressure +seed=7``  backpressure   gaps on ``join_valid`` (30% of cycles) and ``coef_ready``
                                               low in about 35% of cycles with stalls of 100 to 611 cycles
``+test=out_of_order``          out_of_order   scrambled beats, duplicates and bad indices; ERROR must
                                               show DUPLICATE and BAD_INDEX
``+test=load_in_join``          load_in_join   loads during the join are dropped; ERROR must show
                                               LOAD_IN_JOIN
``+test=ring``                  small          register access, other nodes, start while busy, TONES
``+test=core_reset``            small          core reset in mid-join, refused start, reload and rerun
``+test=ring_reset``            small          ring reset in mid-join and while idle
``+test=early_beat``            small          joining beats sent as the CONTROL data symbol is taken
``+test=first_access``          small          first beat and first frame after each reset
``+test=short_reset``           two_joins      core resets shorter than a clock cycle in test mode, reload
                                               of the touched tones only, second join on the kept factors,
                                               ring resets shorter than a ring cycle during that join
``+test=edge_cases``            swap_b_zero    swap test with B = 0, words on the joining input one and two
                                               edges after a join, two joins with n = 0, a bad index 8 to 11
                                               cycles after its ERROR bit is cleared (20 trials)
=============================== ============== ===========================================================

In ``out_of_order`` the testbench adds two bad loads of its own for every
tone t with t mod 64 = 9, after the tone's order word: an R load at index
28 (row 7, word 0, where the order word is stored) and a Q load at index
40. Both must be dropped with BAD_INDEX.

**ring.** Before the join, STATUS must settle to 0x00, ID must read 0x51
and ignore writes, CONTROL must read 0, the other registers must read their
reset values, GROUP and LINE must keep bits [2:0] of a write, and a write of
0 to CONTROL must not start a join. Ten unmapped addresses (0x08, 0x09,
0x0F, 0x10, 0x41, 0x81, 0x82, 0x87, 0xC4, 0xFF) must read 0 after a write of
0xFF and leave the registers unchanged. Frames for nodes 0 and 2 to 7 must
come back unchanged, and a write among them must not reach GROUP. During
the join, STATUS read in the frame after the start write must be 0x01. A
start written with a new GROUP and LINE must set START_BUSY and leave the
join as it was. TONES_LO and TONES_HI are then read as pairs, every 40 ring
cycles and back to back over the last eight tones, with zero to three idle
cycles between the two reads. Each count must be no more than the packets
sent when TONES_LO was answered, no less than those sent 400 ns earlier,
and no less than the previous count, and bits [7:1] of TONES_HI must be 0.

**core_reset.** ``rst_n`` is pulled low on a falling edge, 20 beats into
the 101st packet, and held for 20 cycles. STATUS must then settle to 0x02
(ABORTED, not BUSY). A start must be refused with START_ABORTED, and no
coefficient beat may follow for 100 cycles. The case is then played again
from its first record. ABORTED is cleared after the reload and before the
start, and the second join must complete with every packet correct.

**ring_reset.** After 80 packets GROUP and LINE are written with other
values and ``ring_rst_n`` is held low for four ring cycles. The first frame
after release (a STATUS read) must return 0x01. ID, GROUP, LINE and ERROR
must read their reset values, TONES must not be below 80, and a start must
be refused with START_BUSY. The join must complete with every packet
correct. A second ring reset with the block idle must be followed by
STATUS 0x00 within the poll limit.

**early_beat.** The CONTROL write runs in the background, and the first
joining beat is put on the port on the first falling ``clk`` edge after the
ring edge that takes the CONTROL data symbol.

**first_access.** The first load beat is on the port while both resets are
asserted and must be taken on the first edge at which ``join_ready`` is
high. Its data reaches the packets of tone 0, so a lost beat shows as a
mismatch. The ring reset is released on a falling ring edge. The synchroniser
holds the node in reset for two more ring edges, and the header of a GROUP
write arrives in the third cycle, the first after the reset is released.
Its header must come back with the done bit and GROUP must read back the
value written.

**short_reset.** Each core reset is a pulse on ``rst_n`` that starts on a
falling ``clk`` edge and ends 3.5 ns later, so no rising edge falls within
it. With ``test_mode`` at 1 the pulse reaches the flops directly. After each
pulse STATUS must settle to 0x02, and ABORTED is cleared before the next
start.

1. The first pulse comes 70 cycles after the first joining beat of join 0,
   while the partitions read the factors of their first tones. Only the
   tones whose eight joining beats had all been taken are reloaded, from
   the case's own loads, because no other tone can have been touched.
2. A train of eight pairs of restarts follows. Each restart of join 0 sends
   the joining beats of tones 0 to 7 only, the first two tones of every
   partition. The first restart of a pair must bring out the packets of
   tones 0 to 3 before it is cut by a pulse, so a partition that the pulse
   before left waiting hangs the run. The second is cut early, 40 cycles
   after its first joining beat in the first pair and 4 cycles later in
   each pair after it, up to 68. The tones are reloaded after each pulse
   as in step 1.
3. Join 0 is then started again from its start record. The last pulse comes
   20 beats into the first packet after the 100th, once the packets of
   tones 0 to 3 are out. Only the tones whose packet of join 0 was not
   taken in full are reloaded, from the expected packets of join 0, which
   carry every factor word that a load can write.
4. Join 1 starts from these factors and every packet must match. About 100
   tones are not reloaded, so their packets show that the banks kept the
   factors of join 0 through the reset.
5. During join 1 the ring reset is pulsed eight times, after 20 packets and
   then every 24 packets. Each pulse lasts 5 ns and starts 2 ns after a
   falling ``ring_clk`` edge, so the node runs again from the next rising
   edge. The pulse also clears the core's side of the handshake. A
   STATUS read whose header comes on the second rising edge after the pulse
   must return 0x01, and then GROUP must read 0x00 and STATUS 0x01 again.

``+reset_cycles=N`` and ``+reset_beat=N`` move the first and the last core
pulse. ``+train=N``, ``+train_start=N`` and ``+train_step=N`` set the number
of pairs, the first early pulse and the step, and ``+ring_pulses=N`` the
number of ring pulses.

**edge_cases.** The case swap_b_zero is played first, so no tone of its
join may swap. ``coef_ready`` stays high, and the testbench finds the rising
edge e that takes the last beat of the 256th packet. Each word below is put
on the port on the falling edge before the edge that must take it, and the
run fails if it is taken on any other edge.

1. A Q load of tone 37 (index 13) is taken at e+1 and a Q load of tone 90
   (index 22) at e+2, while the wait record polls STATUS. ERROR must read 0
   after the join.
2. A join with n = 0 and L = 2 follows, with every joining word zero. Such a
   join writes only column 0 of Q, so its packets must carry both loaded
   words. Its packets are checked for order and counted, but no expected
   records exist for them.
3. The first joining beat of a third join (tone 0, row pair 0) is taken at
   edge e+1 of the second join, before the start is written. ERROR must read
   0 after the second join. The third join (n = 0, L = 5) is then started
   with the other 2,047 beats, and must bring out all 256 packets within
   47,000 cycles of its last joining beat and end like any other join.

After the third join, with no join running, trials of the ERROR write
follow. A trial transfers a Q load with index 40,
checks that ERROR reads 0x04 and clears the bit with a write of 0x04. A
second Q load with index 40 is taken on the d-th rising ``clk`` edge after
the ring edge that takes the data symbol of that write, with d from 8 to
11. ERROR must read 0x04 after 120 ``clk`` and 7 ring cycles. It is then
cleared and must read 0 after the same wait. The 20 trials take each d in
turn and place 0 to 4 idle ring cycles ahead of the clearing write, which
moves the write against the status handshake. The run prints the number of
trials that read 0x04 for each d.

Ring node unit bench
~~~~~~~~~~~~~~~~~~~~

The testbench ``qru_ring_tb`` (``make ring-bench``) contains ``qru_ring``
alone (instance ``dut``) and takes the place of the core. Its core model
sets ``status_busy`` when it takes a start while idle, clears it while
``rst_n`` is asserted, and records every start command with its n and L.
The handshake reset of the node's core side is asserted with ``ring_rst_n``
and released on the second ``clk`` edge after it, as the top's synchroniser
gives it. Registers are written and read through frames on ``ring_in`` and
``ring_out``. A round takes at least two ring cycles, so every answer of the
core (``status_taken``) outside both resets must come at least two ring
cycles after the one before, in every case.

In cases 1, 2 and 5 a reset reaches some flops of the node later than the
others, by forces on signals inside the node. The top-level testbench must
not do this, because sign-off also runs it on gate netlists. In cases 1 and
2 one bit of a handshake word keeps its old value for 1 ns after its reset
is asserted.

1. ``rst_n`` is asserted during a join 0.5 ns before a ``ring_clk`` edge at
   which the ring takes the status word, with the alive bit
   (``u_port.answer[14]``) late. STATUS must settle to 0x02.
2. ``ring_rst_n`` is asserted 0.5 ns before the ``clk`` edge at which the
   core takes a start of GROUP 6 and LINE 3, with ``request_start`` late.
   The core may take no start or one with n = 6 and L = 3, and none in the
   next 50 ring cycles.
3. In 80 trials from an idle node, GROUP 0, LINE L and CONTROL 1 are
   written, and ``rst_n`` is asserted 0.1 to 0.9 ring cycles after the ring
   edge that takes the CONTROL data symbol, for 1 to 4 ``clk`` cycles. The
   trials also move the write by 0 to 4 ring cycles against the handshake.
   STATUS must read 0x02 20 ring cycles later, and 0x00 after ABORTED and
   ERROR are cleared.
4. In an idle node ``rst_n`` is pulsed 400 times for 1 to 3 ``clk`` cycles,
   3.5 us apart, so the pulses sweep the phases of both clocks. STATUS must
   read 0x00 afterwards.
5. GROUP 6, LINE 3 and CONTROL 1 are written so that the start goes out on
   a request toggle from 1 to 0, and ``ring_rst_n`` is asserted 0.5 ns
   before that ``ring_clk`` edge. It reaches ``request``, ``start_pending``,
   ``core_up`` and the acknowledge synchroniser 1 ns after the rest of the
   node, so ``request`` still toggles at the edge, and it reaches the core's
   side 40 ns after the edge, so the core can take the word. Over 8 trials
   the core may take no start or one with n = 6 and L = 3, and none in the
   next 50 ring cycles.

Both cases run at eight phases of the ``clk`` period. The late bit is
released after the 1 ns where the rest of its word kept its value, and
otherwise forced to its reset value until the next edge of its own clock,
since a released variable keeps its forced value until it is next assigned.
With the RTL of commit 3d93cdc (built with ``+define+RING_NO_STATUS_TAKEN``,
since its node has no ``status_taken`` port) all 16 phases fail, with
STATUS 0x00 after the core reset and a start with n = 0 and L = 0 after the
ring reset. With the RTL of commit a823abf and later the run passes in
about 0.02 s of simulation. A copy without the forces passes on both RTLs.

Figures
-------

``join_cycles`` counts ``clk`` cycles from the first joining beat taken
after the start write to the last beat of the 256th packet. Joining beats
wait at the port until the start reaches the core, so the first beat taken
marks the start. ``tone_cycles`` is the largest, over all tones, of the
cycles from the later of the tone's eighth joining beat and the end of the
previous packet of its partition to the last beat of its own packet. Both
are printed by the workload run as ``FIGURE`` lines.

In the workload and chained runs, which have neither gaps nor stalls, every
join must keep ``tone_cycles`` within 720 and ``join_cycles`` within 47,000,
the bounds of the specification's Throughput section. The other runs stall
one port or the other, so they are not held to these bounds.

Results
-------

All eleven runs pass with the RTL of commit afb288f and the testbench and
vectors of commit e798491 (``make bench`` with ``BENCH_JOBS=1``, one run
after another on one core of a shared machine with a load average of about
5 on its 15 cores). Times are wall-clock seconds of each simulation. Cycles
are those printed by the run for its join, from the first joining beat
taken to the last packet beat.

=============================== ======= ======= ================== ==============
run                             result  time s  join cycles        tone cycles
=============================== ======= ======= ================== ==============
``+test=workload``              pass    2.4     24,001             683
``+test=chained``               pass    10.4    13,884 to 22,433   233 to 635
``+test=backpressure +seed=7``  pass    2.1     27,561             1,452
``+test=out_of_order``          pass    2.6     15,971             351
``+test=load_in_join``          pass    2.5     13,975             346
``+test=ring``                  pass    2.4     13,936             285
``+test=core_reset``            pass    3.9     13,936             285
``+test=ring_reset``            pass    2.5     13,936             285
``+test=early_beat``            pass    1.7     13,938             285
``+test=first_access``          pass    1.2     13,935             285
``+test=short_reset``           pass    2.3     14,850             464
=============================== ======= ======= ================== ==============

The chained run makes eight joins, from 13,884 cycles at n = 0 to 22,433
at n = 7. The workload figures are 24,001 join cycles against the bound of
47,000 and 683 tone cycles against 720. The figures of short_reset are
those of its join 1 (n = 4), which starts at another phase of the ring
clock than before the train was added (14,842 cycles with commit fe2c46a).
The eleven runs take 35.4 s together in that ``make bench``, and Verilator
reports 33.5 s of processor time for them (31.7 s with commit fe2c46a),
against the 40 s that sign-off aims at for the whole bench. Sign-off's own
bench check on the partition (``signoff run signoff/qru_part.toml --only
bench``) passed all eleven runs and 14 of 14 items with the testbench of
commit fe2c46a, with 20.8 s of simulation time, and has not been run again.
short_reset of commit e798491 also passes on the netlists of sign-off's
gate-level check of both levels (``gatesim/synth`` and ``gatesim/final`` of
S2 and TS2, built again against this testbench with the commands of their
``build.log.cmd``), from all ones and from random starts with seeds 1 to 3.
On the partition's netlists a run takes 8.6 to 9.7 s of processor time,
where the old run took 9.7 to 11.0 s of wall-clock time in S2.

Runs against the defects
~~~~~~~~~~~~~~~~~~~~~~~~

edge_cases fails on the RTL before commits 3d93cdc and a823abf, each part
on its own defect, and passes with them (scratch copies of the repository
with the RTL files of commit 003f4c2, built with ``make bench-build``):

====================================== =============================================================
RTL                                    failing checks of edge_cases
====================================== =============================================================
all files of 003f4c2                   every tone of swap_b_zero swapped (732 mismatches in all)
003f4c2 with the new ``qru_rotgen``    load at e+1 dropped with LOAD_IN_JOIN, joining beat at e+1
                                       taken as a DUPLICATE, the next join stuck at 192 of 256
                                       packets, and the W1C trials then find the block busy
003f4c2 with the new ``qru_rotgen``    7 of 20 W1C trials read 0x00 (d = 8: 1, 9: 2, 10: 0, 11: 4)
and ``qru_merge``
this commit's RTL                      none, BENCH PASS
====================================== =============================================================

The failing lines of the second and third rows begin:

::

    MISMATCH  261013.7 ns join 0: ERROR 0x01, expected 0x00
    MISMATCH  393533.7 ns join 1: ERROR 0x02, expected 0x00
    MISMATCH  393693.7 ns join 1: tone 37 Q word 13 is 0000000000000000, the load one edge after join 0 was 2a5c13e7d0b47f19
    MISMATCH  859632.3 ns join 2: 192 of 256 packets 47000 cycles after its last joining beat

    MISMATCH  544333.7 ns trial 3: ERROR 0x00 with a bad index 11 cycles after the clear (0 idle ring cycles), expected 0x04

In the W1C trials the clear reached the core 60 to 147 ns after the ring
edge of the write (a probe in a scratch copy of the testbench), and a trial
failed when it came after the second bad index, so the core's own sticky
bit was cleared after the new error had set it.

Mutants
~~~~~~~

The mutant check of sign-off (``signoff run signoff/qru_top.toml --only
mutants -j 6``) was run before and after the tests of commit f723ebe. The
RTL is the same in both runs, and so is the draw.

=================== ================== ================== ==========
draw                before (``mut1``)  after (``mut2``)   needed
=================== ================== ================== ==========
all modules         23 of 30           26 of 30           26
control logic       16 of 20           16 of 20           14
=================== ================== ================== ==========

The folders are ``build/signoff/mut1`` and ``build/signoff/mut2``, and the
second run took 532 s. Three survivors of the first run are caught. A
stuck gate enable of the arrival flags (tone 197) is caught by out_of_order,
because the bad beat ahead of the tone's first beat marks its slot and the
valid beat is then dropped. A normalisation exponent that loses bit 5
(partition 0) is caught by the full-scale tones of workload. A smaller R
prefetch window (partition 1) is caught by the tone bound in workload,
where its worst tone takes 729 cycles.

The eight survivors of ``mut2`` were drawn again by the top's sign-off run
TS2 (``signoff run signoff/qru_top.toml`` on T19), which caught 26 of 30 in
the all-modules draw and 16 of 20 in the control draw. They are listed
below with the partition's.

**Partition.** The partition's sign-off runs S1 and S2 (``signoff run
signoff/qru_part.toml``) draw their mutants from the partition's RTL. S2
caught 27 of 30 in the all-modules draw and 18 of 20 in the control draw,
and left five survivors in ``qru_seq.sv``, two of them lost resets. After
S1 each survivor was applied by hand to a copy of the RTL and played with
the bench of ``make bench-build``. The copies without the reset of
``u_seq.lane_pipe`` and of ``u_seq.tag_sampled`` failed short_reset, while
sign-off's own mutated build of the same two passed it.

**Form of a lost reset.** Sign-off reads the RTL with Yosys and its slang
frontend, which make a flip-flop cell for every field of every stage of a
packed structure array
(``$driver$u_seq.lane_pipe[3].index`` and so on in ``mutants/rtl.json``).
A lost reset takes the reset from one of these cells only. In
``mutants/mutated.v`` mutant 30 ORs ``rst_n`` with its select bit on one
3-bit flip-flop, the index of lane stage 3 (``lane_pipe[3].index``, the
result tag's index), and mutant 98 on one bit, the valid of
``tag_sampled[3]`` (bank 3, ``u_r_odd``, which holds the odd R rows and the
order word). The hand-made copies took the reset from the whole register,
with every stage's valid and all four banks. The other conditions of the
replay play no part. The mutated ``qru_part`` stands for all four
instances, ``+signoff_mutant=N`` selects the mutant, and every mutant run
starts from all ones (``+verilator+rand+reset+1`` on a build with
``--x-initial unique``) with ``+verilator+seed+1``, not from random values.

Without its reset ``lane_pipe[3].index`` keeps its value through a pulse,
but the valid of the same stage is cleared. Every reader of the index
(store address and mask, the writes of projected, carried and fetched
elements, the generator's pivot value) is qualified by that valid, and the
flip-flop has no enable, so the next ``clk`` edge loads it from stage 2,
which was reset. A kept index is therefore never used. Mutant 30 changes
no port and no test can catch it. Its replay passes all eleven runs, and
short_reset with every ``+reset_cycles`` from 20 to 120 (101 runs with the
testbench of commit fe2c46a).

With ``tag_sampled[3].valid`` alone kept, a bank 3 read sampled on the last
rising edge before a pulse travels on through the tag pipeline after it,
with the reset destination and word, so it arrives as an R load word. The
R loader's count of pending reads then goes from 0 to 7, never returns to
0, and the partition waits in its next tone until the watchdog ends the
run. The window is one cycle for each read of bank 3, where the hand-made
copy kept a read of any bank, and the first pulse at 70 cycles misses it.
With the testbench of commit fe2c46a the replay of mutant 98 fails
short_reset at ``+reset_cycles`` of 44, 53, 56 to 59, 65 to 68, 76 to 80 and
88 to 91, and passes at the other 92 values from 20 to 130. Most failures
come in runs of four cycles, the four words of an R row, so the train of
short_reset places a pulse every four cycles from 40 to 68, and the restart
after each pulse must finish the first tone of every partition. With a
train of one pair (``+train=1``) the replay fails for ``+train_start`` of
44, 53, 56 to 59 and 65 to 68, and passes for the other 18 values from 40
to 68, so three of the eight pulses of the full train land on a read by
themselves. The full train stops at the watchdog already after its fourth
pulse, at 52 cycles, although a single pair at 52 passes:

::

    short core reset 3 of the train, 52 cycles after the first joining beat at  179689.6 ns
    MISMATCH  754795.3 ns watchdog: no transfer or ring frame for 60000 cycles
    BENCH FAIL

**Top mutant 21.** The ring discards one handshake round after its reset
instead of two. Since commit b69d673 the ring reset also clears the core's
side of the handshake, so after any ring reset both sides start from equal
levels: the first round ends on the reset levels without an answer, and the
second carries an answer that the core captured after the reset. The
mutant applies that answer one round earlier, which the specification
allows (BUSY reads 1 until the first status has arrived, and errors around
the reset may not be shown). Before that commit the core kept its
acknowledge through a ring pulse, the second round could end on it, and
step 5 of short_reset caught the mutant. The CI run of commit 799e9a9
(``signoff run signoff/qru_top.toml --only lock,design,bench,coverage,mutants``)
lists it as a survivor.

**Survivors.** Each survivor was replayed with sign-off's own mutated build.
The bench was built again against the testbench of commit e798491 with the
commands of ``mutants/bench0/build.log.cmd`` and ``compile.log.cmd`` (with
one make job), and every run was played with the arguments of
``mutants/runs/N.log.cmd`` (``+verilator+seed+1 +verilator+rand+reset+1``,
the run's plusargs, ``+period_ns=9.435 +signoff_mutant=N``). With mutant 150
(none) all eleven runs pass at both levels.

============ ======== ============================================================ ==========================
mutant       draw     change                                                       result
============ ======== ============================================================ ==========================
part 30      all      ``u_seq.lane_pipe[3].index`` without reset                   miss, equivalent
part 98      control  ``u_seq.tag_sampled[3].valid`` without reset                 caught by short_reset
part 10      all      ``u_seq.lane_busy`` ignores the valid of lane stage 1        miss, equivalent
part 21      all      ``u_seq.gen_arrival`` with the rotation flag at 1            miss, equivalent
part 111     control  ``u_seq.load_r_issue`` with its first three terms at 1       miss, timing only
top 16       all      ``u_part2.u_seq.order_requested`` never set                  miss, same figures
top 21       all      ``u_ring.discard`` counts one round                          miss, equivalent
top 26       all      ``u_part3.u_seq.packet_credit`` with sum bit 1 at 1          miss, timing only
top 27       all      ``u_part1.u_seq.load_q_pending``, bank 0 arrival inverted    miss, timing only
top 91       control  ``u_part3.u_seq.gen_enable`` at 1                            miss, equivalent
top 94       control  ``u_part3.u_seq.load_r_ready`` without ``unit + 2 == ...``   miss, timing only
top 97       control  ``u_part0.u_seq.tail_q_word[1]`` inverted while DRAIN waits  miss, equivalent
top 100      control  ``u_part0.u_seq.join_word`` at 1 in ``take_join``            miss, equivalent
============ ======== ============================================================ ==========================

With these replays the partition's draw stands at 27 of 30 and 19 of 20,
and the top's at 26 of 30 and 16 of 20 (27 of 30 before commit b69d673). The misses pass all eleven runs.
The mutants marked equivalent other than top 21, and top 16, print the
same join and tone cycles as the real RTL in every run. Top 21 was not
replayed by hand.
The timing mutants stay within the bounds of 720 and 47,000 cycles in the
runs that are held to them:

============ =============== ============== ====================== ==============
mutant       workload join   workload tone  chained joins          chained tone
============ =============== ============== ====================== ==============
none         24,001          683            13,884 to 22,433       233 to 635
part 111     24,001          683            13,887 to 22,434       236 to 635
top 26       24,023          695            14,652 to 22,436       245 to 647
top 27       25,019          683            13,884 to 22,431       233 to 635
top 94       27,957          674            13,884 to 25,837       233 to 630
============ =============== ============== ====================== ==============

The misses rest on these arguments:

* **part 30.** See above.
* **top 21.** See above.
* **part 10.** The flag only decides when the lane has drained, before a
  tone's factors are written back. Every unit ends with the 16 Q elements
  of its rotation, issued in consecutive cycles, and the drain starts only
  after a unit has ended, so an element in stage 1 always has the element
  before it in stage 2.
* **part 21.** A generator pass that carries no rotation then counts as an
  arrival. Such a pass always runs one cycle ahead of a rotation, and a
  rotation arrives while the lane still works on the elements of the one
  before it (specification, section Rotation loop), so the early flag is
  never used.
* **part 111.** The R loader also reads rows that no unit needs, past the
  last unit and for the units that reuse the rows kept from elimination.
  No packet changes in any run, and in chained join 5 takes 17,310 cycles
  instead of 16,641. A read of a kept row can arrive after the lane has
  written that row in place, so no argument shows that the extra reads
  never change a factor. Chained covers every group size from 0 to 7 and
  shows none.
* **top 16.** Partition 2 requests the order word in every cycle of the
  state ORDER, so it reads the word again until the first read arrives. The
  later arrivals load the same word again before any order move can change
  it, and the extra reads only take bank 3 from the packet read-out.
* **top 26.** Partition 3 keeps at most four packet words in flight and in
  its FIFO instead of five, which slows the read-out only.
* **top 27.** Partition 1 counts down its pending Q reads in every cycle
  without an arrival at bank 0, so the Q loader moves on to the next unit
  earlier or later than its reads arrive. It still waits until the unit's
  four words have been requested, so a unit can start two cycles after its
  last request at the earliest. A word is written into the working
  registers on the fourth edge after its request, and the unit reads word
  w no earlier than its element 2w (projection) or 4w (Q part), so every
  word is in place before it is read.
* **top 94.** Partition 3 starts the R prefetch of a unit later.
* **top 91.** The generator of partition 3 is clocked in every cycle. Its
  inputs are held from the launch of a rotation to the unit start that uses
  it and are written again only after that start, so its stages compute the
  same values whenever they are read.
* **top 97.** The bit is inverted only in the DRAIN state's hold path, and
  the count is set to 0 when the drain ends. It is read only in TAIL, which
  is entered from DRAIN alone.
* **top 100.** The top raises ``cfg_active`` only when no load word is left
  in the top and its registered copy of every partition's idle flag is set,
  and it drops every load taken during a join. The sequencer takes the last
  load word handed to a partition on the next edge, because in the IDLE
  state nothing else claims the banks, and the partition's own copy of
  ``cfg_active`` rises two edges later at the earliest. A load word
  therefore never meets ``active`` high in partition 0, which is the only
  time ``take_join`` reads the decode.

The timing mutants change only how long a tone or a join takes, which the
specification bounds and no more, so no test of the specification can catch
them while they stay within 720 and 47,000 cycles. Part 21 was also checked
after S1 with a probe in a scratch copy of the RTL, which counted 64 to
1,160 early flags per partition and run, none of them while the sequencer
waited for a rotation.

Reading of the interface
------------------------

Where the interface description leaves room, the testbench reads it as
follows:

* The data symbol of a write frame for node 1 passes unchanged.
* TONES may lag the coefficient port by up to 400 ns (ten ring cycles) at
  the data symbol that reads it. This is the interface's bound, and it is
  tighter than the bound plus the frame's own symbols, so a read at the
  worst lag would be reported.
* In test mode a pulse on ``rst_n`` is a full core reset even when no
  rising ``clk`` edge falls within it, because the flops take the pin
  directly. The two ``clk`` edges that ``join_ready`` waits after reset
  come from the synchroniser, so they are not checked in test mode.
* In test mode a pulse on ``ring_rst_n`` is a full ring reset in the same
  way, and the node runs again from the next ``ring_clk`` edge. While a join
  runs, BUSY must read 1 in every frame after the pulse, because the core
  has been busy through it.
* A bad beat taken eight or more ``clk`` cycles after the ring edge that
  takes the data symbol of a write to ERROR is caused after that write, so
  its bit must read 1 once its status has crossed (120 ``clk`` and 7 ring
  cycles).
* The outcomes of the Resets table hold when the bits of a crossing word
  reach an asserted reset up to 1 ns apart. A core reset in a join sets
  ABORTED whatever bits of the status word the ring takes at the reset. A
  ring reset as the core takes a start either loses the start or starts a
  join with the GROUP and LINE that were written, and never starts a second
  join.
