Top-level testbench
===================

The testbench ``qru_tb`` drives ``qru_top`` (instance ``dut``) through its
ports alone. It plays a case from ``tests/cases`` on the joining input,
checks every coefficient beat against the expected packets of the
reference model, and reads and writes the registers through the ring. A
run is chosen with ``+test=NAME``. Every run ends with ``BENCH PASS``, or
with ``BENCH FAIL`` after the mismatches have been printed.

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
                                               of the touched tones only, second join on the kept factors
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
   the case's own loads, because no other tone can have been touched. Join
   0 is then started again from its start record.
2. The second pulse comes 20 beats into the first packet after the 100th,
   once the packets of tones 0 to 3 are out. Only the tones whose packet of
   join 0 was not taken in full are reloaded, from the expected packets of
   join 0, which carry every factor word that a load can write.
3. Join 1 starts from these factors and every packet must match. About 100
   tones are not reloaded, so their packets show that the banks kept the
   factors of join 0 through the reset.

``+reset_cycles=N`` and ``+reset_beat=N`` move the two pulses.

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
vectors of commit fe2c46a (``make bench``, one run after another on a shared
machine with a load average of about 19 on its 15 cores). Times are
wall-clock seconds of each simulation. Cycles are those printed by the run
for its join, from the first joining beat taken to the last packet beat.

=============================== ======= ======= ================== ==============
run                             result  time s  join cycles        tone cycles
=============================== ======= ======= ================== ==============
``+test=workload``              pass    3.0     24,001             683
``+test=chained``               pass    10.6    13,884 to 22,433   233 to 635
``+test=backpressure +seed=7``  pass    3.6     27,561             1,452
``+test=out_of_order``          pass    2.2     15,971             351
``+test=load_in_join``          pass    2.1     13,975             346
``+test=ring``                  pass    1.8     13,936             285
``+test=core_reset``            pass    3.3     13,936             285
``+test=ring_reset``            pass    2.0     13,936             285
``+test=early_beat``            pass    1.9     13,938             285
``+test=first_access``          pass    2.0     13,935             285
``+test=short_reset``           pass    3.1     14,842             464
=============================== ======= ======= ================== ==============

The chained run makes eight joins, from 13,884 cycles at n = 0 to 22,433
at n = 7. The workload figures are 24,001 join cycles against the bound of
47,000 and 683 tone cycles against 720. The figures of short_reset are
those of its join 1 (n = 4). The eleven runs take 35.6 s together in that
``make bench``, and Verilator reports 31.7 s of processor time for them,
against the 40 s that sign-off aims at for the whole bench. Sign-off's own
bench check on the partition (``signoff run signoff/qru_part.toml --only
bench``) passes all eleven runs and 14 of 14 items, with 20.8 s of
simulation time.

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

The survivors left change only what the interface description leaves free:

* the order word read again while it is awaited (partition 2), and a
  generator enable held on (partition 3), which change no port,
* one result FIFO entry fewer (partition 3), which lengthens the worst
  workload tone from 683 to 695 cycles, still within 720,
* a Q load counter that settles early or late (partition 1), which moves
  the workload join from 24,254 to 25,071 cycles,
* an R prefetch condition dropped (partition 3), at 674 tone cycles,
* one stale status round fewer discarded after a ring reset. A stale answer
  there is at most one handshake round old, which lies within the lag that
  the interface description allows for status,
* a Q write-back word count and a joining-word decode in partition 0
  (control draw), which no run has yet shown at the ports.

The cycle figures of this list were printed by the workload run of the
first run's mutant bench (before the tone bound was added).

The partition's own sign-off run (S1, ``signoff run signoff/qru_part.toml``)
draws its mutants from the partition's RTL and passed both draws, with five
survivors in ``qru_seq.sv``. Each of them was applied by hand to a copy of
the RTL outside the repository, the bench was built against that copy with
the Verilator command of ``make bench-build``, and all eleven runs were
played on it.

=============================================== ========== ======= =================
mutant                                          draw       line    short_reset
=============================================== ========== ======= =================
``u_seq.lane_pipe`` without its reset           all        411     fail (caught)
``u_seq.tag_sampled`` without its reset         control    494     fail (caught)
``u_seq.lane_busy``, one stage's valid at 0     all        251     pass
``u_seq.gen_arrival``, rotation flag at 1       all        223     pass
``u_seq.load_r_issue``, condition at 1          control    590     pass
=============================================== ========== ======= =================

