Decap cells in the fill
=======================

Until commit 972854f the rows were filled with ``sg13g2_fill_*`` only. No run had shown a reason to keep the kit's decap cells out; the choice followed a note on this platform's flow that decap cells put in after detailed routing are not clean. A trial on the signed-off database tested that note before the flow changed.

Trial
-----

The routed and repaired database of the signed-off flow (``final.odb`` as built from commit 7874a6f, whose flow inputs are those of the recorded sign-off run of commit 298f04c) had its fill taken out and the rows filled again, decap cells first:

.. code-block:: tcl

   open_checkpoint final
   remove_fillers
   filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
   global_connect
   check_placement -verbose

The rows took 53,268 ``sg13g2_decap_8``, 6,631 ``sg13g2_decap_4``, 8,616 ``sg13g2_fill_2`` and 9,190 ``sg13g2_fill_1``. The GDS stage (``make gds`` on the trial database) streamed it with seal ring and tiled fill. Drawn Activ rose to 33.98% and GatPoly to 11.26% of the die, 42.03% and 18.99% with the fill shapes, inside the kit's density rules. The sign-off command then ran on the trial database and GDS, with a copy of the sign-off configuration that named them:

============= ====================================================================================
Check         Result on the trial
============= ====================================================================================
``drc``       pass, 0 markers; the kit's extra rule decks ran as well (1,430 s). The 812 markers inside the black boxes where a bond pad meets its I/O cell are not counted, as in every run.
``lvs``       pass, 23 of 23 items
``routing``   pass, 6 of 6 items
``antenna``   pass
``placement`` pass, cell area 636,260 um2 with the decap cells left out, as before
``power``     pass, 63.633 mW (63.588 mW with plain fill): the decap cells' leakage
``ir``        pass
============= ====================================================================================

So decap cells placed after routing, in every gap of four sites or more, give no DRC marker anywhere in this layout: not in the SRAM channels, not beside the clock tree's roots, not in the dense logic. The note's concern did not arise here.

Change
------

``FILL_CELLS`` is now ``sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1``, used after routing in the detailed-route stage and after each ECO round, as the plain fill was. A first attempt put ``sg13g2_decap_8`` alone into the rows before detailed routing (commit 395c616). The placer must fill a gap completely, so it stopped at once on a gap of 29 sites (DPL-0002), and filling every gap before routing would leave no free site for the antenna diodes that the routed rounds add (22 to 28 nets a round). That attempt was dropped before any routing ran.

The decoupling that this adds is estimated in the plan (Power grid, Decoupling).

Sign-off run
------------

``make signoff SIGNOFF_ARGS=--record`` ran the whole flow with the new fill (flow of commit 972854f, bench of commit 68d03ed) and gave ``SIGNOFF PASS`` with 29 checks passed, the die-area goal among them, and the own scripts, their fault cases and the hand-off views passed in the same command. The fill comes after routing, and the ECO rounds take it out again before they route, so the routes and the slacks are those of the run before, to the picosecond. The fill is the trial's, cell for cell.

=============================== ======================== ========================
Figure                          Plain fill (298f04c)     Decap fill (68d03ed)
=============================== ======================== ========================
Setup, slow corner              +0.099 ns                +0.099 ns
Hold, fast corner               +0.047 ns                +0.047 ns
Power                           63.588 mW                63.633 mW
Static drop, VDD                0.535%                   0.612%
Static drop, VSS                0.468%                   0.417%
Current density, worst          0.353 (VDD Metal1)       0.675 (VSS Metal1)
LVS instances                   110,174                  114,587
Activ, GatPoly density          39.8%, 18.3%             42.0%, 19.0%
DRC markers                     0                        0
=============================== ======================== ========================

Sign-off now places the worst drop at the ``core_clk`` root buffer in the middle of the core (VDD) and beside a clock buffer (VSS). The Metal1 rails' current density rose, most at a ``VSS`` rail just south of the keep-out, although the decap cells draw only 0.045 mW of leakage and the current into the rails stayed at 43.8 mA. The solver's nodes around the decap cells' pin shapes change how that current is split, and the rise was not traced further. It stays under the 0.70 bar, and is listed among the open items.

Decoupling estimate
-------------------

The capacitances in the plan's decoupling table came from these runs. The cells' supply capacitance is the small-signal current at 1 MHz with 1.2 V across the cell, in ngspice 45 with the kit's typical models, from the directory of the kit's ngspice start-up file. The SRAM parts were copied from the macro's CDL into a run-time file, with ``M`` devices renamed ``XM`` for the kit's PSP subcircuits and the LVS resistors set to 1 ohm.

.. code-block:: spice

   .lib cornerMOSlv.lib mos_tt
   .include diodes.lib
   .include sg13g2_stdcell.spice
   .include sram_parts.cir
   Vd8 vd8 0 dc 1.2 ac 1
   Xd8 vd8 0 sg13g2_decap_8
   Vd4 vd4 0 dc 1.2 ac 1
   Xd4 vd4 0 sg13g2_decap_4
   Vnw vnw 0 dc 1.2 ac 1
   Xnw vnw 0 ddnwpsub w=100u l=100u
   Vb vb 0 dc 1.2 ac 1
   Xbit blc blc blt blt wl vb 0 wl vb 0 RM_IHPSG13_256x32_c2_1P_BITKIT_CELL
   Vbl blc 0 dc 1.2
   Vbt blt 0 dc 1.2
   Vwl wl 0 dc 0
   .nodeset v(xbit.nt)=1.2 v(xbit.nc)=0
   V8 v8 0 dc 1.2 ac 1
   X8 v8 0 RSC_IHPSG13_FILLCAP8
   V4 v4 0 dc 1.2 ac 1
   X4 v4 0 RSC_IHPSG13_FILLCAP4
   .control
   ac lin 1 1e6 1e6
   print -imag(i(Vd8))/(2*pi*1e6) -imag(i(Vd4))/(2*pi*1e6) -imag(i(Vnw))/(2*pi*1e6)
   print -imag(i(Vb))/(2*pi*1e6) -imag(i(V8))/(2*pi*1e6) -imag(i(V4))/(2*pi*1e6)
   .endc

============================ =========== =========================================
Part                         Capacitance Count
============================ =========== =========================================
``sg13g2_decap_8``           35.5 fF     in the fill
``sg13g2_decap_4``           17.9 fF     in the fill
N-well to substrate          0.53 pF     for a 100 um square well (0.053 fF/um2)
SRAM bit cell, one bit held  1.47 fF     8,192 a macro
``RSC_IHPSG13_FILLCAP8``     39.2 fF     73 a macro, counted through the CDL's hierarchy
``RSC_IHPSG13_FILLCAP4``     19.9 fF     203 a macro
============================ =========== =========================================

The net capacitance is the sum over all 36,326 nets of the timing tool's pin and wire capacitance, with the typical Liberty and the typical SPEF of the second ECO round loaded on the signed-off database: 327.5 pF of pins and 445.8 pF of wires. The switching power of 17.37 mW toggles 2 x 17.37 mW / (1.2 V squared x 137.5 MHz) = 175 pF a cycle. The n-well area is the rows' area (829,404 sites of 0.48 by 3.78 um) times the share of a row pair that the cells' merged n-well covers (4.06 of 7.56 um), from the kit's cell GDS. None of this was checked against a measurement or a dynamic analysis.
