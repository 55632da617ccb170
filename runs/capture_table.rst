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
     - 190.4
     - 6.5
     - 498.5
     - 41.7
   * - 0
     - FF
     - 128.5
     - 6.6
     - 564.3
     - 40.1
   * - 1
     - SS
     - 206.1
     - 5.7
     - 499.6
     - 27.4
   * - 1
     - FF
     - 137.2
     - 5.8
     - 567.1
     - 32.4

The specification allows 350 ps of insertion and 80 ps of skew.
Run leaf-chains, checkout v1.0-10-g45038c2-dirty: database ``build/backend/final.odb``, parasitics ``build/backend/final.spef``.
This file is written by scripts/capture_table.py.
