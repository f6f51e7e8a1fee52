Integration notes
=================

SKARN-TRG is delivered as one flat die with its 67-pad ring, so you place the whole die and bond it to the package. The die is 2,116.80 um square (4,480,842 um2) around a 1,391.04 um square core. This page gives what you need beyond the interface specification: the views, the pads, power-up, clocks, the configuration ring, test, power and the open items. The pinout page gives every bond pad's coordinates, generated from the routed database.

Hand-off views
--------------

``make handoff`` writes the views of the signed-off database to build/handoff/, and ``make signoff`` runs it after the sign-off command and the project's own scripts. The views come from the routed, repaired and filled database ``final.odb`` and the wires extracted after the second ECO round.

.. list-table::
   :header-rows: 1

   * - File
     - Corner or mode
     - Use
     - Read or checked by
   * - ``skarn_trg.gds``
     - all
     - layout with seal ring, decap and fill, for the mask data
     - sign-off's ``drc`` (the kit's rules and density) and ``lvs`` read this file; a stricter copy of the kit's antenna deck read it once and marked nothing (runs/antenna_strict_deck.rst)
   * - ``skarn_trg.lef``
     - all
     - abstract for placing the die in a package or a larger assembly, signal pins on Metal5 over the bond pads
     - ``make handoff_check``: its size and every pin's shapes against the DEF, each signal pin on its bond pad and each supply on the bond pads of its supply pads, and its signal pins and directions against the netlist's and the models'
   * - ``skarn_trg_slow.lib``
     - ``func``, slow
     - timing model for timing the die at the board or in a test set-up
     - ``make handoff_check``: read into a board netlist and timed against the netlist with the SPEF (below)
   * - ``skarn_trg_typ.lib``
     - ``func``, typ
     - as above
     - as above
   * - ``skarn_trg_fast.lib``
     - ``func``, fast
     - as above, for hold
     - as above
   * - ``skarn_trg_CORNER.spef``
     - slow, typ, fast
     - extracted wires with each corner's capacitance scale, for timing the netlist with your own tools
     - the hand-off runs that write the timing models, and ``make handoff_check``, which fails on any wired net without parasitics; sign-off extracts its own wires from the database with the same rules
   * - ``skarn_trg.v``
     - all
     - gate-level netlist for simulation and equivalence
     - ``make gls`` (scan shift, four-state reset and BIST) reads the flow's copy of it; ``make handoff_check`` times it with the SPEF and compares it with the other netlist and the DEF
   * - ``skarn_trg_pg.v``
     - all
     - netlist with supply connections
     - ``make handoff_check``: the same instances and signal connections as the netlist, every supply pin of every cell on its supply
   * - ``skarn_trg.def``
     - all
     - placed and routed design
     - ``make handoff_check``: its components, pins and signal nets against the netlists, its pins' shapes against the LEF; sign-off reads the database that it was written from
   * - ``skarn_trg_MODE.sdc``
     - ``func``, ``shift``, ``bist``
     - constraints of each mode as the timing tool read them
     - ``make handoff_check`` reads the ``func`` view on the netlist at every corner and on the models, and the ``shift`` and ``bist`` views on the netlist at slow, and fails on any message; sign-off reads the project's own constraints
   * - ``pinout.rst``
     - all
     - the pinout page, written again from the database
     - ``make handoff`` compares it with the committed page and fails on any difference

``make handoff`` fails when any of the 15 views above is missing or empty, and ends with the read-back ``make handoff_check`` (runs/handoff_readback.rst). Each timing model is written in a session that holds only its own corner's libraries, so the fast model carries the fast corner's delays (``ring_clk`` to ``ring_dout`` 2.01 ns at fast and 5.00 ns at slow, at the first load point, in the models of the sign-off run of commit 93277a3). The models are written from the ``func`` constraints without their board driver (``set_driving_cell``), since the model writer would count that driver's delay into every arc from an input. Your own input slews then apply at the pads. At the slow corner this makes the ``core_clk`` clock-tree arcs shorter than with the driver. They are also written without the forwarded clock ``trg_clk`` and the lines that name it: the model writer took that generated clock as the clock of its own pin and left no arc from ``core_clk``, so that ``trg_data`` read -2.98 ns at the board against +4.71 ns in the netlist. The models now carry the divider's arc from the falling edge of ``core_clk`` to ``trg_clk``; define ``trg_clk`` on the die's pin as the SDC view does. The SDC views keep the driver and the forwarded clock. The fast corner takes the SRAM's fast view at -55 C, the only fast view the kit has, with the standard cells at -40 C. The SDC files resolve the port budgets against the built clock tree.

