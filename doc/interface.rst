Interface
=========

The block has a joining input from channel estimation, a coefficient output
to the precoder and a node on the chip's 8-bit register ring. The joining
input and the coefficient output run on ``clk``. The ring runs on
``ring_clk``, which is asynchronous to ``clk``.

Ports
-----

=================== ====== ========== ===================================================
port                dir    clock      meaning
=================== ====== ========== ===================================================
clk                 in                core clock, 105.984 MHz
rst_n               in                core reset, asserted low, asynchronous assertion
ring_clk            in                ring clock, 25 MHz
ring_rst_n          in                ring reset, asserted low, asynchronous assertion
join_valid          in     clk        joining input beat valid
join_ready          out    clk        joining input beat taken
join_data[63:0]     in     clk        two complex values
join_tone[7:0]      in     clk        tone, 0 to 255
join_kind[1:0]      in     clk        0 joining row, 1 joining column, 2 Q load, 3 R or order load
join_index[5:0]     in     clk        word index (below)
coef_valid          out    clk        coefficient beat valid
coef_ready          in     clk        coefficient beat taken
coef_data[63:0]     out    clk        two complex values, or the order word
coef_tone[7:0]      out    clk        tone
coef_kind[1:0]      out    clk        0 Q word, 1 R word, 2 order word
coef_index[5:0]     out    clk        word index (below)
coef_last           out    clk        last beat of a tone's packet
ring_in[7:0]        in     ring_clk   ring symbol from the previous node
ring_out[7:0]       out    ring_clk   ring symbol to the next node
scan_en             in                scan shift enable
test_mode           in                test mode, bypasses the reset synchronisers
scan_in[4:0]        in                scan chain inputs, chains 0 to 3 on clk, chain 4 on ring_clk
scan_out[4:0]       out               scan chain outputs
=================== ====== ========== ===================================================

A transfer happens on a rising clock edge at which valid and ready are both
high. Once valid is raised it stays high, with its data, tags and
``coef_last`` unchanged, until the transfer. Ready may rise and fall at any
time.

Word indices
------------

=============================== ============================= ==========================================
kind                            index                         contents
=============================== ============================= ==========================================
joining row (0), column (1)     0 to 3, the pair p            elements (lines) 2p and 2p+1
Q load (2), Q word (0)          {column [2:0], word [1:0]}    rows 2w and 2w+1 of that column
R load (3), R word (1)          {row [2:0], word [1:0]}       columns 2w and 2w+1 of that row
order load (3), order word (2)  32                            order word in bits [23:0]
=============================== ============================= ==========================================

An R word that holds no element on or above the diagonal (2w + 1 < row) is
not a valid index. The element layout in a word and the meaning of the
order word are given in the specification.

Joining input
-------------

The block is idle or joining. A join starts when a start command from the
ring reaches the core and ends when the last beat of the 256th packet has
been transferred on the coefficient output.

* **Factor loads** (kinds 2 and 3) are taken while the block is idle and
  written straight into the banks of the owning partition. They set the
  group's starting factors after reset or after a line leaves. A factor
  load while a join runs is taken, dropped, and sets ``LOAD_IN_JOIN`` alone,
  whatever its index.
* **Joining beats** (kinds 0 and 1) are taken while a join runs. While the
  block is idle, a joining beat waits in the input buffer, so
  ``join_ready`` falls and beats keep their order. It is taken once a start
  reaches the core. A source can therefore send its first joining beat
  right after writing the start. A load behind a waiting joining beat waits
  with it, so the loads for a join are sent before its joining beats.
* Joining beats may arrive in any order across tones, kinds and pairs. A
  tone is processed once all eight of its beats have arrived. A second beat
  with the same tone, kind and index within one join is taken, dropped, and
  sets ``DUPLICATE``. The first beat's data is kept.
* A beat with an index that is not valid for its kind is taken, dropped,
  and sets ``BAD_INDEX``. No beat stalls the port for being wrong.

A word is classified as it leaves the input buffer. Every word transferred
after the edge that takes the join's last beat is handled as in an idle
block, the first one included.

Partition p processes its tones (t mod 4 = p) in increasing tone order,
each once all its beats are in.

Coefficient output
------------------

Each tone's packet is 53 beats, always in this order: the 32 Q words
(columns 0 to 7, words 0 to 3), the 20 R words that hold an element on or
above the diagonal (rows 0 to 7, words from row/2 to 3), and the order word
with ``coef_last`` high. Elements below the diagonal in an R word are zero.
Packets of one partition leave in increasing tone order. Packets of
different partitions never interleave, and their order is free. A packet
waits for ``coef_ready`` without limit and holds back only its own
partition.

Register ring
-------------

Every ``ring_clk`` cycle the node passes ``ring_in`` to ``ring_out`` one
cycle later, except where it answers a frame. A frame is three symbols in
consecutive cycles: a header, an address and a data symbol. Between frames
the ring carries idle symbols (0x00). A header may follow the data symbol of
the frame before it directly. A symbol with bit 7 set, outside a frame, is
a header.

===== ======================================================
bit   header symbol
===== ======================================================
7     1, frame start
6     1 write, 0 read
5:3   node number, 1 for this block
2:1   0
0     done, set by the node that answered
===== ======================================================

A frame for node 1 is answered by this node: it sets the done bit of the
header it forwards, and on a read it replaces the data symbol with the
register's value, on a write it writes the data symbol. Other frames are
passed unchanged. An address with no register reads 0x00 and ignores
writes.

Registers
~~~~~~~~~

