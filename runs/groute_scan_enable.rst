Global route and the scan enable
================================

The first global route of the clock-stage database did not finish. The
router warned about one net and then spent over 20 minutes in its tenth
extra iteration against overflow, on four threads::

    [WARNING GRT-0281] Net scan_en has a large fanout of 20568 terminals.
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 10/100

The scan enable reaches every scan flop and clock gate straight from its
port. Both constraint modes hold it constant by case analysis, so repair at
placement and after the tree never saw its load. The run was stopped.

The global-route stage now lifts the case on ``scan_en``, runs
``repair_design``, sets the case again and legalises the new buffers before
routing. Repair built the enable's tree from 795 buffers::

    [INFO RSZ-0038] Inserted 795 buffers in 4 nets.
    [WARNING DRT-0120] Large net _000001_ has 246 pins which may impact routing performance.

A trial route with the same layer adjustments then finished without
overflow in under five minutes:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - layer
     - resource
     - demand
     - usage
     - overflow
   * - M2
     - 800,194
     - 376,505
     - 47.1%
     - 0
   * - M3
     - 1,527,486
     - 617,892
     - 40.5%
     - 0
   * - M4
     - 1,285,723
     - 491,575
     - 38.2%
     - 0
   * - M5
     - 1,589,726
     - 240,615
     - 15.1%
     - 0
   * - M6
     - 1,241,554
     - 204,501
     - 16.5%
     - 0
   * - M7
     - 1,367,390
     - 36,532
     - 2.7%
     - 0

Total wire length was 1,399,218 um over 143,315 nets. The enable's tree
would sit better in the placement stage, with the other electrical repairs,
where it would also take part in timing-driven placement.
