Checks of the flow on bad inputs
================================

The flow stops on a constraint that matches nothing, an unconstrained
endpoint, an illegal SRAM placement and an unconnected supply. Each check was
run once on a database or constraint file spoiled on purpose, in a scratch
session outside the flow, and once on the clean one.

.. list-table::
   :header-rows: 1

   * - check
     - spoiled input
     - what the flow printed
   * - constraint matching nothing (``read_constraints``)
     - ``u_ready_sync.stage1*`` renamed to ``stage_one*`` in a copy of
       sdc/func.sdc
     - ``constraints: get_cells u_lane0.u_ready_sync.stage_one* matches nothing``
   * - unconstrained endpoint (``check_constrained``)
     - the ``eg_*`` output delays left out of a copy of sdc/func.sdc, on the
       placed database of run one-timing-pass
     - ``eg_data[114]`` and the other egress outputs listed, then
       ``constraints: unconstrained endpoints or unclocked registers``
   * - illegal SRAM placement (floorplan)
     - ``make floorplan CORE_WIDTH=250``
     - ``floorplan: SRAM channels of 8.10 um, below 10 um``
   * - unconnected supply (``check_supplies``)
     - the VDD pin of ``u_core_reset.stage1_n`` disconnected
     - ``supplies: VDD reaches 137649 of 137650 supply pins``

The first version of the endpoint check looked up each endpoint as an
instance pin and stopped with STA-0511 on an output port; it now takes ports
too. Endpoints reached only from the asynchronous reset inputs are counted as
constrained when a set_max_delay path reaches them, because OpenSTA's own
check lists them although it times them; sign-off's constrained check agrees.

scripts/check_floorplan.py failed on its first real input, the placed
database of run first-placement, on the scan chains (16 failures). Once the
flow buffered every input port, scan_en included, the check's scan-enable
test failed on the clean placed database (``FAIL some scan flops are not on
scan_en``), because it wanted each flop's SE pin on the port's own net. It
now follows buffers back to the port. On the placed database of run
third-route it passes, and on a copy in which one flop's SE pin
(``u_calendar.clear_ready``) is driven through an inverter it fails with the
same line and exit status 1. The grid's strap layers now include M7.

The scan-enable test searched the scan enable's net (some 20,000 pins at
placement) once for each of the 21,389 flops, which took about seven
minutes of CI's run. It now keeps each net's answer. On the placed database
of a CI run of commit 08f4a01 the check then took 10 s and passed, and on a
copy in which one flop's SE pin (``u_calendar.clear_ready``) was moved to a
net of its own it printed ``FAIL some scan flops are not on scan_en`` and
``check_floorplan: 1 failed``, exit status 1.

Project scripts on bad inputs
-----------------------------

Each script beside sign-off was run once on an input spoiled on purpose, in a
scratch copy of the tree.

.. list-table::
   :header-rows: 1

   * - script
     - spoiled input
     - what it printed
   * - scripts/reset_xcheck.sh
     - the reset of ``eg_valid`` removed from a copy of rtl/vtm_egress.sv
     - ``RESET XCHECK FAIL: 19 unknown or active control outputs`` (``eg_valid x``
       in every cycle after reset), then ``reset_xcheck: failed``
   * - scripts/vt_share.py
     - every cell of the placed database of commit fffc333 swapped to its SLVT
       twin by an odb script
     - ``FAIL SLVT is 100.0% of cells, above 35.0%``, exit status 1
   * - scripts/scan_shift.py
     - the global-route netlist of run second-route with the scan enable of
       one flop (``u_calendar.clear_slot[0]``) tied to 0
     - ``chain 18:  698 flops, upright, 201 bits compared, 96 wrong: FAILS``,
       then ``SCAN SHIFT FAIL``, exit status 1; the other 31 chains shift
   * - scripts/scan_shift.py, one character a chain (commit 3a40432)
     - the final netlist of run repairs-laid-out with a copy of the bench
       that prints the bit applied to chain 32 inverted
     - ``chain 32:  582 flops, upright, 295 bits compared, 295 wrong:
       FAILS``, then ``scan_shift: 1 of 33 chains do not shift end to end``;
       the other 32 chains shift
   * - scripts/clock_report.tcl
     - the final database of run second-route with two of the core clock's
       trunk buffers (BUFx12f) and the lane clocks' first buffers swapped to
       BUFx2 by an odb script, read with the unchanged parasitics
     - ``clock_report: ss clk_core insertion 493.6 ps skew 111.1 ps over
       16753 registers, FAILS``, exit status 1; the lanes moved by only 1.5
       and 4.0 ps, so their limit was not exercised by this input
   * - scripts/shift_exceptions.py
     - copies of the final netlist of run fourth-route with the SE pin of
       ``u_lane1.u_ready_sync.stage1`` moved to a logic net, a buffer of the
       scan-enable tree made an inverter, one first stage made a plain flop,
       and one SI pin fed from an SRAM's ``rd_out[63]``
     - ``SE of u_lane1.u_ready_sync.stage1$_DFF_P_ is driven by u_lane0._4564_
       (AND2x2_ASAP7_75t_L pin Y) on _029790_, not by buffers from scan_en``
       and the like for each copy, then ``SHIFT EXCEPTIONS FAIL``, exit
       status 1; tests/test_shift_exceptions.py repeats each kind of fault on
       a netlist of about 15 cells in CI
   * - slew and capacitance stop of the ECO stage (flow/eco.tcl)
     - not spoiled: run fifth-route's routed database, with the stage as it
       was before it swapped drivers to SLVT
     - eight ``u_window.write_desc[*]$_DFF_P_/SE`` pins up to 325.29 ps
       against 320 ps, then ``eco: 8 slew and capacitance misses on the
       routed database``, exit status 1; the same test now runs after the
       SLVT swaps and again after the hold swaps, and has not failed there

On the clean placed database of commit fffc333 the SLVT share is 0% and the
starting utilisation 52.9%, and the script fails on the size alone:
``FAIL 127966 placed instances are not within 25% of the planned 50000``.
That miss stands open as ``placed_instances``. On the clean final database
of run second-route the clock report fails too, on the core clock's own
381.6 ps and 110.0 ps; on that of run fifth-route it passes (345.9 ps and
52.2 ps at SS). The capture table
fails when the clock report's verdict for a lane fails, a lane's input
slack is negative or a corner gives no figures. With the FF libraries left
out, a missing corner, it stopped on the rebuilt final database of run
eighth-route with ``capture_table: no lane figures at ff``, after the
functional SDC found no driving cell at FF.
