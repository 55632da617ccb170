Run third-route
===============

The third back-end run took the frozen RTL (commit 4d6c025) and the synthesis
netlist of run second-route from the floorplan to GDS and views with the flow
of commit e9bc3a0, on eight threads (twelve for detailed routing). It carries
the fixes for the misses of run second-route's sign-off run.

Fixes
-----

* Power grid. The M5-to-M8 via stacks landed on M6 and M7 pads as wide as
  the 1.6 um M8 strap, which broke the deck's maximum M6 width (M6.W.2, 510
  markers) and V7 enclosure (V7.M7.EN.1, 93). The grid now has M7 straps of
  0.544 um every 10.8 um and joins M5 to M6, M6 to M7 and M7 to M8 level by
  level, each with a set cut pitch.
* Clock trunk rule. The double width on M6 and M7 is an even multiple of the
  minimum width, which the deck forbids (M6.W.3, M7.W.3). The rule is now
  three times the width and twice the spacing.
* Clock gates. The tree builder gives the window's 32 clock gates a shallow
  tree of their own from the tap and does not balance it against the register
  tree. flow/balance.tcl puts clock buffers ahead of that tree until its
  registers' median arrival meets the register tree's (three BUFx8 here).
* Ports and constants. Every input port now drives one buffer (848 from
  buffer_ports, the scan inputs and scan_en through insert_buffer), and
  repair_tie_fanout gives each constant load its own tie cell (277 TIELO, 11
  TIEHI), where one tie cell had driven 246 pins.
* Scan hold. Scan-in pins under 15 ps of hold at FF after the global-route
  repair get a delay cell (398 here), since the two FF misses of run
  second-route were scan paths that lost 11 ps from the estimate to
  extraction.
* Shift mode. sdc/shift.sdc no longer times hold into the D pins of the
  crossings' synchroniser first stages, which scan_en deselects in that mode.

Results by stage
----------------

Slacks are in ps with the 5% derates, from the flow's own timing.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 22

   * - stage
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - other
   * - placement (ideal clocks)
     - 31.7
     - -6.1
     -
     -
     - TNS 0
   * - clock tree and repair
     - 1.1
     - 15.1
     - 253.6
     - -11.3
     - 13,211 hold buffers, RSZ-0064
   * - global route, before repair
     - -44.9
     - 6.0
     - 211.2
     - 1.0
     - TNS -2,312 ps, no overflow
   * - global route, after repair
     - 25.5
     - 19.4
     - 255.3
     - 10.1
     - 21 hold buffers, 398 scan delay cells
   * - detailed route
     -
     -
     -
     -
     - 0 violations (39,774 in the first pass)
   * - extracted (finish)
     - 20.7
     - 2.7
     - 253.4
     - 0.9
     - design area 37,213 um2, 58%

In run second-route the extracted figures were +17.8 and +5.1 ps at SS and
-1.4 ps of hold at FF. Global route used 25.45% of its resources with
1,403,109 um of wire. Detailed routing took 73 minutes on twelve threads.

Clock figures
-------------

From ``scripts/clock_report.tcl`` on the final database with its extracted
parasitics, one corner a session:

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - clock
     - corner
     - insertion (ps)
     - skew (ps)
     - run second-route
   * - ``clk_core``
     - SS
     - 364.7
     - 43.0
     - 381.6 and 110.0
   * - ``clk_core``
     - FF
     - 261.2
     - 42.0
     - 276.1 and 89.6
   * - lane 0 capture flops
     - SS
     - 192.1
     - 8.1
     - 192.2 and 7.0
   * - lane 1 capture flops
     - SS
     - 214.4
     - 14.1
     - 217.5 and 11.5

Balancing the gated branches brought the core clock's skew within the 60 ps
target at both corners. Insertion at SS is still 14.7 ps over the 350 ps
limit. On the second route's extracted database the latest register's clock
path spent 98.6 ps in the trunk (three BUFx12f over about 235 um) and the
rest in nine buffers of the register tree, the slowest a level-6 buffer
driving 21 leaf buffers (69 fF, 37.5 ps) and its leaf (50.3 ps). Two tree
settings were tried on the second route's placement with placement
parasitics, against a register tree of 392 to 445 ps:

.. list-table::
   :header-rows: 1

   * - tree builder setting
     - register tree (ps)
   * - sink clusters of 24 within 60 um
     - 394 to 443, median 410
   * - the same and 150 um between buffers
     - 337 to 435, median 389

Neither was taken: the first gains 2 ps and the second widens the spread to
98 ps. The lanes' input hold at the pins is 42.0 and 25.1 ps at SS.

Project checks
--------------

* Scan shift on the final netlist: 32 chains, 21,387 flops, longest 699,
  ``SCAN SHIFT PASS``.
* Four-state reset check: ``RESET XCHECK PASS``.
* SLVT 1,772 of 149,370 cells (1.2%), starting utilisation 53.4%, outline
  311.58 by 208.17 um (1.50:1); 132,410 placed instances against 50,000, so
  scripts/vt_share.py fails on the size as before.
* Capture table: runs/capture_table.rst.

The 32 scan-input buffers were named after their ports (``scan_in[4]_input876``),
and the flow's own parasitics reader does not match those names in the SPEF
(STA-1648, STA-1650), so these nets carry no parasitics in the flow's own
timing and in the clock report.

Sign-off run
------------

``signoff run signoff/valley_tm.toml --record`` on the final database, ten
jobs. The functional mode's slack passes at SS, TT and FF, and the four DRC
rules of run second-route are clean (the check failed only on their stale
pending rows). What failed::

    fail hold/shift/FF: -0.095777 ns (at least 0), u_capture0.eb_storage[2023]$_DFF_P_/QN
      to u_reorder.u_odd_high.u_macro/wd_in[103]; 520 of 44506 endpoints miss
    fail slew/func/SS: 87 pins over; worst u_reorder._4883_/B 0.3974 ns (at most 0.32)
    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[10],
      scan_in[26], scan_in[27], scan_out[0]
    fail SS: 32 of 150684 loaded nets have no or partial parasitics (unrouted or open?):
      scan_in[0], scan_in[10], scan_in[11], scan_in[12], scan_in[13] and 27 more

The shift-mode misses are the elastic-buffer words written into the reorder
SRAMs, timed for hold between the lane trees and the core tree under the one
scan clock. The synchroniser paths of run second-route now pass with their
exceptions, and sdc/shift.sdc excepts the SRAM inputs as well, for the same
reason. The scan-input buffers were put in before the chains were stitched,
so three chains start on the ports' own nets, and the last flop of chain 0
drives logic besides scan_out[0]; the ports are now buffered after stitching.
The buffers' names kept the ports' brackets (``scan_in[4]_input876``), which
the SPEF escapes and its readers then cannot match: the parasitics check
fails on those 32 nets, and a separate power run with the per-bank run as
the workload stopped on them (``the parasitics do not fit the layout``). New
buffers are named without brackets, and the finishing stage renames any
cell or net with bare brackets. The slews are on nets that were repaired
against the global-route estimate only, and need repair against the
extracted parasitics by an ECO on the routed database. None of these fixes
has been through a routed run yet.

Power and IR drop were not computed: the power workload is the all-bank
workload run, which fails on the sustained rate. The checks routing, clocks,
sdc, constrained, exceptions, goals and record had not ended when this
record was written: the timing audit took 44 minutes on one thread in shift
mode at SS, and the one in func mode at SS had not ended after 50 minutes.
The shift constraints' new exception and the flow's port and naming fixes
have not been judged by a sign-off run.
