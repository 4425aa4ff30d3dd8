Probe p20: the top's own clock skew at the tree stage
=====================================================

The own clock check fails the top's own clk on T35 (signoff/pending,
``clock_flat``): skew 1.298 ns against 0.7 ns, with the staging banks'
A_CLK at 3.456 and 3.568 ns and the registers at 4.028 to 4.753 ns on
sign-off TS9's slow extraction. This probe asks how much of it a tree
stage with a delay chain before each staging bank's clock buffer removes.

Each trial runs the tree stage's script with the patch ``cts.diff`` on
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

Each ``sg13g2_buf_2`` adds 0.10 to 0.13 ns. Setup (+0.081 ns), hold
(+0.080 and +0.043 ns) and the hold buffers (641 and 636, T35 636) stay
as in T35; ``-balance_levels`` moved no register. The chain brings A_CLK
into its window (trial a's col bank trails one register by 0.022 ns,
which trial b's stop avoids), but the registers alone span 0.698 ns:
the staging write registers (``u_stage.write_data[*]_reg``, from
4.182 ns) against the flag array's gated branches (to 4.880 ns at
``gen_tone[150]``, 440 registers at 4.7 ns and later). The tree stage
needs both the chain and a shorter insertion into the gated branches (or
a later one at the staging registers) to bring the top's own skew under
0.7 ns, and the patch changes the tree script that the partition shares.
The trunk share was not measured, since it needs a routed database.
