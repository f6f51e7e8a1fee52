Release 1.0: clean rebuild and release run
==========================================

Release 1.0 is commit ea83a4b. Both runs below started from a fresh clone of that commit beside the working checkout, with a build folder that did not exist and the Makefile's thread counts (4, and 8 for detailed routing and the ECO rounds).

Clean rebuild
-------------

``make signoff SIGNOFF_ARGS=--record`` ran uninterrupted from 01:35 to 03:29 UTC on 2026-12-25 (6,817 s, 1 h 54 min) and ended with status 0:

.. code-block:: text

   SIGNOFF PASS skarn_trg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   gls_cases: PASS, all 10 bad inputs failed their checks
   power_maps_cases: PASS, all 7 bad inputs failed the supply maps
   handoff: doc/pinout.rst matches the routed database
   signoff: sign-off command, own scripts and hand-off views finished, status 0

``lock`` passed here, since the clone stood where the locked limits can be found. The record it wrote into the clone's runs/signoff.csv equals the committed one, so git reported no change. The synthesis netlist, every checkpoint from the floorplan to ``final.odb``, and the final netlist and DEF are byte for byte equal to those of the sign-off run in the working checkout (``cmp``).

The figures match the README's table, which comes from that run:

=============================== ============================ ============================
Figure                          README (sign-off, 68d03ed)   Clean rebuild (ea83a4b)
=============================== ============================ ============================
Setup, slow corner              +0.099 ns                    +0.099031 ns
Hold, fast corner               +0.047 ns                    +0.047482 ns
Die area                        4,480,842 um2                4.4808e+06 um2
Cell area, utilization          636,259 um2, 53.3%           6.3626e+05 um2
Power                           63.6 mW                      63.633 mW
Static drop, VDD and VSS        0.612%, 0.417%               0.612%, 0.417%; the supply maps' report is identical
Current density, worst          0.675 (VSS Metal1)           0.675, 0 of 746,208 over 0.70
Trigger latency, throughput     8 cycles, 1.0 cycle a word   8, 1
DRC, LVS                        0 markers, clean             pass, pass
=============================== ============================ ============================

Release run
-----------

``signoff run signoff/skarn_trg.toml --release`` then ran on that build in the clone, from 03:31 to 03:45 UTC (807 s, the checks running side by side; ``drc`` 721 s without the kit's extra rules, as for any release over 10,000 cells, and ``lvs`` 800 s):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS skarn_trg: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` compared the run's main figures with runs/signoff.csv and found them within 2%. Its figures line is that of the rebuild above (setup 0.099031 ns, hold 0.047482 ns, 63.633 mW). The four checks that were not applicable have nothing listed to judge: no frozen table, no rebuilt view, no hardened block and no planted fault.
