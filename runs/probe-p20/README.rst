Probe p20: the top's own clock skew at the tree stage
=====================================================

The own clock check fails the top's own clk on T35 (signoff/pending,
``clock_flat``): skew 1.298 ns against 0.7 ns, with the staging banks'
A_CLK at 3.456 and 3.568 ns and the registers at 4.028 to 4.753 ns on
sign-off TS9's slow extraction. This probe asks how much of it a tree
stage with a delay chain before each staging bank's clock buffer removes.

Each trial runs the tree stage's script with the patch ``cts.diff`` (trial
c adds ``cts-c.diff``) on
T35's ``place.odb``, at commit e84459a's flow and settings, with
``LEVEL=qru_top``, ``PART_BUILD`` at the implementation views, three
threads, ``PAD_CELL=sg13g2_buf_2`` and ``PAD_TARGET=0.36``, in a build
folder of its own. The patch puts buffers, one at a time, between a
bank's feeder net and its ``clock_bank_*`` buffer until A_CLK leads the
bank's latest register by 0.36 ns at most. Trial b also gives the tree
builder ``-balance_levels`` and stops the chain 0.11 ns before A_CLK
would pass the earliest register. The patch's last block prints one line
over both clocks, which is not used here. ``measure.tcl`` reads each
stage database, the slow constraints and the placement estimate, and
lists the arrival at every clk register's CLK pin (clock gates left
out) and at the staging banks' A_CLK.

All figures are estimates: the slow corner on placement parasitics, at
the tree stage, before routing.

.. list-table::
   :header-rows: 1

   * - database
     - buffers (col, row)
     - A_CLK col, row (ns)
     - registers (ns)
     - skew over 4,183 pins (ns)
     - bank leads after the repairs (ns)
   * - T35 ``cts.odb``
     - 0, 0
     - 3.754, 3.636
     - 4.182 to 4.880
     - 1.244
     - 0.428 to 0.714, 0.546 to 0.713
   * - trial a
     - 4, 3
     - 4.204, 4.029
     - 4.182 to 4.880
     - 0.851
     - -0.022 to 0.261, 0.153 to 0.315
   * - trial b
     - 3, 3
     - 4.097, 4.029
     - 4.182 to 4.880
     - 0.851
     - 0.085 to 0.369, 0.153 to 0.315
   * - trial c
     - 3, 3
     - 4.097, 4.026
     - 4.278 to 4.880
     - 0.854
     - 0.210 to 0.369, 0.281 to 0.315

Each ``sg13g2_buf_2`` adds 0.10 to 0.13 ns. Setup (+0.081 ns), hold
(+0.080 to +0.082 ns at slow, +0.040 to +0.043 ns at fast) and the hold
buffers (636 to 663, T35 636) stay near T35's; ``-balance_levels`` moved
no register. The chain brings A_CLK into its window (trial a's col bank
trails one register by 0.022 ns, which trial b's stop avoids), but the
registers alone span 0.698 ns in trials a and b.

``groups.tcl`` sorts T35's tree by the clock gate above each register
(same estimate):

=============================== ========= ================ ==========
branch                          registers arrival (ns)     mean (ns)
=============================== ========= ================ ==========
no gate                         1,849     4.320 to 4.618   4.471
``u_distrib`` capture gates     64 + 64   4.341 to 4.468
``u_stage.u_held_gate``         81        4.281 to 4.302   4.292
``u_stage.u_write_gate``        75        4.182 to 4.207   4.195
flag array, 256 tone gates      8 each    4.284 to 4.880   4.653
=============================== ========= ================ ==========

The ungated registers sit 33 to 34 buffers below the clock port: the
tree builder delays the top's register tree with chains of
``sg13g2_buf_16`` (``delaybuf_*``, about 0.09 ns each) to meet the
partitions' clock pins, whose views carry their internal insertion
(``path.tcl``: 17 such buffers in one chain to ``gen_tone[150]``). Below
each tone gate, an ``sg13g2_slgcp_1`` (the kit's only scan clock gate)
drives 0.041 pF with a 0.268 ns slew and takes 0.295 ns, and two buffer
levels follow. The tone branches come out 0.18 ns later than the ungated
registers on average and 0.6 ns apart among themselves (25 of 256 end
after 4.75 ns); the write gate's branch is the earliest.

Trial c is trial b with ``cts-c.diff``: up to four buffers before the
clock pin of each clock gate whose earliest register arrives more than
0.05 ns before ``PAD_EARLY=4.30``. Only the write gate took one (its
registers from 4.330 ns), so the registers span 0.602 ns (4.278 ns at
``gen_tone[63]`` to 4.880 ns). The skew over flops and SRAM clock pins
stays 0.854 ns, because each bank's A_CLK must lead its own registers
(4.2 to 4.5 ns) by up to 0.36 ns and so comes at 4.026 and 4.097 ns. With
requirement 9's 0.7 ns counted at the SRAM pins too, A_CLK may not come
before 4.18 ns while the latest register is at 4.88 ns, so the tree
stage also has to bring the flag array's late branches in, by about
0.15 ns at this estimate, before both limits can hold. The patches
change the tree script that the partition shares. The trunk share was
not measured, since it needs a routed database.