How far the models can be trusted was measured by the read-back, each corner in sessions of its own, on a board netlist that instantiates the die once, against the netlist with the corner's SPEF, both with the ``func`` SDC view less its board driver:

* The model writer computes every arc at nominal delay: it takes the derate out while it writes. At the board your derate then scales the model's delay arcs but not its setup and hold arcs, which are checks. Each input's setup and hold constraints therefore carry an OCV margin, edge by edge: the slack that the 5% derate takes from that pin in the netlist with the SPEF, measured in the session that writes the model. At slow the margins reach 0.361 ns (``ring_frame`` setup) and 0.261 ns (``din`` hold), at typical 0.219 ns and at fast 0.139 ns (``make handoff`` in the sign-off run of commit 93277a3). Use the models with the SDC's derate. Without it, they read the inputs pessimistic by their margins.
* With the 5% derate the models give the netlist's input slacks within 0.001 ns at every corner, and the read-back fails beyond 0.05 ns. The clock-to-output arcs are derated at the board without the common-path credit on ``core_clk`` that the netlist gets, so ``trg_data`` reads up to 0.211 ns pessimistic at slow (0.137 ns at typical, 0.095 ns at fast); the read-back fails on an output that reads more than 0.05 ns optimistic. In the netlist at slow, ``din`` keeps 1.49 ns of setup and 1.54 ns of hold, ``ring_frame`` 13.87 ns of setup (``make handoff_check`` in the sign-off run of commit 93277a3).
* ``rst_n`` is budgeted by a ``set_max_delay -ignore_clock_latency``, which a model arc cannot carry; the model gives it 1.35 ns more slack than the netlist at slow. Reset assertion is asynchronous and its release is synchronized on the die (Power-up and reset).
* The models list ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` as inputs without arcs, where the LEF has them as supply pins.

Pads
----

The pinout page lists all 67 pads with their cells, sides, positions and bond-pad centres, and the four corner cells. In short:

====== ===================================================================================================
Side   Pads, in order
====== ===================================================================================================
west   ``din_clk`` at the south end, then ``din[0]`` to ``din[15]`` from south to north
south  ``din[16]`` to ``din[31]`` from west to east
east   a core supply pair at the south end, ``rst_n``, the trigger bus with ``trg_clk`` in its middle, the second core pair, ``test_mode``, ``scan_en``, an I/O supply pair
north  three groups of a core pair and an I/O pair from the west end, then ``core_clk``, ``ring_clk``, ``ring_frame``, ``ring_din`` and ``ring_dout`` east of the SRAM block
====== ===================================================================================================

Supply enters only from the north and east sides: five ``VDD`` and five ``VSS`` core pads at 1.2 V, and four ``IOVDD`` and four ``IOVSS`` pads for the 3.3 V I/O. Inputs use ``sg13g2_IOPadIn``, the trigger bus ``sg13g2_IOPadOut30mA`` and ``ring_dout`` ``sg13g2_IOPadOut16mA``. Route ``trg_clk`` and ``trg_data`` on the board with equal lengths to the receiver, which samples on the rising edge of ``trg_clk``.

The north-east corner of the core, 278.40 by 279.72 um, holds no cell, wire or strap. It is kept for the wafer-sort process monitor. The pads beside it carry signals only, which reach the core through the band outside it.

Power-up and reset
------------------

Hold ``rst_n`` low while the supplies ramp and the clocks start. ``rst_n`` is asynchronous and resets all three clock domains at once. Each domain leaves reset on its own clock, two cycles after ``rst_n`` rises, so keep ``rst_n`` low for at least 4 cycles of the slowest running clock (160 ns with a 25 MHz ring clock). A domain whose clock is stopped stays in reset until its clock runs.

After reset the FIFO has dropped the words that arrived while it opened, so ``DROP_COUNT`` and ``STATUS.overflow`` are usually non-zero, and the first word written carries the gap bit. The first ring frame may begin after the third rising edge of ``ring_clk`` that follows the rise of ``rst_n``. Clear the status, write the configuration and arm through the ring.

Clocks
------

The three pin clocks are unrelated to each other:

============== ========== ===========================================================
Clock          Period     Use
============== ========== ===========================================================
``core_clk``   7.2727 ns  processing, logs, sequencer and trigger bus (137.5 MHz)
``din_clk``    10 ns      input sampling and the FIFO write side (100 MHz)
``ring_clk``   40 ns      configuration ring (25 MHz)
============== ========== ===========================================================

``trg_clk`` is forwarded from ``core_clk`` divided by 2, so its period is normally 14.55 ns. ``trg_data`` changes on the ``core_clk`` edge 1.5 core cycles before the ``trg_clk`` rising edge that samples it. When the first beat of a trigger frame is loaded on an edge that does not fall 1.5 cycles before a ``trg_clk`` rising edge, ``trg_clk`` holds its level for one more core cycle, so that one period lasts three core cycles (21.8 ns). No ``trg_clk`` period is shorter than two core cycles and no high or low phase shorter than one (7.27 ns), so a receiver that takes 14.55 ns takes every period.

============================ ===================================================
Interface                    Budget at the pins
============================ ===================================================
``din`` against ``din_clk``  1.0 ns to 4.5 ns after the rising edge
``trg_data`` at ``trg_clk``  5.8 ns output delay, 10 pF
``ring_din``, ``ring_frame`` 20 ns after the rising edge of ``ring_clk``
``ring_dout``                20 ns output delay
============================ ===================================================

Configuration ring
------------------

Chips chain by joining each ``ring_dout`` to the next chip's ``ring_din``, with ``ring_clk`` and ``ring_frame`` shared. A frame holds 48 bits for each chip in the chain, most significant bit first, and the first 48 bits sent reach the last chip. Keep ``ring_frame`` low for at least 8 ``ring_clk`` cycles between frames, so that each reply returns before the next frame shifts it out. The interface specification gives the command and reply words and the registers.

Test
----

Hold ``test_mode`` at 1 to test. Nine scan chains are stitched after placement, one set per clock domain, each clocked by its own pin clock:

======= ============ ========== ========================== ==============================================
Chain   Domain       Flops      Scan input                 Scan output
======= ============ ========== ========================== ==============================================
0 to 6  ``core_clk`` 609 or 610 ``din[0]`` to ``din[6]``   ``trg_clk``, ``trg_data[0]`` to ``trg_data[5]``
7       ``din_clk``  349        ``din[7]``                 ``trg_data[6]``
8       ``ring_clk`` 115        ``din[8]``                 ``ring_dout``
======= ============ ========== ========================== ==============================================

``scan_en`` = 1 shifts, at up to 25 MHz on every clock. The ``trg_clk`` divider is in no chain. Each chain head takes its ``din`` pin through an AND gate with ``scan_en``, so that the pin reaches the flop's scan input only while shifting. ``make gls`` shifts a pattern through all nine chains of the routed netlist at 25 MHz, and ``build/flow/reports/scan_chains.rpt`` lists each chain's first and last flop.

The memory BIST runs March C- with a solid and a checkerboard background on all eight SRAMs at once. Write ``COMMAND`` bit 2 (``bist_start``) through the ring while acquisition is stopped, wait for ``STATUS.bist_done`` (about 37 us), and read ``BIST_RESULT``, whose bits 7 to 0 flag the failing memories. A start while armed, or an arm while BIST runs, answers ``refused``. BIST leaves every log empty. ``make gls`` runs it on the routed netlist once on clean memories (``BIST_RESULT`` = 0) and once with a stuck bit in log 5 (0x20).

Power
-----

Peak power is that of the sign-off workload's sustained load (``test=workload``, mode ``func``, typical corner, between its ``peak_start_ns`` and ``peak_end_ns`` figures), with every channel toggling each sample, every unit armed and every log written for each word. It is 92.8 mW, of which 11.0 mW is the pads' own and 81.8 mW the core's, 21.9 mW of that in the SRAMs, whose share rests on their Liberty model (sign-off run of commit 93277a3). At 1.2 V the core takes 68.2 mA through the five ``VDD`` pads and back through the five ``VSS`` pads, 13.6 mA a pad on average, and 85.2 mA at 1.25 times peak power, for which the grid is sized. Sign-off's static analysis, with an ideal source at each bond pad, splits that current between the pads as below (``make power_maps``, positions as on the pinout page). Every pad connection meets the core ring, and each core ``VDD`` pad has a strap of its own from its pin to the ring (Power grid in the plan). The east pads lie nearest the logic and take the largest share. The split in silicon, with the pad cells' own resistance, was not analysed.

============== ============ ============
Pad positions  ``VDD``      ``VSS``
============== ============ ============
east 1 and 2   19.78 mA     21.00 mA
east 12 and 13 10.76 mA     12.65 mA
north 1 and 2  15.12 mA     14.79 mA
north 5 and 6  9.20 mA      9.27 mA
north 9 and 10 13.31 mA     10.44 mA
============== ============ ============

At peak power the worst static drop is 7.59 mV (0.633%) on ``VDD`` and 5.95 mV (0.496%) on ``VSS``, against 1.6% at peak power (2% at 1.25 times). The worst current density at 1.25 times peak power is 0.451 of the technology LEF's DC limit, in a ``VSS`` Metal1 rail at (392.77, 1,277.64) um, against 0.70. That figure covers straps, rings, vias and pad connections, which are what the specification's limit names. The Metal1 rails join the core ring on its west side only, so that the rows near the east pads feed up the grid's via stacks rather than along the rails (runs/peak_power_grid.rst). The Metal1 pin shapes of standard cells are reported but not judged. The worst of them at 1.25 times peak power is 0.686 of the limit on ``VSS`` at (433.15, 1,277.65) um, in the ``VSS`` pin of the decap cell ``FILLER_242_140``, and 0.536 on ``VDD`` at (1,335.61, 373.88) um, in the decap cell ``FILLER_2_2020``. Sign-off's solver joins every rectangle of a cell's supply pin to one node, so the rail current runs through the cells and gathers in such fingers, most of all beside decap cells (runs/supply_maps_cell_pins.rst). The drop maps and current-density maps are in runs/ (ir_vdd.png, ir_vss.png, current_density_vdd.png and current_density_vss.png). The fill holds 52,717 ``sg13g2_decap_8`` and 7,003 ``sg13g2_decap_4`` cells, about 2.0 nF, and the plan estimates about 2.7 nF of decoupling on the die in all. Dynamic drop was not analysed.

Releases
--------

Read ``ID`` to tell the parts apart: 0x534B0001 for release 1.1, 0x534B0002 for release 1.2. Release 1.2 adds the force command, holds the trigger bus for each frame until its return to zero has been sampled, and sends no frame for a trigger that comes while a frame holds the bus (the interface specification, sections Force and Trigger bus). Its pads, pins and outline are those of release 1.1, and the pinout page holds for both. Its layout is new, so take every view from its own hand-off. Release 1.2's core ring breaks the kit's rule TM2.bR twice: its ``VDD`` and ``VSS`` sides, 12 um wide on TopMetal2 along the north and south, stand 3 um apart where the rule asks 5 um (runs/drc_tm2_wide_space.rst). The layout of commit 93277a3 draws them 5 um apart, with the same RTL, ``ID``, pads, pins and outline; its outer ring, ``VDD``, lies 2 um further out on each side, within the band between the core and the pads.

Sign-off and open items
-----------------------

The die is one flat level, so sign-off timing is flat timing. ``signoff`` is run on ``signoff/skarn_trg.toml``. The recorded run on commit 93277a3, from an empty build folder, gives ``SIGNOFF PASS``: setup +0.030 ns in ``func`` and ``bist`` at ``slow_1p08V_125C``, +1.442 ns at typical and +2.155 ns at fast, and +1.699 ns in ``shift`` at slow at the 25 MHz scan clocks; hold +0.156 ns at slow, +0.077 ns at typical and +0.042 ns at ``fast_1p32V_m40C``, the same in every mode. DRC, the kit's deck and the project's own rule for TM2.bR, shows no marker, and LVS matches 115,205 instances. The figures at the fast corner take the SRAMs' -55 C view. Release 1.2's recorded and release runs are in runs/release_1_2.rst, release 1.1's in runs/release_1_1.rst.

Open items, each with its record in runs/:

* The ``core_clk`` tree's latency spreads over 0.79 ns at the slow corner, inside the port-skew limits (runs/flow_cts_gated_skew.rst).
* Each ECO round routes every signal net again (runs/flow_eco_incremental.rst).
* Five mutants survive sign-off's draws, each traced as unobservable at the pins (runs/bench_first_pass.rst), and the testbench does not see two variants of the second review's fixes (runs/review_cases.rst).
* With the decap fill, sign-off's static analysis carries rail current through the decap cells, whose four to six rectangles a supply pin it joins to one node while they draw no current (runs/supply_maps_cell_pins.rst). On release 1.1's layout the worst judged rail read 0.531 of the limit on ``VSS`` against 0.317 with fill cells in their place. No analysis without those joins was run, so the true current in the cell pins' fingers, up to 0.686 of the limit in that analysis (0.835 on the layout of commit ae21bc5), is not known.
* The Liberty models read ``trg_data`` up to 0.211 ns pessimistic at slow with the derate, since the board gets no common-path credit inside the die (runs/handoff_readback.rst). The read-back does not place the LEF in any assembly, and the GDS is read only by sign-off's ``drc`` and ``lvs`` and, once, by the stricter antenna deck.
