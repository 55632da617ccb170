ECO inputs: core inputs against sign-off's references
=====================================================

What it decided: the ECO stage's rule for inputs timed against the core clock
(commit a6e1ac6), which release 1.0's sign-off run missed in shift mode.

Starting point
--------------

The sign-off run of release 1.0 (runs/release-1.0.rst) failed only on
shift-mode hold at FF: ``in_desc_word[2]``, ``[59]``, ``[46]`` and ``[61]``
reached their ``u_ingress.u_desc_input.spare`` flops 6.9, 5.5, 1.5 and 0.9 ps
short, with 9.8 to 15.8 ps of functional hold at FF.

Cause, read from sign-off's reports of that run
------------------------------------------------

Sign-off times each port against the register that the SDC helper's
``at_mean_arrival`` picks: the one whose arrival lies nearest its clock's mean,
in a session of one corner. A hold path from a port launches at that
register's early arrival.

- Functional mode, FF: reference ``u_window.push_code[242]``, early arrival
  185.6 ps.
- Shift mode, FF: the scan clock drives all three trees, so its mean takes in
  the shorter lane trees (181.9 ps against the core clock's 199.9), and the
  reference is ``u_window.entry_slot[222]``, early arrival 169.0 ps.

The shift reference launches 16.6 ps earlier than the functional one. The
global-route stage holds these inputs back by the difference of the clocks'
mean arrivals at its estimate (14.2 ps), with 15 ps on top; on these four
pins the extracted routes took more than that.

A shift-mode session in the flow cannot see this: the kit's clock gate has a
``when`` condition on its clock arc that OpenSTA reads as passing no rising
edge while its SE pin is held at 1 (as in shift mode), so every register under
a window-entry gate is unclocked there. Such a session picked the
register-tree flop ``u_calendar.fill[283]`` (early 183.7 ps at FF) and read
``in_desc_word[2]`` at +7.9 ps. Sign-off reads the gates with that condition
removed.

The rule
--------

The ECO stage (functional mode, both corners, its own extraction) finds both
references as the helper does, one corner at a time, and for each corner
takes the lead of its own session's reference over the earlier of the two.
Each input path timed against the core clock that has less than the 2 ps hold
margin plus that lead gets its last LVT or SLVT cell swapped to RVT (same
footprint, no new wires), undone if setup would fall below zero.

Run on release 1.0's routed database
-------------------------------------

``flow/eco.tcl`` of commit a6e1ac6 on release 1.0's ``route.odb`` (8 threads,
4 minutes), then ``flow/finish.tcl`` (4.5 minutes):

.. list-table::
   :header-rows: 1

   * - corner
     - session's reference (early)
     - functional reference (early)
     - shift reference (early)
     - lead kept
   * - SS
     - ``u_picker.issue_row[20]`` 262.2 ps
     - ``u_egress.eg_data[241]`` 262.6 ps
     - ``u_window.entry_slot[222]`` 244.7 ps
     - 17.6 ps
   * - FF
     - ``u_picker.issue_row[20]`` 184.3 ps
     - ``u_window.push_code[242]`` 185.6 ps
     - ``u_window.entry_slot[222]`` 169.0 ps
     - 15.4 ps

The registers found are those of the release run's sign-off reports. The
stage swapped 12 cells to RVT in two rounds (8 and 4): the input buffers of
``in_desc_word[2]``, ``[59]`` and ``[61]``, global route's delay cell behind
the input buffer of ``in_desc_word[46]``, the buffer of ``scan_in[4]``, and
seven ingress gates (six AO21x1, one OA22x2). Only ``in_desc_word[2]``
stayed under the margin, at 1.0 ps, with both of its cells already RVT. The
same database kept 18.0 ps of setup at SS and 2.4 ps of functional hold at FF
in the finishing stage's timing.

For a reading beside the stage, the finished database was timed in openroad
with the Liberty files of the release run's sign-off sessions and the
project's SDC, one corner and mode a session: this is not sign-off's verdict,
which comes from the next whole run.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst hold (ps)
     - endpoint
   * - shift, FF
     - 1.00 (was -6.9)
     - ``u_ingress.u_desc_input.spare[2]`` D, from ``in_desc_word[2]``
   * - shift, SS
     - 5.13
     - ``u_picker.phy_cmd0_col[3]`` SI
   * - functional, FF
     - 2.37
     - ``u_write_buffer.g_bank[1].u_high.u_macro`` wd_in[22]

The stage's own figure for ``in_desc_word[2]`` (1.0 ps) equals this reading.
The margin left on that pin is thin: a same-footprint swap has nothing more
to give there, and a larger one needs a delay cell at global route.
