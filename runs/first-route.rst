First route
===========

The first run after placement took the database of run first-placement
(124,909 cells, 16 core chains of about 995 flops) through the clock tree,
global and detailed routing and finishing, and then through the clock
report, the scan shift and the view writing. The clock stage and the global
route ran on four threads while placement runs shared the machine, the
detailed route and finishing on eight.

Results by stage
----------------

Slacks are in ps. The clock and global-route stages read estimated
parasitics, the final line extracted ones. Hold at FF after the clock stage
is the merged Gray pointer bit described below.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - stage
     - setup SS
     - hold SS
     - hold FF
     - time (min)
     - other
   * - clock tree and repair
     - 11.9
     - 7.4
     - -43.6
     - 17
     - 12,633 hold buffers
   * - global route, before repair
     - -119.8
     - -4.0
     - -22.3
     -
     - no overflow
   * - global route, after repair
     - 5.8
     - 9.5
     - 9.8
     - 23
     - no overflow
   * - detailed route
     -
     -
     -
     - 66
     - 4 violations
   * - finishing, extracted
     - -31.7
     - 11.7
     - -5.4
     - 7
     - 57% utilisation

Setup TNS at SS was -32 ps (one endpoint) and hold TNS at FF -16 ps (four
endpoints). The detailed router stopped at four violations from its sixth
iteration to its last::

    violation type: Metal Spacing
        srcs: inst:u_calendar.g_bucket\[0\].u_high.u_macro net:u_calendar.g_bucket\[0\].u_low.read_data\[0\]
        bbox = (223.6240, 108.9600) - (223.6480, 109.0080) on Layer M4

Each is the lower SRAM of a calendar stack, whose ``rd_out[0]`` pin lies at
its top edge, right under the upper SRAM that abuts it. The router cannot
leave that pin on M4 without meeting the upper SRAM's obstruction, so the
stacks need a gap of a few tracks in the floorplan.

Clock figures
-------------

From ``scripts/clock_report.tcl`` on the routed database with extracted
parasitics, one corner a session:

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - clock
     - corner
     - insertion (ps)
     - skew (ps)
     - verdict
   * - ``clk_core``
     - SS
     - 353.8
     - 46.8
     - fails, 350 ps
   * - ``clk_core``
     - FF
     - 267.7
     - 47.5
     - within limits
   * - lane 0 capture flops
     - SS
     - 225.5
     - 8.6
     - within limits
   * - lane 1 capture flops
     - SS
     - 263.3
     - 12.1
     - within limits
   * - lane 0 capture flops
     - FF
     - 154.3
     - 7.8
     - within limits
   * - lane 1 capture flops
     - FF
     - 185.3
     - 12.4
     - within limits

The insertion includes the 5% late derate; without it the core clock
reaches its latest register at about 337 ps. Of the 354 ps, 121 ps lie
before the tree builder's root: the port, two trunk stages and the 145 um
tap net from the second trunk buffer to the root, 57 ps on its own.

Faults found on the way
-----------------------

The trunk's instances and nets shared names (``clock_trunk_0``). The netlist
then declared one name twice, so the scan simulation could not compile it::

    build/backend/final.v:147231: error: 'clock_trunk_0' has already been declared in this scope.

and the SPEF reader took the net's nodes for the instance's pins::

    [WARNING STA-1652] build/backend/final.spef line 7641871, pin clock_trunk_0:37 not found.

With that net unannotated, the clock report first read 330.1 ps at SS. The
nets are now named ``clock_trunk_net_N``. In this run the one affected net
was renamed in the routed database and finishing was run again, which gave
the figures above.

The worst setup path runs from ``u_lane1.read_select[3]`` through a
placement buffer (BUFx2) that drives 30 loads with a 313 ps slew into the
read mux of lane 1 and the reorder SRAM's ``wd_in[108]``. It had 5.8 ps to
spare at global route and lost 37 ps to the extracted routes. The four hold
misses at FF are capture-to-buffer paths of lane 0 (``eb_storage[1857]``
and its neighbours).

The lane's Gray pointer bit 3 is one register with the binary write pointer
bit 3 (``u_capture0.write_ptr[3]``), since synthesis merges equal registers.
The constraints name only ``eb_wr_ptr_gray*``, so that bit's crossing into
``u_lane0.u_pointer_sync.stage1[3]`` is timed as a path between the clocks
and not bounded by the crossing's maximum delay. Hold repair padded it.

Checks on the final database
----------------------------

* scan shift: all 24 chains shift a random pattern end to end (20,551 flops,
  longest chain 995).
* SLVT: 1,893 of 142,437 cells (1.3%). Starting utilisation 52.7%, outline
  311.58 by 208.17 um (1.50:1), 125,439 placed instances, 2.51 times the
  planned 50,000.
* views: Liberty at SS and FF, LEF abstract, SPEF, SDC, GDS and netlist
  written.

Not run: sign-off (its configuration names the flow's own output folder),
DRC and LVS decks, power and IR drop.
