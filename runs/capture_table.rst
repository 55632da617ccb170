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
     - 6.2
     - 499.0
     - 44.0
   * - 0
     - FF
     - 128.6
     - 6.5
     - 565.4
     - 42.0
   * - 1
     - SS
     - 210.4
     - 9.0
     - 495.3
     - 21.7
   * - 1
     - FF
     - 141.8
     - 9.5
     - 565.4
     - 27.0

The specification allows 350 ps of insertion and 80 ps of skew.
Database: ``build/backend/final.odb``, parasitics: ``build/backend/final.spef``. This file is written by
scripts/capture_table.py.
