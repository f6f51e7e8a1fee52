Pad connections joined to the core ring
=======================================

Cause
-----

The supply maps of the sign-off run of commit 68d03ed gave the two north core pairs beyond the north-west corner 0.1 to 1.3 mA each, against 10 to 18 mA at the other pads. The per-segment currents of sign-off's ``ir`` folder showed why. The pad connections on the north and south sides carried no current at all between the pad ring and the core ring, for example the ``VDD`` connection at x = 771.33 to 784.66 um:

.. code-block:: text

   TopMetal2,777.9950,1790.9200,TopMetal2,777.9950,1800.9200,0.000e+00
   TopMetal2,777.9950,1800.9200,TopMetal2,777.9950,1810.9200,0.000e+00
   TopMetal2,777.9950,1810.9200,TopMetal2,777.9950,1820.9200,0.000e+00

The core ring's north and south sides are on TopMetal2, ``VDD`` outside ``VSS``. pdngen's ``-connect_to_pads`` draws the connections there on TopMetal2 as well, and starts each of them at y = 1,785.92 um, 2 um beyond the ``VDD`` ring's edge at 1,783.92 um (330.88 against 332.88 um in the south). None of the 30 ``VDD`` and 32 ``VSS`` connections on those sides met its ring. A ``VSS`` connection could not have met it on TopMetal2 in any case, since the ``VDD`` ring lies between. On the east and west sides the connections are horizontal TopMetal2 across the TopMetal1 ring, and pdngen joins them with vias. pdngen also drew no connection onto the five core ``VDD`` pads' own TopMetal2 pin, which lies under the pad's TopMetal2 obstruction. So the north supply pads fed the core only along the pad ring's rails, and most of the north pairs' share went through the east pads. The shapes are the same in the GDS, so this held for the silicon as well as for the analysis. Signoff's ``grid`` check passed, since each connection still touched the pad ring.

The README had put the uneven split down to the pad cells' abstract, which was wrong.

Fix
---

flow/pad_links.tcl, sourced by the power-grid stage after pdngen, finds the rings and the connections by query and adds three kinds of shape.

- Each north and south connection of the outer ring's net is extended on TopMetal2 into the ring (30 ``VDD`` connections).
- Each north and south connection of the inner ring's net gets a TopMetal1 link from its pad rail, under the outer ring, to its own ring, with the ring corner's 6 x 6 TopVia2 array (32 ``VSS`` links). The pad rail runs the pad's whole width, so a link moves along the pad in 1 um steps until it clears every TopMetal1 shape by 2 um and every TopVia2 array by 2 um.
- Each core ``VDD`` pad gets a TopMetal2 strap from its pin to the ring, as wide as the space beside the pad's ``VSS`` connection allows up to 30 um, with the largest of the grid's TopVia2 arrays that fits where it crosses the east ring (``u_pad_vdd_e1`` 10.38 um with a 12 x 5 um array, the others 29.5 to 30 um).

The script stops with an error where a shape would come within spacing of another net, or where a link or strap finds no room.

Trials
------

Each trial applied the script to the signed-off ``final.odb`` of commit 68d03ed, streamed it with ``make gds`` and ran sign-off's checks on it with a copy of the configuration that named the trial files.

The first version placed every link under its connection. Sign-off's ``grid``, ``power``, ``ir``, ``lvs`` (23 of 23) and ``routing`` passed, and ``drc`` failed on 2 ``TM1.b`` markers at (934, 350) and 84 ``TV2.a`` and 98 ``TV2.b`` markers at ten places. Each of those was a link's via on top of a via that pdngen had put where a core TopMetal1 strap or the ring's own corner meets the ring, and the ``TM1.b`` pair was a link 1 um from a ``VSS`` TopMetal1 strap. The link search now also keeps clear of TopMetal1 shapes of its own net and of every TopVia2 array.

A second trial with the first version's shapes and plain fill in place of decap cells separated the decap cells' part in the Metal1 figures below.

============================================ ================ ================== ====================
Figure                                       68d03ed          links, decap fill  links, plain fill
============================================ ================ ================== ====================
Static drop, ``VDD``                         0.612%           0.479%             0.387%
Static drop, ``VSS``                         0.417%           0.311%             0.353%
Worst Metal1 rail, ``VDD``                   0.509            0.405              0.337
Worst Metal1 rail, ``VSS``                   0.675            0.531              0.319
``VDD`` pads e0, e1, n0, n1, n2 (mA)         15.2 14.8 12.3   15.2 9.4 8.4       n/a
                                             0.2 1.3          4.3 6.6
``VSS`` pads e0, e1, n0, n1, n2 (mA)         18.2 15.0 9.8    16.0 9.7 8.0       n/a
                                             0.1 0.7          4.3 5.7
============================================ ================ ================== ====================

Rail ratios are of the DC limit at 1.25 times the workload (``make power_maps``). The supply maps now fail a supply pad that carries less than a quarter of the even share of each pad. On the database of commit 68d03ed they fail four pads (``u_pad_vdd_n1`` 0.16 mA against a quarter of 8.76 mA, ``u_pad_vdd_n2``, ``u_pad_vss_n1``, ``u_pad_vss_n2``), and ``make power_maps_cases`` has a case with one pad at a twentieth of its current.

The decap fill still raises the worst Metal1 ratio, from 0.32 to 0.53 on ``VSS``, and the ``VDD`` drop, from 0.39% to 0.48%, with the same cell currents to within the decap cells' 0.045 mW. Near the worst ``VSS`` segment, at (1,411, 506.52) um, one rail segment carries 55 uA with decap cells beside it and 4.2 uA with plain fill. How the solver routes current through the decap cells' pin shapes was not traced further.

Sign-off run
------------

The flow ran again from the power-grid stage with the script (commit c369ea9), and ``make signoff SIGNOFF_ARGS=--record`` on that build gave ``SIGNOFF PASS`` with 29 checks passed, the own scripts and their fault cases passing and all 15 hand-off views written. The final netlist is byte for byte that of commit 68d03ed, and the extracted wires differ on 19 nets from the pads, by at most 0.22 fF. Every slack and clock figure equals that of the run of commit 68d03ed to the picosecond, setup +0.099 ns at ``slow_1p08V_125C`` and hold +0.047 ns at ``fast_1p32V_m40C``. DRC shows no marker, and LVS matches 114,587 instances.

================================ ================ ================
Figure                           68d03ed          c369ea9
================================ ================ ================
Static drop, ``VDD``             0.612%           0.479%
Static drop, ``VSS``             0.417%           0.314%
Worst Metal1 rail, ``VDD``       0.509            0.405
Worst Metal1 rail, ``VSS``       0.675            0.531
Least core pad current           0.12 mA          4.30 mA
================================ ================ ================
