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
     - 190.8
     - 7.1
     - 499.8
     - 41.7
   * - 0
     - FF
     - 128.4
     - 6.8
     - 565.2
     - 40.9
   * - 1
     - SS
     - 207.2
     - 5.8
     - 483.4
     - 29.4
   * - 1
     - FF
     - 138.3
     - 6.0
     - 558.7
     - 32.9

The specification allows 350 ps of insertion and 80 ps of skew.
Run eighth-route rebuilt, checkout aad235d: database ``build/backend/final.odb``, parasitics ``build/backend/final.spef``.
This file is written by scripts/capture_table.py.
