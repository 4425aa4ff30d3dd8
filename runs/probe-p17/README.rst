Probe p17: the capacitance miss at a bank output
================================================

Each script reads a partition database and its extraction at both
corners, as an ECO round's session does: ``route.odb``,
``route_slow.spef`` and ``route_fast.spef`` in ``LEVEL_BUILD``, here links
to R13c's ``ecolast.odb``, ``ecolast_slow.spef`` and ``ecolast_fast.spef``.
Run from the repository's root with ``FLOW_SETTINGS=flow/settings
FLOW_SCRIPTS=flow/scripts THREADS=1 LEVEL=qru_part LEVEL_BUILD=<folder>
PART_BUILD=<folder> openroad -no_init -exit runs/probe-p17/<script>``, at
commit 019ba77, one thread.

* ``cap2.tcl``: ``report_check_types -max_capacitance -violators`` prints
  no pin, and so does ``-max_slew -max_capacitance -max_fanout -violators``,
  the ECO round's last check; ``report_check_types -max_capacitance``
  without ``-violators`` prints ``u_r_odd.u_macro/A_DOUT[31]`` as
  VIOLATED. ``report_net`` gives the net ``bank_read_data[223]`` two pins,
  the bank output and ``wire33108/A`` (``sg13g2_buf_4``).
* ``macro_caps.tcl``: ``sta::max_capacitance_violation_count`` and
  ``sta::max_slew_violation_count`` both give 0 (the script first also
  called ``sta::max_fanout_violation_count``, which crashed the timer with
  signal 11 in ``sta::CheckFanouts::check``, and that call was taken out).
  Of the 256 bank output pins, ``u_r_odd.u_macro/A_DOUT[31]`` reads
  0.06448 pF at slow, against a limit of 0.064 pF, and the next
  0.05659 pF (``A_DOUT[37]`` of the same bank); the highest at fast is
  0.05202 pF.
* ``limits.tcl``: ``limit_faults`` of ``flow/scripts/limits_check.tcl``
  gives one fault, ``limits: max capacitance broken at
  u_r_odd.u_macro/A_DOUT[31]``; the slew report names
  ``u_q_even.u_macro/A_DIN[40]`` at 0.47 ns (MET) and the fanout report a
  pin at 8 of 8 (MET). This is the check's failing run on a bad input.
* ``buffer.tcl``: ``buffer_macro_outputs`` of ``flow/scripts/eco_cap.tcl``
  inserts one ``sg13g2_buf_2`` for that pin and the legaliser places it.
  Its first point, 2 um above the bank, lay in the bank's 15 um pin-side
  keepout (a placement blockage from y 344.02 to 359.02 um), and the
  script now starts past every blockage: from (1970.07, 361.02) the cell
  moved 17.1 um to (1969.92, 378.00). A first run of this probe locked
  every cell before taking the fillers out, so the fillers stayed and
  nothing could be placed (DPL-0036); the round takes the fillers out
  before it locks, as the probe now does.

So the round's last check and the timer's violation count both miss a
pin that the worst-pin report names, and the ECO's electrical repair never
took the net.
