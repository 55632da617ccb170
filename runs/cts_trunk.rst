Core clock trunk and lane trees
===============================

The clock stage was tried on the placed database of the 124,909-cell
netlist (15,917 registers on ``clk_core``, 2,317 on each read clock)
before the full stage was run. Each trial built the trunk and the trees,
legalised them, and read the latency of every register clock pin at SS with
placement parasitics and the late derate. The trials took about four minutes
each on four threads.

Port location read as a flag
----------------------------

The first trial put the first trunk buffer at the west end of the north band.
``getFirstPinLocation`` returns a success flag ahead of the two coordinates,
so the trunk started at x = 1 um and the port drove about 300 um of wire::

     1   55.9   54.7  244.9  244.9 ^ clk_core (in)
     1   13.5   51.4   48.5  293.4 ^ clock_trunk_0/Y (BUFx16f_ASAP7_75t_SL)

The lane delay cells had the same fault. Both now take the flag first.

Trunk and tree settings
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - trial
     - trunk and tree
     - ``clk_core`` latency (ps)
     - capture flops, lane 0 / 1 (ps)
   * - a
     - BUFx16f every 70 um and a tap buffer, tree of BUFx4 to BUFx12f,
       default clustering
     - 426 to 482
     - 227 to 231 / 256 to 270
   * - b
     - every 120 um, tree of BUFx12f to BUFx24, clusters of 30 sinks
     - 452 to 520
     - 221 to 232 / 264 to 276
   * - c
     - every 100 um without a tap buffer, lanes unbalanced
       (``-no_insertion_delay``)
     - 385 to 441
     - 94 to 101 / 128 to 147
   * - e
     - as c, trunk held in place, tree of BUFx8 to BUFx16f
     - 373 to 442
     - 95 to 103 / 128 to 148
   * - f
     - as e, clusters of 20 sinks within 40 um
     - 367 to 440
     - 97 to 106 / 129 to 142
   * - g
     - as e, BUFx16f every 140 um, clock wires estimated on M6
     - 346 to 385
     - 95 to 98 / 117 to 135
   * - h
     - as g with BUFx24 in the trunk
     - 356 to 395
     - 95 to 98 / 117 to 135

In trial c the tree builder moved the trunk's last buffer to its own root,
which left a 145 um trunk segment. The trunk buffers are therefore legalised
and held before the tree is built. Larger clusters and larger buffers made
the tree slower, because the leaf stage then drives more wire. Trial g is the
one kept: two trunk buffers, the tree builder's root at the tap, and a tree
of eight levels. Its latency splits into 106 ps of trunk, 53 ps to the
root and about 210 ps of tree, with 39 ps of skew.

Lane trees
----------

With the lanes unbalanced (trials c to h), the capture flops see the lane
clock at about 100 ps, but the elastic-buffer flops behind the clock gates
see it at 280 to 300 ps. At FF that broke hold at 7,100 endpoints in the two
lanes, on the capture-to-buffer data and on the scan paths between the two
groups. With the tree builder's balancing (trial a) the two groups lie
within 40 ps, and only the lane inputs need delay, about 150 ps, which the
lane delay cells and hold repair give. The lanes are therefore balanced, and
their insertion (about 230 ps) is above the plan's 150 ps and below the
specification's 350 ps.

Not checked here
----------------

The figures rest on placement parasitics. Insertion and skew are judged on
the routed database with extracted parasitics by the clock report.
