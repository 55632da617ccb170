Read capture
============

Each lane's data is captured on its own forwarded clock in a fenced strip
of 257 flops. The figures below are measured on the routed database with
extracted parasitics, one corner at a time. Insertion delay is the latest
arrival of the lane clock at a capture flop, from the clock pin of the
block, with the late derate. Skew is the spread of those arrivals. The
slacks are those of the paths from the lane's data and valid inputs.

.. list-table::
   :header-rows: 1

   * - lane
     - corner
     - insertion (ps)
     - skew (ps)
     - worst setup slack (ps)
     - worst hold slack (ps)
   * - 0
     - SS
     - 191.2
     - 6.9
     - 499.7
     - 44.2
   * - 0
     - FF
     - 129.3
     - 7.2
     - 567.1
     - 41.1
   * - 1
     - SS
     - 207.9
     - 7.2
     - 488.2
     - 25.8
   * - 1
     - FF
     - 139.1
     - 7.1
     - 563.2
     - 30.9

The specification allows 350 ps of insertion and 80 ps of skew.
Database: ``build/backend/final.odb``, parasitics: ``build/backend/final.spef``. This file is written by
scripts/capture_table.py.
