Timing constraints
==================

Each level has one SDC, ``constraints/qru_top.sdc`` and
``constraints/qru_part.sdc``, which reads its mode from ``SIGNOFF_MODE``.
Both source ``constraints/grade.tcl`` for derates, transition limits and the
clock trunk rule. Sign-off times every mode at the slow, typical and fast
corners of the kit.

Clocks and modes
----------------

========== ========= ============= ============== =================
clock      port      func period   shift period   uncertainty
========== ========= ============= ============== =================
clk        clk       9.435 ns      40 ns          0.3 ns setup, 0.05 ns hold
ring_clk   ring_clk  40 ns         40 ns          0.3 ns setup, 0.05 ns hold
========== ========= ============= ============== =================

The partition has clk alone. In shift mode scan chains 0 to 3 shift on clk
and chain 4 on ring_clk.

========== ========= =========== ==================================================
mode       scan_en   test_mode   use
========== ========= =========== ==================================================
func       0         0           functional timing, reset synchronisers in the path
shift      1         1           scan shift, resets straight from the pins
flow       free      free        the flow's own timing, func clocks
========== ========= =========== ==================================================

The flow sets no ``SIGNOFF_MODE`` and gets the flow mode, in which scan_en
and test_mode have an input delay on clk. Shift paths then get hold repair
at the tighter func period.

Grade
-----

The block is graded for 15 years at a 125 C junction. Ageing of 5% and
on-chip variation of 5% are applied as derates on cell and net delays:

============= =============== ===============
corner role   late            early
============= =============== ===============
slow          1.1025          0.95
typical       1.05            0.95
fast          1.05            0.95
============= =============== ===============

