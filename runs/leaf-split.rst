leaf-split
==========

The whole sign-off run of run fifth-route failed its clocks check on clock-pin
slew at TT::

    fail slew/func/TT: 100.18 ps (at most 60), u_window.write_desc[220]$_DFF_P_/CLK; 25 of 21387 pins over
    fail slew/shift/TT: 100.18 ps (at most 60), u_window.write_desc[220]$_DFF_P_/CLK; 25 of 21387 pins over

Cause
-----

The TT slew of every clock pin was read back from run fifth-route's final
database with sign-off's TT parasitics. Every buffer in the tree drives 13 to
19 ps, and the wire behind it does the rest. The 25 pins lie on three nets:

.. list-table::
   :header-rows: 1

   * - net
     - loads
     - span (um)
     - pins over 60 ps
     - worst (ps)
   * - clknet_2_3_0_u_window.g_entry[0].entry_clk
     - 18 registers
     - 62.3
     - 11
     - 69.1
   * - clknet_2_3_0_u_window.g_entry[6].entry_clk
     - 18 registers
     - 60.8
     - 9
     - 71.4
   * - clknet_leaf_599_clock_tap_regs
     - 22 registers, 2 SRAMs
     - 44.2
     - 5
     - 100.2

The span is the half-perimeter of the net's pins. The registers of a window
entry lie spread over the window's area, and the tree builder clusters those
behind one entry's clock gate over 60 um and more, routed on M3 and M4. The
third net is a compact register leaf to which the clock stage had also hung
two SRAM clock pins of 25 fF each (68 fF in all), since each SRAM took the leaf
whose buffer was nearest. Of the 1,183 clock nets that drive registers, the
register tree's leaves stay under 41 ps, and the entry-gate leaves reach up to
71 ps.

Fix
---

The clock stage (flow/cts.tcl) now splits any core-clock leaf whose farthest
load lies more than 20 um from its buffer: the loads are halved across the
leaf's longer side, a copy of the buffer on the same input net drives the
second half, and each buffer moves to the centre of its half, until every leaf
is within reach. Each SRAM then gets a buffer of its own beside its clock pin,
fed from the net above the nearest leaf, so that it stays at the registers'
tree depth without loading a leaf.

Trial
-----

The clock stage of commit 0de9a30 and global route were run from run fifth-route's
placement, with the same scripts otherwise. The stage made 264 leaf splits
and 16 SRAM buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - run fifth-route
     - this trial
   * - clock cells after global route
     - 2,447
     - 2,727
   * - clock stage: SS setup / FF hold (ps)
     - 31.4 / -1.0
     - 26.6 / -5.9
   * - clock stage: hold buffers
     - 13,003
     - 12,975
   * - global route before repair: SS setup (TNS) (ps)
     - -28.5 (-314)
     - -13.9 (-79)
   * - global route after repair: SS setup / SS hold / FF hold (ps)
     - 28.2 / 22.7 / 10.1
     - 29.6 / 22.6 / 10.0
   * - slew buffers, hold buffers, scan delay cells
     - 172, 13, 397
     - 171, 20, 452
   * - routing usage, overflow
     - 24.93%, 0
     - 25.00%, 0
   * - global wire length (um)
     - 1,378,804
     - 1,382,481
   * - standard-cell area with taps (um2)
     - 20,329
     - 20,420

Global-route parasitics do not show the miss: on run fifth-route's own global
route they give write_desc[220] 37.9 ps and the entry-gate registers 10 to
15 ps at TT. Clock wires estimated at M3's resistance come nearer (58 to
69 ps on the failing registers), and on the same estimate the new tree's
worst register clock pin stays under 30 ps (those registers 16 to 18 ps),
where the old tree had write_desc[220] over 60 ps. On that estimate 16
clock-gate pins of the capture lanes' elastic buffers, whose trees are not
changed, read over 60 ps in both trees; on the routed database of run
fifth-route they read under 60.

Not yet checked: the routed and extracted slew at TT, the clock report and
the whole sign-off run on a database built with this clock stage. The
database of run fifth-route stays the one that sign-off judged.
