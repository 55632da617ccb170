Second route
============

The second back-end run took the RTL of commit 4d6c025 (release from
registers in the reorder buffer, held write queue and per-bank refresh in the
picker) from synthesis through the floorplan, scan, placement, clock tree and
global route on eight threads. It carries three fixes for the faults of the
first route. A run on the RTL before that commit (349ba20) was stopped in its
clock stage after 38 minutes, when the later RTL was taken in, and only the
trunk trials made on that netlist are quoted below.

Calendar stacks
---------------

The first route's four M4 spacing markers sat between an SRAM pin and the SRAM
below it::

    violation type: Metal Spacing
        srcs: inst:u_calendar.g_bucket\[0\].u_high.u_macro net:u_calendar.g_bucket\[0\].u_low.read_data\[0\]
        bbox = (223.6240, 108.9600) - (223.6480, 109.0080) on Layer M4

The pin is ``rd_out[0]`` of the upper SRAM of the stack (``u_low``), one
track above its bottom edge, and the lower SRAM (``u_high``) ended exactly at
that edge. The floorplan now stands the upper SRAM of each calendar stack on
the next multiple of 2.16 um at least 0.5 um above the lower one. The gap is
1.2 um, the upper SRAM keeps the row and M4 track alignment of the lower one,
and the tap halos leave no cell row in the gap. The floorplan check passes
(utilisation 54.8%, both fences 62% full, 21,387 flops in 32 chains).

Core clock trunk
----------------

Of the first route's 353.8 ps at SS, 121 ps lay before the tree builder's
root, 57 ps of it on the 145 um tap net. Two causes were found in trials on
the placed databases of commit 349ba20:

* The tree builder splits the tap net into a tree for the clock gates and a
  register tree (``clock_tap_regs``), and places the first buffer of the
  register tree itself, at 156.0, 104.5 um (173.4, 104.2 um once legalised).
  The trunk ended at the sink centre, 20 to 40 um away, and the path went
  east to that buffer and back west to the tree's first level.
* The double-width rule was given to nets whose driver name ends in
  ``clock_tap``. The register tree's nets end in ``clock_tap_regs``, so only
  the clock gates' tree had the rule in the first route.

The trunk is now spread again after the tree is built, from a buffer at the
port to a third buffer beside the register tree's first buffer, and the rule
covers the tap net, ``clock_tap_regs`` and levels 0 to 3 of both trees. Clock
wires are estimated on M5 (19.3 ohm/um) in place of M6. Each trunk stage was
tried at three sizes with the tree in place:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - trunk of three buffers
     - latest register (ps)
     - register tree root input (ps)
   * - BUFx16f
     - 471.2
     - 185.9
   * - BUFx12f at the first stage
     - 470.3
     -
   * - BUFx12f at the first two stages
     - 467.3
     -
   * - BUFx12f at every stage
     - 464.5
     -

These figures use placement parasitics with every clock wire on M5 and no
credit for the double-width rule, so they are far above routed figures. On
the same netlist, placed without the stack gap, the old trunk (two BUFx16f,
tree built with the M6 estimate) read 461.8 ps, of which 195.4 ps up to the
register tree's root. The new
trunk reaches that root 10 ps sooner, but the tree built with the M5 estimate
is 18 ps slower in this estimate. Whether that holds after routing is for the
clock report on the extracted database to show.

Results by stage
----------------

Slacks are in ps at SS and FF with the 5% derates.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - stage
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - other
   * - placement (ideal clocks)
     - -17.8
     - -8.2
     -
     -
     - TNS -78 ps, 138,526 instances
   * - clock tree and repair
     - 8.4
     - -46.5
     - 293.1
     - -94.0
     - 5,635 hold buffers, RSZ-0064
   * - global route, before repair
     - -57.0
     - -13.0
     - 243.4
     - -25.0
     - no overflow after 7 extra iterations
   * - global route, after repair
     - 22.9
     - 10.4
     - 243.4
     - 10.1
     - 113 hold buffers

