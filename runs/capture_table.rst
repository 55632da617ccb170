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
     - 225.5
     - 8.6
     - 473.7
     - 17.9
   * - 0
     - FF
     - 154.3
     - 7.8
     - 560.1
     - 17.2
   * - 1
     - SS
     - 263.3
     - 12.1
     - 426.6
     - 11.7
   * - 1
     - FF
     - 185.3
     - 12.4
     - 546.1
     - 11.2

The specification allows 350 ps of insertion and 80 ps of skew.
Database: ``build/backend/final.odb``, parasitics: ``build/backend/final.spef``.