======= =========== ====== ======= =======================================================
address name        access reset   meaning
======= =========== ====== ======= =======================================================
0x00    ID          R      0x51    block identity
0x01    CONTROL     W      0x00    bit 0: write 1 to start a join, reads 0
0x02    GROUP       RW     0x00    bits [2:0]: group size n before the join
0x03    LINE        RW     0x00    bits [2:0]: joining line L
0x04    STATUS      R/W1C  0x01    bit 0 BUSY (R), bit 1 ABORTED (W1C)
0x05    TONES_LO    R      0x00    tones completed in this join, bits [7:0]; takes a snapshot
0x06    TONES_HI    R      0x00    bit 0: tones completed, bit 8, from the snapshot
0x07    ERROR       R/W1C  0x00    sticky errors, write 1 to clear
======= =========== ====== ======= =======================================================

Other bits read 0 and ignore writes.

ERROR bits: 0 ``LOAD_IN_JOIN``, 1 ``DUPLICATE``, 2 ``BAD_INDEX``,
3 ``START_BUSY`` (a start written while BUSY), 4 ``START_ABORTED`` (a start
written while ABORTED).

A start write takes GROUP and LINE as they are at that moment. BUSY rises
in the same ring cycle and stays high until the core reports the join
finished (256 tones) in a status that it captured after taking that start.
The core keeps its own copy of n and L for the whole join, so later writes
to GROUP and LINE, or a ring reset, do not affect a running join. A start
written while BUSY or ABORTED is 1 is ignored and sets the matching error
bit. The core also ignores a start while a join runs and reports it as
``START_BUSY``.

Status crosses from the core as one word (busy, tones completed and the
errors found since the last status), captured in a single core cycle and
returned with the handshake's acknowledge, which repeats continuously. A
round takes three ring cycles, or up to five when a synchroniser resolves
late. The core reports each error once, and ERROR is kept in the ring node.
Reading TONES_LO captures the whole count, and TONES_HI returns bit 8 of
that capture, so a two-byte read gives a count that was true at one moment.

TONES never decreases within a join. After a start, TONES keeps the last
join's count until the second status captured after the core took the start
has arrived, since the first still carries the old count. The registers
follow the core with these bounds:

=============================================== ==========================================
event in the core                               register shows it at most
=============================================== ==========================================
a tone's last beat transferred (TONES)          10 ring cycles later
a join's last beat transferred (BUSY falls)     10 ring cycles later
an error found                                  10 ring cycles later
``rst_n`` asserted (ABORTED rises, BUSY falls)  4 ring cycles later
=============================================== ==========================================

An error found by the core after the data symbol of a W1C of its bit always
reads 1 afterwards. One found up to 10 ring cycles before that data symbol
may be seen before or after the W1C, so it reads 0 or 1.

Resets
------

=================== =================================================================================
event               outcome
=================== =================================================================================
core reset alone    The join is aborted. Staging, the joining buffers and partial packets are
                    dropped, ``coef_valid`` and ``join_ready`` are low while ``rst_n`` is low, and
                    the banks keep their contents. Only the tone that a partition was updating can
                    hold partial factors, and it is one of the first three of that partition's tones
                    whose packets were not sent in full. The other tones keep their loaded or their
                    new factors. Load words still in the block are dropped, so a load taken in the
                    last 5 ``clk`` cycles (probe p18) before ``rst_n`` falls may be lost, as may a
                    load waiting behind a joining beat, and errors that the core has not yet reported
                    are lost. The ring side sets ABORTED if BUSY was 1, clears BUSY, and refuses
                    starts until ABORTED is cleared. A start written before the ring has seen the
                    reset (up to 4 ring cycles after ``rst_n`` falls) sets BUSY and is then aborted
                    with ABORTED. A start written after that waits and runs once the core has left
                    reset. Software reloads the factors before clearing ABORTED, and the source sends
                    no joining beat from the core reset until the factors are reloaded and the next
                    start is written.
ring reset alone    The ring registers return to their reset values, so ERROR reads 0x00, and
                    ``ring_out`` carries idle symbols. A running join goes on with the n and L that the
                    core took. BUSY reads 1 until the first status from the core has arrived, then
                    follows the core, so a start is refused until the ring knows whether a join runs.
                    A start that has not reached the core is cancelled, which can happen to a start
                    whose data symbol was taken up to 7 ring cycles before ``ring_rst_n`` falls. BUSY
                    then reads 0 once the first status has arrived. The first statuses after the reset
                    are discarded, so errors that the core finds from 10 ring cycles before
                    ``ring_rst_n`` falls until 15 ring cycles after it rises may not be shown.
both                The join is aborted and the ring registers return to their reset values, so
                    ABORTED reads 0. Software reloads the factors after both resets in a join.
=================== =================================================================================

Each reset is asserted asynchronously and released through a two-flop
synchroniser in each domain that it resets. ``ring_rst_n`` is released on
``ring_clk`` for the ring node and on ``clk`` for the core's side of the ring
handshake, which ``rst_n`` does not reset. ``join_ready`` rises no earlier than the
second ``clk`` edge after ``rst_n`` rises, and a beat transferred on the
first edge at which it is high is processed normally. Outside test mode,
the ring node answers a frame whose header is taken at the third
``ring_clk`` edge after ``ring_rst_n`` rises or later. Symbols taken before
that edge are lost.

Scan
----

In test mode (``test_mode`` = 1) the reset synchronisers are bypassed, so
``rst_n`` and ``ring_rst_n`` act directly. With ``scan_en`` = 1 every flop
shifts. Chains 0 to 3 hold the core-domain flops of the top, chain 4 the ring
domain. Each partition has four chains of its own on ``clk``, joined in the
top's core chains.
