Core ring spacing and the kit's TopMetal2 rule TM2.bR
=====================================================

Fault
-----

The kit's rule TM2.bR (SG13G2 layout rules, section TopMetal2) asks 5.0 um of space beside a TopMetal2 line wider than 5.0 um where two lines run side by side for more than 50 um. The core ring's ``VDD`` and ``VSS`` sides are 12 um wide, and the grid stage drew them 3 um apart. On the north and south sides, which are on TopMetal2, the two rings run side by side for 1,429 um, so release 1.2's layout (commit 87ce852, tag ``v1.2``) breaks the rule twice:

.. code-block:: text

   skarn_trg:drc:rule/TM2.bR: 2 of 'Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um'
       at (1058.40, 346.38) in skarn_trg, (1058.40, 1770.42) in skarn_trg

Each marker is the 3 um gap between the two rings along a whole side: y = 344.88 to 347.88 um in the south and 1,768.92 to 1,771.92 um in the north, from x = 343.88 to 1,772.92 um. The east and west sides are on TopMetal1, which has no such rule.

Why sign-off passed it
----------------------

Sign-off's ``drc`` runs the kit's deck with its recommended rules, TM2.bR among them, and passed release 1.2 with no marker. The deck checks TopMetal2 against its own wide part::

   tm2_br_l2 = tm2_br_l1.sized(-1 * tm2_br_width.um).sized(tm2_br_width.um)
   tm2_br_l = topmetal2_drw.sep(tm2_br_l2, tm2_br_value.um, projection_limits(tm2_br_length.um + 0.001.um, nil))

Each wide line is then in both layers with the same edges. KLayout 0.30.8 checks ``sep`` with shielding unless told ``transparent``, and with it the check finds no gap between two wide lines: the probe below shows the pair found by ``space`` and by a transparent ``sep``, and missed by the deck's form. A probe on the grid-stage database of the old ring spacing (the power-grid stage run again from this build's ``3_scan_replace.odb`` with ``-spacings 3.0``, streamed without its unplaced cells) gave:

======================================================================== =======
Check on TopMetal2, KLayout 0.30.8, flat                                 Markers
======================================================================== =======
``space`` 5.0 um with the projection limit (both nets in one layer)      2
``sep`` against the wide part, as the kit's deck writes it               0
``sep`` against the wide part, ``transparent``                           4 (2 gaps, each from both sides)
kit's deck in sign-off (``signoff run --only drc``): TM2.bR items        0
own rule signoff/rules/tm2_wide_space.drc in the same sign-off run       2, at (1058.40, 346.38) and (1058.40, 1770.42)
======================================================================== =======

The kit's deck writes M1.e, M1.f, Mn.e and Mn.f (Metal1 to Metal5) the same way. A probe with the transparent check of those rules, with the kit's values, on this layout's ``final.gds`` found 0 markers on each of the ten (M1.e took 64 s, deep mode, 4 threads); on a small layout it found a Metal1 pair of 11 um lines 0.5 um apart (M1.f). That probe is not committed, and is not part of sign-off.

Fix
---

- flow/pdn.tcl draws the core ring with ``-spacings 5.0``, for both layers. The rings move 2 um out on each side; the pad links follow them (``pad_links: VDD, 30 straps extended into the ring, 0 linked under the outer ring``; VSS ``32 linked under the outer ring``; five ``VDD`` pad straps, 10.38 to 30 um wide).
- signoff/rules/tm2_wide_space.drc checks TM2.bR with ``transparent`` and the values of the kit's rule table, read at run time from ``$PDK_ROOT``. It stops with an error where the table, one of its three values or any TopMetal2 shape is missing. Sign-off runs it through ``[decks] own`` (signoff/skarn_trg.common.toml), as item ``own/tm2_wide_space``.
- scripts/own_deck/cases.py (``make own_deck_cases``, in ``make ci`` and ``make signoff``) draws 14 small layouts and holds the rule's marker count to the kit's rule: wide lines 3 and 4.99 um apart (1 each), 5 um apart (0), a 12 um and a 5.01 um line beside a 2 um line (1 each), two 5.0 um lines 3 um apart (0, neither is wider than 5 um), parallel runs of 50 and 51 um (0, 1), offset runs of 40 and 60 um (0, 1), lines under the inductor layer (0), three lines with two gaps (2); and two that must stop the rule: no TopMetal2, no rule table. With the kit's shielded form of the check in a copy of the rule, 5 cases fail (``FAIL 5 of 14 cases``: every pair of two wide lines).

Sign-off run
------------

Commit 93277a3, ``make final gds`` from an empty build folder in the working checkout (04:57 to 06:20 UTC, 2026-12-27; 4 threads, 8 for detailed routing and the ECO rounds), then ``make signoff SIGNOFF_ARGS=--record`` from 06:21 UTC:

.. code-block:: text

   PASS  drc          4 of 4 items passed, 1955 s
   SIGNOFF PASS skarn_trg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``drc`` ran the kit's 863 rules with density, and the own rule: ``tm2_wide_space: 211 TopMetal2 polygons, 186 wide, 0 markers``. ``record`` wrote the figures now in runs/signoff.csv. The own scripts and their cases, the long bench run (283 s) and its 2 cases, the 15 hand-off views, their read-back and 9 cases passed in the same command. ``own_deck_cases`` failed there on every case (``the rule wrote no report``): with the relative work folder, KLayout saved the report under the layout's folder. Commit c5bade6 gives the cases absolute paths; ``make own_deck_cases`` then passed all 14. A second ``make signoff`` on the same build at that commit, without ``--record``, ran from 07:37 to 08:38 UTC and ended with status 0:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS skarn_trg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own_deck_cases: PASS, all 14 cases as the kit's rule gives
   signoff: sign-off command, own scripts and hand-off views finished, status 0

``.ci/run`` on a fresh clone of commit cac8390, with an empty ``HOME``, ran to its last step without an error in 20 min (``own_deck_cases: PASS, all 14 cases``), beside the second sign-off run.

The placed design is that of commit 58be43b: ``make reports`` gives the same placed setup, -0.077 ns and TNS -0.528 ns. From the clock tree on the layout differs: 36,977 cells placed at the end against 37,018.

=========================================== ================ ================
Figure                                      58be43b          93277a3
=========================================== ================ ================
Setup, ``func`` and ``bist``, slow          +0.013 ns        +0.030 ns
Setup at typical, fast                      +1.446, +2.160   +1.442, +2.155
Setup, ``shift``, slow                      +1.816 ns        +1.699 ns
Hold, slow, typical, fast                   +0.159, +0.080,  +0.156, +0.077,
                                            +0.036 ns        +0.042 ns
``core_clk`` skew figure                    0.785 ns         0.784 ns
Clock slew                                  49.9 ps          46.9 ps
Power at the sustained load                 92.78 mW         92.81 mW
Static drop ``VDD``, ``VSS``                0.631%, 0.495%   0.633%, 0.496%
Worst judged segment, ``VSS`` / ``VDD``     0.445 / 0.350    0.451 / 0.345
Worst cell pin, ``VSS`` / ``VDD``           0.640 / 0.536    0.686 / 0.536
LVS instances                               115,286          115,205
Cell area                                   639,719 um2      639,512 um2
Decap cells (``decap_8``, ``decap_4``)      52,666, 7,044    52,717, 7,003
=========================================== ================ ================

Current-density ratios are of the DC limit at 1.25 times the workload (``make power_maps``). The worst cell pin is the ``VSS`` pin of the decap cell ``FILLER_242_140`` at (433.15, 1,277.65) um, not judged (runs/supply_maps_cell_pins.rst).