The role is taken from ``SIGNOFF_ROLE``, else from the name in
``SIGNOFF_CORNER`` (slow, typ or fast, or the kit's full corner name). A
session with neither takes the slow role. The late derate also applies to the capture
clock in a hold check, so slow-corner hold is aged too.

The maximum transition is 1.5 ns on data and 0.8 ns on clock paths. The
timer keeps the tighter of these and each Liberty pin limit, so the SRAM's
1.0 ns still binds at its pins.

Clock trunk rule
~~~~~~~~~~~~~~~~

Every clock net above the leaf buffers is routed with the non-default rule
``clock_trunk``, at twice the minimum width and twice the minimum spacing of
Metal4 and Metal5 (0.40 um and 0.42 um from the kit's 0.20 um and 0.21 um).
The values are read from the technology LEF at run time. The flow calls
``assign_clock_trunk_rule`` after clock tree synthesis at both levels. A net
is a leaf net when any of its loads is neither a buffer, an inverter nor a
clock gate.

Wire model
~~~~~~~~~~

Sign-off extracts the final layout with the kit's nominal rules and times
the slow corner at 1.12 times that capacitance and the fast corner at 0.88
times. Its SPEF files of S2 carry the same resistance at every corner. The
flow follows it in three places. The ECO stage's extraction and, from
run R4 on, the partition's timing views keep the nominal resistance as
sign-off does. The top's wire estimates still scale the resistance with
the capacitance, which reads R2's worst path 7 ps slower than sign-off's
model does (hand-off check on R2); they follow sign-off's model in the next
top pass.

* Wire estimates at placement, the clock tree and global route use a
  nominal resistance of 4.9e-4 kohm/um on Metal2 to Metal5 (sheet resistance
  at minimum width) and a capacitance fitted to the extraction, scaled by
  corner as sign-off scales. On 300 routed nets of the partition (run R2,
  each over 300 um) the extracted wire capacitance was 3.284 pF, 0.928
  times the 3.541 pF that placement estimates gave at 1.7e-4 pF/um, so the
  nominal figure is 1.58e-4 pF/um. The top uses this model from run T20 on
  (``scale_estimates``). The partition's R2 was built with 1.7e-4 pF/um at
  every corner, about 4% under sign-off's slow capacitance.
* The partition's timing views are written from an extraction whose
  capacitance ``adjust_rc`` scales to the view's corner, with the
  resistance left nominal.
* The ECO stage extracts once and writes a SPEF for each corner the same
  way.

* The top's signal estimate (Metal2 and Metal3) is calibrated to its own
  extraction from run T31 on. Probe p10 compared the placement estimate of
  every net of T29's routed round-2 ECO input, at the ECO's layer RC, with
  the extraction of the same database at the slow corner: the 1,241 nets
  over 0.1 pF carried 1.205 times the estimated capacitance and 1.870
  times the estimated resistance (``flow/scripts/spef_ratio.py``), and
  each band from 0.005 pF up 1.17 to 1.25 times the capacitance. Top routes
  go round the partitions' obstructions and change layer through vias
  that a Steiner estimate leaves out, so the top's Metal2 and Metal3
  figures are 9.16e-4 kohm/um and 1.90e-4 pF/um. Metal4 and Metal5 keep
  the nominal figures, because the clock estimate is drawn from them and
  the trunk runs at double width. In the partition the same comparison on
  R10 read 1.065 times the capacitance and 2.215 times the resistance; its
  estimate is not changed, because its sign-off passes on it and a change
  reruns every partition stage (an estimate of the resistance that is two
  times light is left for the next partition pass).
* The ECO stage measures these ratios on each round's own extraction
  (``flow/scripts/eco_estimate.tcl`` in a session of its own, then
  ``flow/scripts/spef_ratio.py``) and scales its layer RC by them at each
  corner. After each repair it reads the extraction again for every net
  whose pins it left alone (``flow/scripts/spef_drop.py``) and estimates
  only the nets it changed, so its repair is judged on routes where they
  stand (probe p10: one pin swap had read -0.404 ns as +0.081 ns when
  the repair's own estimate replaced a routed net's 0.171 pF by 0.107 pF).

The slew and load margins in repair (20% at the top, 20% and 30% in the
partition) then cover what the estimate cannot see: detours of the detailed
router and the coupling that the extraction adds. On R2 the estimate ran
7% over the extraction on long nets, and run TS2 found the top's worst
slew 43% over the limit on nets driven by buf_1, which the top no longer
uses in repair. The margins stay at 20% until a run on this model shows
how much of them is used.

Sign-off reads the cell and SRAM Liberty files of the flow scripts'
platform (cell revision 0.1.3), while the flow and the views read the
kit's own files (0.1.4). Timed with the kit's files, R2's worst path reads
-0.696 ns against sign-off's -0.515 ns, so the flow's timing is the more
pessimistic of the two (hand-off check on R2).

Partition views
~~~~~~~~~~~~~~~

``write_timing_model`` leaves set_timing_derate out, so a view written
plainly gives the top the partition's own clock and data paths at nominal
delay while sign-off and flat timing derate them. The abstract stage
therefore times every input twice, derated and nominal, and adds the
difference between the two slacks to that input's setup and hold
constraint in the view. On R2's fast view the hold constraints grew by
0.091 to 0.10 ns and the setup constraints by up to 0.168 ns (``scan_en``).
Clock-to-output arcs need no change, because the top derates them as cell
arcs.

Each corner's view is written in an OpenROAD session of its own, with that
corner alone loaded, so that each keeps its own clock-to-output and check
values.

Two sets of views are written from each partition run. The implementation
views (``build/qru_part_impl``) come from the partition's routed database,
before its ECO stage; the top's floorplan, grid, placement, clock tree and
both routes are built on them, so that the top runs beside the partition's
ECO, final and abstract stages. The delivered views (``build/qru_part``)
come from the final database, which the partition's last ECO round
(``ecocap``) writes; the top's ECO stages repair on them, and
sign-off, flat timing and the hand-off read them. The ECO changes cells and
wires inside the partition only, so its outline, pins and obstructions stay
as routed: the top's ECO stage stops unless the two LEF abstracts are the
same file, and the hand-off's provenance list checks both sets against the
partition run. The timing of the two sets differs by what the partition's
ECO changed near its ports; the top's ECO repairs against the delivered
views, so the top's sign-off times the same views that its last repair saw.

Flow margins at the top
~~~~~~~~~~~~~~~~~~~~~~~

``constraints/qru_top.sdc`` has a third mode, ``flow``, which the flow's
stages read and sign-off never sets. Two margins exist only in that mode.
Neither is a timing exception: they raise the clock uncertainty at named
clock pins, so that repair works with more to spare on paths whose figure
the flow is known to misjudge, and sign-off's modes keep the clocks'
0.3 ns setup and 0.05 ns hold uncertainty.

* Hold into the partitions: 0.20 ns at the clock pins of ``u_part0`` to
  ``u_part3``. Flat timing of run T27 with R9 read -0.089 ns at fast func
  from ``u_distrib.gen_channel[3].u_channel.out_data[29]_reg`` into
  ``u_part3``'s ``u_dist_skid``, where the top's hold repair, timing the
  partition through its view, had left at least its 0.05 ns margin, so the
  view reads such checks up to 0.14 ns better than flat timing. On that
  path the partition's first clock buffer, driven through the pin by the
  top's leaf buffer, takes 0.662 ns at the fast corner. The margin gives
  hold repair 0.15 ns more on every check into a partition.
* Setup into the flag lookup: 1.5 ns at the clock pins of
  ``u_stage.u_flags.held_row``, before routing only. In run T27 the lookup
  from the select registers to the held row read +0.46 ns at global route
  and -1.554 ns on the routed extraction, where its fanout buffers carried
  two to three times the estimated load (0.36 pF on a buf_2). With the flag
  array (T28) the path read +0.98 ns after the tree, and a first margin of
  0.5 ns left its trees as they were. The margin asks repair for 1.2 ns to
  spare, 60% of T27's gap, on nets that the array made shorter. The ECO
  repairs on the extraction, where that gap does not exist, so its
  sessions (``ECO_STAGE`` set) leave this margin out.

Both margins change only what the flow's repairs aim at; what they gained
is read in sign-off's modes.

Port budgets
------------

Every port delay counts from the mean clock arrival at the level's
registers (``at_mean_arrival``). Input and output delays have a minimum of
0 ns, so every clocked port keeps its hold check. Inputs are driven by
sg13g2_buf_4 and outputs carry 20 fF.

Top level
~~~~~~~~~

=================== ====== ========== ===========
ports               dir    clock      delay
=================== ====== ========== ===========
join_*              in     clk        4.7 ns
join_ready          out    clk        4.7 ns
coef_ready          in     clk        3.8 ns
coef_*              out    clk        3.8 ns
ring_in[7:0]        in     ring_clk   20 ns
ring_out[7:0]       out    ring_clk   20 ns
scan_in[3:0]        in     clk        4.0 ns
scan_out[3:0]       out    clk        4.0 ns
scan_in[4]          in     ring_clk   4.0 ns
scan_out[4]         out    ring_clk   4.0 ns
=================== ====== ========== ===========

The join, coefficient and ring budgets are those of the chip. The same
values hold in shift mode. The scan budget leaves the tester 4.0 ns of a
core period and is ample at the 40 ns shift period.

Partition boundary
~~~~~~~~~~~~~~~~~~

Every path across the partition boundary runs from a register on one side
to a register on the other. Of the core period less setup uncertainty
(9.435 - 0.3 = 9.135 ns), 0.9 ns is held back for the clock offset between
the levels: 0.35 ns of spread in the partition's insertion about its
target, and about 0.53 ns that the derates add on the clock latency that
the two registers don't share. The rest is split as follows.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - partition
     - SDC delay
     - top
   * - dist_valid, dist_data, dist_kind, dist_index, dist_tone, result_ready,
       cfg_active, cfg_group, cfg_line, scan_in
     - in
     - 3.0 ns
     - 6.135 ns
     - 5.235 ns
   * - rst_n
     - in
     - 4.5 ns
     - 4.635 ns
     - 3.735 ns
   * - dist_ready, result_valid, result_data, result_kind, result_index,
       result_tone, result_last, stat_idle, scan_out
     - out
     - 2.5 ns
     - 6.635 ns
     - 5.735 ns

The partition column is what the partition's own logic may use behind an
input pin or ahead of an output pin. The SDC delay is 9.135 ns less that
share. The top column is what the top may use from its launching register
to the partition pin, or from the partition pin to its capturing register.
For every boundary path, top + partition + 0.9 ns = 9.135 ns, which flat
timing can check.

The inside shares follow from the structure. An output leaves a register
through a pin buffer. An input reaches a skid buffer, whose ready input
also drives the enables of its 64-bit word. rst_n is the top's
synchronised reset and feeds a buffer tree to every flop in the
partition, so it keeps more of the period inside.

Resets and test controls
------------------------

At the top, rst_n and ring_rst_n are asynchronous inputs. Each is bounded
by ``set_max_delay -ignore_clock_latency`` of one core period, with its hold
check cut. In the partition, rst_n comes from the top's synchroniser on
clk and is timed as a clocked input. scan_en and test_mode are held by case
analysis in func and shift, and take different values in the two modes.

Exceptions
----------

================================================ =============================================================
exception                                        reason
================================================ =============================================================
set_max_delay 9.435 from rst_n, ring_rst_n       asserted asynchronously, released through a two-flop
                                                 synchroniser, or in test mode straight to the flops
set_false_path -hold from rst_n, ring_rst_n      the release is resynchronised, so no clock gives a hold relation
set_max_delay 9.435 between clk and ring_clk     asynchronous clocks. Every path carries a synchronised
                                                 request or acknowledge, or a word held until its handshake
                                                 is seen two edges later, and the bound keeps the word's
                                                 bits within one core period of each other
set_false_path -hold between clk and ring_clk    no hold relation between asynchronous clocks
set_case_analysis on scan_en, test_mode          selects the mode
================================================ =============================================================

There are no clock groups, multicycle paths or false paths inside one
clock.

Clock domain crossings
----------------------

The ring and the core exchange one command and one status word a round
through a toggle handshake. The request (``u_ring.request``), the
acknowledge (``u_ring.u_port.acknowledge``) and the core's alive flag
(``u_ring.u_port.alive``) each pass a two-flop synchroniser. The command
word is loaded with the request toggle and held until the acknowledge
returns, and the status word (``u_ring.u_port.answer``) is captured in one
core cycle before the acknowledge toggles. Both words are read only under
their synchronised handshake, so they are listed as qualified. Neither word
has a reset, nor have the start's n and L that the command word is loaded
from, so a reset of the domain that writes a word cannot change it while the
other domain reads it. The core's side of the handshake (the request's
synchroniser and the acknowledge) takes the ring reset, released on clk,
and not the core reset. The acknowledge therefore toggles only to answer a
request that the core has taken, and the ring reads each status only after
its own acknowledge has passed the synchroniser. Each word carries a tag,
the handshake level that it belongs to, and a word whose tag differs from
the reader's level is not used, because a ring reset can toggle the request
without a new word. The
resets are listed with the reset scheme in func mode. In shift mode they
reach the flops straight from the pins and are listed as such.

Session variables
-----------------

================== ============================== ================================================
variable           set by                         effect
================== ============================== ================================================
SIGNOFF_MODE       sign-off                       func or shift, or the flow mode when unset
SIGNOFF_ROLE       sign-off                       slow, typical or fast derates
SIGNOFF_CORNER     sign-off, or the flow          role from the corner name if no role is given
writing_views      the flow, for the block views  the clock port gets no driving cell, so the
                                                  views leave its delay out of every arc
================== ============================== ================================================
