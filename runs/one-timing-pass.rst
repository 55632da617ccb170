One timing-driven pass in global placement
==========================================

With the capture flops placed by their pins (run fence-divergence), global
placement made its default two timing-driven passes, at 63% and 19% overflow.
Each pass sizes and buffers the design, keeps the changes, and then removes
and rebuffers buffers again (9,204 removed and 7,687 inserted in the first),
which was most of the 13 minutes of the placement stage.

A single pass at 40% overflow was faster and left more slack. Keeping the
placer's changes virtual instead ended at -601 ps, as did placement without
timing: the repair after global placement fixes slew and capacitance but not
setup.

.. list-table::
   :header-rows: 1

   * - global placement
     - WNS (ps)
     - TNS (ps)
     - global placement (min)
   * - two passes, changes kept
     - 6.1
     - 0
     - about 8.6 (stage 13.0 against 11.3)
   * - one pass at 40%, changes kept
     - 27.2
     - 0
     - 6.9
   * - one pass at 40%, changes virtual
     - -601
     - -777,813
     - 5.1
   * - no timing-driven pass
     - -603
     - -883,397
     - 1.8

The supply check then walked every instance pin in Tcl, which took 2.6
minutes of the stage; it now counts the supply pins of each master, in under
a second.

Next RTL
--------

The same flow on the RTL of the next landing (window entries behind clock
gates, picker changes) from a clean build: synthesis 3.0 minutes, floorplan
2.9, scan 0.3 and placement 7.5, on a machine shared with another OpenROAD
run; the floorplan's own part is mostly the power-grid check (about a minute
for each supply net). Sign-off's early run passed (lock, taps, sdc,
constrained, exceptions), and the floorplan check failed only on the scan
chains (run first-placement).

::

   outline 309.42 x 206.01 um, 134389 instances, cell area 17581 um2, utilisation 54.0%
   lane 0: fence 80.0 x 1.89 um, 257 flops, 62% full
   worst slack max -23.15
   tns max -708.03
   worst slack min -10.37

Worst path of each group, setup at SS with 5% OCV, 35 ps uncertainty and ideal
clocks:

.. list-table::
   :header-rows: 1

   * - group
     - slack (ps)
     - from, to
   * - all
     - -23.2
     - ``u_lane0.read_gray[1]`` to ``u_reorder.started[37]``
   * - picker loop
     - 115.8
     - ``u_picker.g_channel[0].u_scheduler.head_bank[1]`` to
       ``...u_banks.act_wait[85]``
   * - elastic buffer into the reorder SRAMs (bound 1,111 ps)
     - 488.8
     - ``u_capture1.eb_storage[246]`` to ``u_reorder.u_even_high.u_macro/wd_in[118]``
   * - SRAM reads
     - 475.2
     - ``u_reorder.u_even_high.u_macro/rd_out[111]`` to ``u_egress.eg_data[239]``
   * - ingress ports
     - 148.6
     - ``in_desc_valid`` to ``u_ingress.u_desc_input.head[27]``
   * - ingress ready
     - 374.6
     - ``u_ingress.u_desc_input.in_ready`` to ``in_desc_ready``
   * - egress ports
     - 383.5
     - ``u_egress.eg_last`` to ``eg_last``
   * - PHY command and write ports
     - 345.6
     - ``u_write_buffer.phy_wr_data[216]`` to ``phy_wr_data[216]``
   * - read lanes
     - 546.0
     - ``phy_rd0_data[106]`` to ``u_capture0.capture_data[106]``

The twelve worst endpoints are all ``u_reorder.started[*]`` (-23 to -17 ps).
Their paths start at the lane's read pointer compare (``u_lane0.read_gray``),
leave the lane as an unregistered beat valid, and cross the reorder buffer's
write arbitration to the per-entry started flags in about 30 gates. The lane
cores are placed south by their lanes and the reorder control north by egress,
so the path also crosses the SRAM row (about 150 ps of buffered wire). A
register on the lane's beat valid, or on the started update, would take it
off the critical list.

32 scan chains
--------------

With the core's scan widened to 24 chains the whole CI part ran from the
synthesised netlist in 13.9 minutes (floorplan, scan, placement, sign-off's
early run and the floorplan check, on the shared machine); synthesis had
taken 3.4. Both checks passed::

   outline 309.42 x 206.01 um, 134789 instances, cell area 17623 um2, utilisation 54.1%
   check_floorplan: 0 failed
   SIGNOFF PARTIAL valley_tm (not signed off): 5 passed
   worst slack max -31.63
   tns max -488.90

The worst path is now inside the window, and is mostly load:
``u_window.report_pick_valid`` drives 14 pins (214 ps of slew), a NOR2 after
it 21, a buffer 24, and an AND4x1 drives 21 fF (275 ps of slew) into
``u_window.cand_meta[5]``, 1,084.5 ps against 1,052.9 ps required. Sizing
in the timing repair after the clock tree should recover it; the RTL could
also register the pick before it selects the entry fields. The picker loop
has 135.7 ps to spare, the elastic buffer into the reorder SRAMs 468.1 ps of
its 1,111 ps bound, the SRAM reads 491.1 ps, and the ports at least 179.4 ps.
