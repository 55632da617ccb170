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
     - 192.6
     - 7.0
     - 494.1
     - 40.4
   * - 0
     - FF
     - 130.0
     - 7.3
     - 564.5
     - 39.1
   * - 1
     - SS
     - 215.3
     - 13.3
     - 515.5
     - 17.2
   * - 1
     - FF
     - 142.9
     - 10.6
     - 574.5
     - 25.9

The specification allows 350 ps of insertion and 80 ps of skew.
Run make signoff, checkout bb6f282-dirty: database ``build/backend/final.odb``, parasitics ``build/backend/final.spef``.
This file is written by scripts/capture_table.py.
