=================
Integration notes
=================

valley_tm is a hard block for the traffic manager, one instance for each HBM
channel. It abuts the PHY on its south edge and meets the shaper and the
egress neighbour on its north edge. Its ports and their rules are in the
valley_tm interface document, and its budgets are derived in the
specification. This note lists what the chip must provide for the block to
meet them.


Traffic contract
================

The sustained rate of one bundle written and one read every 12 cycles holds
only while the shaper and the upstream address allocator keep these rules.
The block does not check them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - rule
     - requirement
   * - address reuse
     - A DRAM address (pseudo-channel, bank, row, column) is reused only after
       the bundle stored there has left on egress.
   * - pseudo-channel balance
     - Consecutive bundles alternate pseudo-channels. Where they cannot, the
       running difference between the two counts stays within four bundles.
   * - bank spread
     - Any five bundles of one pseudo-channel that are consecutive in
       arrival order or in slot order use five different banks. The picker
       and the testbench are built to this rule. A picker with write phases
       of eight would need seven (specification, Traffic contract).
   * - slot lead time
     - A descriptor's slot starts at least 450 cycles after the descriptor
       arrives, plus 22 cycles for each bundle by which its pseudo-channel is
       ahead of the other. The testbench stamps slots 576 cycles ahead. With
       all-bank refresh the block does not hold the rate under this rule, and
       the specification derives about 873 cycles for a picker with a
       minimum batch, a figure that its rate model has not confirmed.
   * - slot load
     - After every core reset (``EVT_RESET_DONE`` on egress) a SLOT_NOW write
       loads the current slot. Descriptors sent before it are answered with
       ``RSN_NO_SLOT``.

The lead time is derived at the reference timing. With another timing set
it is the sum of the same steps, given in the specification under Traffic
contract. A slot that is already fetched is filled at full rate, so the
shaper may stamp the earliest slot that keeps the lead time.

When the contract is broken nothing is corrupted, but the rate falls. A
bundle that has not started leaving when its slot ends is released as one
error-release word (``RSN_LATE``) after the slot, and its data is not sent. An
address reused too early returns the newer data for the older bundle, which
the block cannot detect.


Clocks and resets at the boundary
=================================

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - port
     - pin
     - requirement
   * - ``clk_core``
     - north edge, northeast corner
     - 900 MHz from the chip clock spine. In scan shift it carries
       ``scan_clk`` at 100 MHz.
   * - ``rclk0``, ``rclk1``
     - south edge, at each lane's centre
     - 900 MHz forwarded by the PHY, any phase to ``clk_core`` and to each
       other. In scan shift each carries ``scan_clk`` at 100 MHz.
   * - ``rst_core_n``
     - north edge, northeast corner
     - asserted low, asynchronous. Hold it for at least eight cycles with
       ``clk_core`` and both read clocks running.
   * - ``rst_rd0_n``, ``rst_rd1_n``
     - south edge, at each lane's centre
     - asserted low, asynchronous. The lane clock must run for at least eight
       cycles while its reset is asserted.
   * - ``scan_en``
     - west edge
     - 0 in functional use, 1 throughout scan shift

The resets may be asserted and released in any order. The core reset also
resets both elastic-buffer write sides on their own clocks, so the read
clocks must run during it. A lane whose clock does not run during its reset,
or during the core reset, stays down and sends no data until a later lane
reset with the clock running. The rest of the slice works on without it, and
the lane's bundles leave as ``RSN_LANE_DOWN`` error releases. A lane clock
that stops in use is caught by the watchdog with the same outcome.

No port takes a transfer while the logic behind it is in reset. A reset
reaches the logic two cycles of its own clock after the pin, and transfers
taken in those cycles are lost with the rest of the slice's contents.


PHY abutment
============

The PHY abuts the south edge. Its pins on the block are on M5, west to east:
lane 0 with ``rclk0`` and ``rst_rd0_n`` at its centre, the pseudo-channel 0
commands, the write data, the pseudo-channel 1 commands, and lane 1 with
``rclk1`` and ``rst_rd1_n`` at its centre, 832 pins in all. Each lane's 257
pins lie within about 80 um above which the block's capture flops sit.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - ports
     - direction
     - timing at the block pin
   * - ``phy_cmd0_*``, ``phy_cmd1_*``
     - out
     - launched from registers at the pins, stable at the pin 390 ps before
       the next clock edge
   * - ``phy_wr_*``
     - out
     - as the commands. The beat of a WR issued at cycle t is on the bus at
       cycle t + WRITE_LATENCY.
   * - ``phy_rd0_*``, ``phy_rd1_*``
     - in
     - launched on the rising edge of the lane's clock at its pin, valid from
       100 ps to 500 ps after it, captured on the next rising edge. The beat
       of a RD issued at cycle t arrives at cycle t + READ_LATENCY.

The read latency and write latency include the PHY, and are set in
READ_LATENCY and WRITE_LATENCY.


Ingress and egress
==================

Ingress sits in the west half of the north edge and egress in the east half,
both on M5 (333 and 289 pins). Every port is registered at the pins.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - ports
     - direction
     - time outside the block
   * - ``in_desc_*``, ``in_data_*`` inputs
     - in
     - 500 ps after the clock edge
   * - ``in_desc_ready``, ``in_data_ready``
     - out
     - 500 ps before the clock edge
   * - ``eg_*``
     - out
     - 450 ps before the clock edge
   * - ``scan_in``, ``scan_en``, ``scan_out`` (west edge, M4)
     - in, out
     - 40% of the period

Egress has no backpressure. The egress neighbour must take a word in every
cycle in which ``eg_valid`` is high, and can drop a bundle that a core reset
cut short, because ``eg_last`` marks the end of every bundle.


Power
=====

VDD and VSS pins are on M9. The block expects bumps on a 50 um pitch for each
rail, with the VDD and VSS arrays offset by half a pitch, each bump's 16 um pad
over the block's M9 straps (1.0 um wide at 6.25 um for each net). The SRAMs
draw 48 mW and the cells an estimated 35 mW. The block's static drop is held
within 3% of the supply from the bump pads down. That is the block's share of
the chip's budget, and the drop above the pads adds to it.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - contents
   * - GDS
     - the routed block
   * - LEF
     - abstract with the signal pins, the M9 supply pins and obstructions
   * - Liberty
     - timing model of the block at SS and FF
   * - netlist
     - final Verilog netlist with scan chains stitched
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - constraints for the ``func`` and ``shift`` modes
   * - per-lane capture table
     - for each lane at SS and FF: read-clock insertion delay, capture skew,
       worst setup and hold slack, from the final routed database

Every view is built by make from a clean checkout with the installed tools.
Figures that rest on the SRAMs' typical-only timing view are marked as
estimates wherever they are reported.
