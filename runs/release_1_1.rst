Release 1.1: sign-off, clean rebuild and release run
====================================================

Release 1.1 is commit 36a4467. Its flow differs from release 1.0 in the power-grid stage (the pad links, runs/flow_pad_links.rst), so its layout and GDS differ; its RTL, netlist and slacks do not. Its checks differ in the supply maps' pad floor and in the hand-off: timing models without the board driver and without the forwarded clock, and the read-back of every view (runs/handoff_readback.rst).

Sign-off in the working build
-----------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on commit 36a4467 in the working checkout, whose build held every checkpoint of the sign-off run of commit c369ea9 (the same flow inputs, so no stage ran again), from 09:13 to 10:03 UTC on 2026-12-25, and ended with status 0:

.. code-block:: text

   SIGNOFF PASS skarn_trg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   gls_cases: PASS, all 10 bad inputs failed their checks
   power_maps_cases: PASS, all 8 bad inputs failed the supply maps
   handoff_design: PASS, 114587 instances with the same cells and signal connections in both netlists and the DEF, ...
   handoff_check_cases: PASS, all 8 spoilt views failed the read-back
   signoff: sign-off command, own scripts and hand-off views finished, status 0

The record it wrote equals the committed runs/signoff.csv, so git reported no change.

Clean rebuild
-------------

A fresh clone of 36a4467 beside the working checkout, with a build folder that did not exist and the Makefile's thread counts (4, and 8 for detailed routing and the ECO rounds), ran ``make signoff SIGNOFF_ARGS=--record`` uninterrupted from 09:15 to 11:20 UTC (7,486 s, 2 h 5 min; the run above shared the machine for its first 50 minutes). It ended with status 0 and the same lines as above, every own script, fault case, hand-off view and read-back passing. ``lock`` passed, since the clone stood where the locked limits can be found, and the record equalled the committed one.

Compared with ``cmp`` against the working build: the synthesis netlist, every checkpoint from the floorplan to ``final.odb``, the final netlists and the DEF are byte for byte equal. The three SPEF files differ only in their ``*DATE`` line. The GDS files have the same size, the same 247 cells and, cell by cell, the same elements; they differ in the date fields and in the order of the top cell's 1,329,107 elements, compared by a script that read both files record by record. The supply maps' report is identical.

Release run
-----------

``signoff run signoff/skarn_trg.toml --release`` then ran on that build in the clone, from 11:20 to 11:34 UTC (861 s; ``drc`` 781 s without the kit's extra rules, as for any release over 10,000 cells, and ``lvs`` 855 s):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS skarn_trg: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` compared the run's main figures with runs/signoff.csv and found them within 2%. The four checks that were not applicable have nothing listed to judge: no frozen table, no rebuilt view, no hardened block and no planted fault.

Figures
-------

The release run's figures match the README's table:

=============================== ============================ ============================
Figure                          README                       Release run (36a4467)
=============================== ============================ ============================
Setup, slow corner              +0.099 ns                    +0.09903 ns
Setup, typical and fast         +1.472, +2.195 ns            +1.4716, +2.1954 ns
Setup in ``shift``, slow        +3.161 ns                    +3.161 ns, data checks (below)
Hold, slow, typical, fast       +0.186, +0.091, +0.047 ns    +0.18652, +0.091437, +0.047485 ns
Die area                        4,480,842 um2                4,480,842.24 um2
Utilization                     53.3%                        53.34%
Power                           63.6 mW                      63.633 mW
Static drop, VDD and VSS        0.479%, 0.314%               0.479% (sign-off's worst rail); the supply maps give 0.479% and 0.314%
Current density, worst          0.531 (VSS Metal1)           0 of 381,440 (VDD) and 365,168 (VSS) judged segments over 0.70, report identical
Core clock spread               0.75 ns                      0.753 ns
Mutants, control mutants        93.3%, 85%                   93.3%, 85%
Line and branch coverage        100%, 100%                   100%, 100%
DRC, LVS                        0 markers, 114,587 instances 0, 114,587 instances, 36,779 nets, 53 ports
=============================== ============================ ============================

The ``shift`` figure of +3.161 ns is the worst data setup check (``u_core.u_mbist.bist_en_reg/D``). Sign-off's setup figure for ``shift`` at slow also counts recovery checks: in the later run of commit c1123eb, on the same layout, it reads +1.880 ns, at the reset pin of ``u_core.u_cfg.g_step_regs[7].count[12]_reg`` from ``rst_n``. The README now gives both.
