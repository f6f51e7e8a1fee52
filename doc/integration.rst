Integration notes
=================

SKARN-TRG is delivered as one flat block with its pad ring, so you place the whole die and join it to the package. This page lists what you need beyond the interface specification.

Pads
----

The die is 2,116.80 um square (4.481 mm2) with 67 pads, 17 on the west, east and north sides and 16 on the south side, as the floorplan script places them:

====== ==========================================================================================
Side   Pads, in order
====== ==========================================================================================
west   ``din_clk`` southmost, then ``din[0]`` to ``din[15]`` from south to north
south  ``din[16]`` to ``din[31]`` from west to east
east   a core supply pair at the south-east end, ``rst_n``, the trigger bus (``trg_clk``, ``trg_data[6:0]``), the second core pair, ``test_mode``, ``scan_en``, the I/O supply pair
north  a core supply pair at the north-west end, the other core and I/O pairs, then ``core_clk``, ``ring_clk``, ``ring_frame``, ``ring_din``, ``ring_dout`` east of the SRAM block
====== ==========================================================================================

Supply enters only from the north and east sides. Inputs use ``sg13g2_IOPadIn``, the trigger bus ``sg13g2_IOPadOut30mA`` and ``ring_dout`` ``sg13g2_IOPadOut16mA``. Route ``trg_clk`` and ``trg_data`` on the board with equal lengths into the receiver, which samples on the rising edge of ``trg_clk``.

The north-east corner of the core, 278.40 by 279.72 um, holds no cell, wire or strap. It is kept for the wafer-sort process monitor.

Timing at the pins
------------------

============================ ===================================================
Interface                    Budget
============================ ===================================================
``din`` against ``din_clk``  1.0 ns to 4.5 ns after the rising edge
``trg_data`` at ``trg_clk``  5.8 ns output delay, 10 pF
``ring_din``, ``ring_frame`` 20 ns after the rising edge of ``ring_clk``
``ring_dout``                20 ns output delay
============================ ===================================================

``rst_n`` is asynchronous. The three pin clocks are unrelated; ``trg_clk`` is generated inside.

Scan
----

Hold ``test_mode`` at 1 to test. Nine chains are stitched after placement, one set per clock domain, each clocked by its own pin clock:

======= ============ ========================== ==============================================
Chain   Domain       Scan input                 Scan output
======= ============ ========================== ==============================================
0 to 6  ``core_clk`` ``din[0]`` to ``din[6]``   ``trg_clk``, ``trg_data[0]`` to ``trg_data[5]``
7       ``din_clk``  ``din[7]``                 ``trg_data[6]``
8       ``ring_clk`` ``din[8]``                 ``ring_dout``
======= ============ ========================== ==============================================

The chain lengths follow from placement (about 600 flops on each ``core_clk`` chain, 349 on ``din_clk`` and 115 on ``ring_clk`` in the current placement; ``make check_floorplan`` prints them). ``scan_en`` = 1 shifts at up to 25 MHz. The ``trg_clk`` divider is not in any chain. Each chain head takes its ``din`` pin through an AND gate with ``scan_en``, so that the pin reaches the flop's scan input only while shifting.

Sign-off
--------

The chip is one flat level, so sign-off timing is flat timing. ``signoff`` is run on ``signoff/skarn_trg.toml``. What is not met yet stands in ``signoff/pending``.

Hand-off views
--------------

``make handoff`` writes the views of the routed die to build/handoff/:

============================= ===========================================================
File                          Contents
============================= ===========================================================
``skarn_trg.gds``             layout with seal ring and fill
``skarn_trg.lef``             abstract, signal pins on Metal5 over the bond pads
``skarn_trg_CORNER.lib``      timing model of the ``func`` mode at slow, typ and fast
``skarn_trg_CORNER.spef``     extracted wires, with the capacitance scale of each corner
``skarn_trg.v``               netlist, and ``skarn_trg_pg.v`` with supply connections
``skarn_trg.def``             placed and routed design
``skarn_trg_MODE.sdc``        constraints of ``func``, ``shift`` and ``bist`` as read
============================= ===========================================================

The timing models are written one corner a session, so that the fast model carries the fast corner's delays. The SDC files are written by the timing tool from the project's constraints, with the port budgets resolved against the built clock tree.