The other ten runs pass on all five copies, and all eleven pass on the
real RTL.

Without its reset the lane's tag pipeline keeps the elements that were in
flight at the second pulse. They are written after the pulse into the first
tone of their partition, whose factors join 1 then reads:

::

    MISMATCH  269126.3 ns join 1 tone 3 beat 8: expected Q 8 last 0 data 052cffe000000000, seen Q 8 last 0 data 0805fcf2fcef0c52
    17 mismatches in test=short_reset
    BENCH FAIL

Without the reset of ``tag_sampled`` a bank read sampled just before the
first pulse arrives after it. The partition then counts one read fewer than
it made and never finishes its first tone of the restarted join 0, so the
run stops at the watchdog:

::

    MISMATCH  792535.3 ns watchdog: no transfer or ring frame for 60000 cycles
    BENCH FAIL

This mutant fails with ``+reset_cycles`` at 48, 56, 64, 70, 76, 84, 92 and
100, and passes at 40, before the partitions read the factors of their
first tones. The lane mutant fails with ``+reset_beat`` at 10, 20, 30 and
40. short_reset also passes on the real RTL from all-ones and random starting values
(``+verilator+rand+reset+1``, and ``+2`` with seeds 5 and 9), and both
mutants fail from all-ones, the start that sign-off's mutant check uses.

The other three survivors change no behaviour at the ports and stay misses
of the testbench:

* ``u_seq.lane_busy`` with the valid of lane pipeline stage 1 stuck at 0.
  The flag only decides when the lane has drained, before a tone's
  factors are written back. Every unit ends with the 16 Q elements of its
  rotation, issued in consecutive cycles, so an element in that stage
  always has the element before it in the next stage and the decision
  comes out the same. A probe in a scratch copy of the RTL found no cycle in the
  eleven runs with an element in that stage alone.
* ``u_seq.gen_arrival`` with the rotation flag of the generator's last
  stage stuck at 1. A generator pass that carries no rotation then counts
  as an arrival. Such a pass always runs one cycle ahead of a rotation, and
  a rotation arrives while the lane still works on the elements of the one
  before it (specification, section Rotation loop), so the early flag is
  never used. The probe counted 64 to 1,160 of these early flags per
  partition and run, none of them while the sequencer waited for a
  rotation.
* ``u_seq.load_r_issue`` with the first three terms of its condition (the
  state, the unit count and the need for a load) stuck at 1. The R loader
  then also reads rows that no unit needs, past the last unit and for the
  units that reuse the rows kept from elimination. No packet changes in
  any run, and the extra reads only take bank cycles from the packet
  read-out. In chained, joins 1, 4 and 5 take 13,978, 15,144 and 17,310
  cycles instead of 13,960, 15,006 and 16,641, and the worst tone of join 1
  takes 319 cycles instead of 301. The workload stays at 24,001 and 683.
  The specification bounds only the tone and join cycles (720 and 47,000),
  and the mutant stays within both.

The first two print the same join and tone cycles as the real RTL in all
eleven runs.

The partition's second sign-off run (S2) drew the same five mutants with
short_reset in the bench, and all five survived again. The tool's own
mutated build of each lost reset passes short_reset when replayed
(``mutants/bench0/test=short_reset.sh +signoff_mutant=30`` and ``98``,
from random starting values as in the check), so the hand-made copies above
do not behave as the tool's mutants do, and the cause was not found. The
two reset survivors therefore stay misses of the testbench, with the
other three.

Reading of the interface
------------------------

Where the interface description leaves room, the testbench reads it as
follows:

* Register bits that the tables do not name read 0, so GROUP and LINE
  return bits [2:0] of a write.
* The data symbol of a write frame for node 1 passes unchanged.
* "The first ring cycle after its reset is released" is the first cycle
  after the two-flop synchroniser has let go, which is the third rising
  ``ring_clk`` edge after ``ring_rst_n`` rises.
* A factor load during a join sets LOAD_IN_JOIN only, also when its index
  is not valid.
* TONES may lag the coefficient port by up to 400 ns (ten ring cycles),
  which covers the "about six ring cycles" of the interface description
  and the frame's own three symbols.
* In test mode a pulse on ``rst_n`` is a full core reset even when no
  rising ``clk`` edge falls within it, because the flops take the pin
  directly. The two ``clk`` edges that ``join_ready`` waits after reset
  come from the synchroniser, so they are not checked in test mode.