Hold repair at the clock stage stopped with ``RSZ-0064`` on the lane's
merged Gray pointer bit, the same path as in the first route::

    u_lane0.u_pointer_sync.stage1[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  318.65  224.64  -94.01 (VIOLATED)

``u_capture0.write_ptr[3]`` is one register with the Gray bit, and the
constraints bound only ``eb_wr_ptr_gray*``, so this crossing is timed as a
path between the two clocks. Global-route repair padded it to within its
10 ps margin. The constraint should name the shared register as well.

Global route used 25.4% of the M2 to M7 resources, with 1,420,987 um of wire
and 1,400,363 vias. The tap net is 135.7 um long, of which most is the branch
to the clock gates' tree in the southeast.

Checks on the global-route database
-----------------------------------

Detailed routing changes no cell, so the netlist written from the
global-route database is the one that the final database will have.

* SLVT: 1,786 of 148,846 cells (1.2%). Starting utilisation 53.4%, outline
  311.58 by 208.17 um (1.50:1), 131,122 placed instances without taps, 2.62
  times the planned 50,000.
* Four-state reset check: passes (1,159 cycles checked).
* Scan shift: fails, because the scan testbench drives 24 chains and the
  netlist has 32::

      scan_shift: tb/scan_shift_tb.sv drives 24 chains, the netlist has 32
      SCAN SHIFT FAIL

  With the testbench's chain count set to 32 in a scratch copy, all 32 chains
  (21,387 flops, longest 699) shift a random pattern end to end.

Detailed route and finishing
----------------------------

The detailed route was stopped once in its first iteration, when the session
that had started it ended, and was started again from the global-route
database with the same script and eight threads (``make -o groute.odb
route``, since the constraint fix of commit 438034d changes the keys of the
earlier stages but not their databases). It took 101 minutes::

    [INFO DRT-0199]   Number of violations = 41391.
    [INFO DRT-0199]   Number of violations = 6611.
    [INFO DRT-0199]   Number of violations = 5001.
    [INFO DRT-0199]   Number of violations = 291.
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    droute: 0 violations left
    [INFO ANT-0001] Found 0 pin violations.

Finishing (fill, database and DEF, netlist, GDS, extraction) then read::

    finish: ss setup 17.8 ps (tns 0), hold 5.1 ps (tns 0)
    finish: ff setup 243.5 ps (tns 0), hold -1.4 ps (tns -2)
    Design area 37183 um^2 58% utilization.

The two hold misses at FF are scan shift paths into
``u_write_buffer.entry_row[391]`` and ``entry_row[637]`` (-1.39 and -1.10 ps),
which the flow's constraints time in the functional mode as well, since they
leave ``scan_en`` free. The worst setup path at SS ends at
``u_window.entry_near[19]`` (+17.8 ps).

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
     - verdict
   * - ``clk_core``
     - SS
     - 381.6
     - 110.0
     - fails, 350 and 80 ps
   * - ``clk_core``
     - FF
     - 276.1
     - 89.6
     - fails, 80 ps
   * - lane 0 capture flops
     - SS
     - 192.2
     - 7.0
     - within limits
   * - lane 1 capture flops
     - SS
     - 217.5
     - 11.5
     - within limits
   * - lane 0 capture flops
     - FF
     - 129.9
     - 6.7
     - within limits
   * - lane 1 capture flops
     - FF
     - 146.8
     - 11.9
     - within limits

The lanes' input slack at the pins is 538.2 and 416.7 ps for setup and 15.0
and 8.4 ps for hold at SS, and 584.9, 526.7, 25.0 and 22.7 ps at FF. The core
clock is worse than in the first route (353.8 ps and 46.8 ps at SS): the
trunk and tree changes of this run, judged only on placement parasitics,
did not hold after routing.

The arrivals at the 16,753 core registers at SS fall into two groups. About
1,760 registers arrive at 271 to 310 ps, almost all of them window entries
behind the window's clock gates in the southeast of the core, and the rest at
320 to 382 ps, the latest in the write buffer's entry registers north of the
SRAM row at about (130, 130) um::

    271.6 u_window.entry_meta[570]$_DFF_P_/CLK at 259.7 48.9
    381.6 u_write_buffer.entry_row[637]$_DFFE_PP_/CLK at 127.4 123.9

.. list-table::
   :header-rows: 1

   * - arrival at SS (ps)
     - 270
     - 280
     - 290
     - 300
     - 310
     - 320
     - 330
     - 340
     - 350
     - 360
     - 370
     - 380
   * - registers
     - 172
     - 1,092
     - 419
     - 66
     - 11
     - 686
     - 5,394
     - 5,858
     - 2,343
     - 647
     - 16
     - 49

So the skew comes from the clock gates' tree, which the tree builder builds
from the tap apart from the register tree and does not balance against it,
and the insertion from the register tree's longest branches. The next clock
run should balance the gated branches against the register tree (build them
in one tree or delay the gates' root), and bring the register tree's root
nearer the write buffer's side of the core. Neither was tried here.

