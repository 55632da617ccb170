First synthesis of the integrated design
========================================

The first synthesis of the whole RTL (all units wired in the top) mapped to
LVT at the slow corner gave about 2.4 times the planned size. The window depth
was then swept over the accepted range, and the outline was sized from the
measured cell area.

Cell count and window depth
---------------------------

Cells are the synthesised netlist without taps; placed instances add about
7,400 tap and end cells and about 9,000 placement buffers (run
one-timing-pass).

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - cells
     - flip-flops
     - cell area (um2)
     - placed instances
   * - 16
     - 111,803
     - 19,670
     - 14,100
     - about 128,000 (estimate)
   * - 32 (RTL default)
     - 121,228
     - 20,857
     - 15,200
     - 137,650
   * - 64
     - 141,280
     - 23,276
     - 17,700
     - about 158,000 (estimate)

Every depth is far above 50,000 placed instances, and 16 is the nearest. The
specification also says that a window of 16 no longer covers an all-bank
refresh at full load, so the depth stays at the RTL default of 32 until the
choice between size and rate is made in the RTL. The flow takes the depth from
the RTL and overrides it only for such a trial (``make synth
WINDOW_DEPTH=16 FLOW=build/trial16``).

By unit, at depth 32, with flops counted as scan flops:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - area (um2)
   * - ``u_write_buffer``
     - 22,775
     - 3,725
     - 3,006
   * - ``u_window``
     - 21,030
     - 2,820
     - 2,687
   * - ``u_reorder``
     - 18,495
     - 2,520
     - 2,333
   * - ``u_calendar``
     - 17,355
     - 1,674
     - 1,983
   * - ``u_picker``
     - 13,464
     - 1,861
     - 1,724
   * - ``u_capture0``, ``u_capture1`` (each)
     - 4,684
     - 2,317
     - 952
   * - ``u_lane0``, ``u_lane1`` (each)
     - 6,117
     - 820
     - 816
   * - ``u_ingress``
     - 4,580
     - 792
     - 614
   * - ``u_egress``
     - 2,961
     - 587
     - 423
   * - ``u_config``
     - 2,109
     - 296
     - 274

Mapping and names
-----------------

Each unit keeps its own module through technology mapping and is flattened
afterwards, so every gate carries its unit's instance name
(``u_window._1234_``) as the registers do. Mapping the flat design instead
gave 113,627 cells against 124,999 with the buffers of the first mapping
script: the unit boundaries cost about 6,000 inverters, because the scan-ready
flip-flop (DFFHQN) has only an inverted output and the inversion can no longer
move into the next unit. ABC's fanout buffering was dropped (about 9,000 BUFx2),
since global placement removed them again and rebuffered (run
first-placement).

Outline
-------

With the flops counted as SDFHx1 the cell area is 16,627 um2, so
(16,627 + 16,854 + about 300 of taps) / 0.53 gives 63,700 um2 of core, and
309.42 by 206.01 um at 1.5:1. The twelve SRAM columns then leave six channels
of 17.98 um. The SRAM row sits 66 um above the core's south edge, which leaves
the larger band (66 um) to the south and 56 um to the north.
