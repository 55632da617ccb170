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
database of run first-placement, on the scan chains (16 failures).
