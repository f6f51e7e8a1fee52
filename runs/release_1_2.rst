Release 1.2: sign-off from a fresh clone and release run
========================================================

Release 1.2 is commit 87ce852. Its RTL is that of commit 58be43b: the force command, the trigger bus's frame start (runs/trigger_bus_frames.rst) and a frame that holds the bus 14 core cycles, until its return to zero has been sampled (runs/trigger_bus_tail.rst). Its flow takes the Metal1 rails off the east side of the core ring (runs/peak_power_grid.rst), and sign-off's power, drop and supply maps cover the workload's sustained load. The commits from 58be43b to 87ce852 change the testbench, the long bench run, the documents and the recorded figures, and no input of any flow stage.

Sign-off from a fresh clone
---------------------------

A fresh clone of 58be43b in /var/cache, with a build folder that did not exist and the Makefile's thread counts (4, and 8 for detailed routing and the ECO rounds), ran ``make signoff SIGNOFF_ARGS=--record`` uninterrupted from 11:30 to 13:45 UTC on 2026-12-26 (2 h 15 min; the flow took about 75 minutes, and the machine also ran bench work beside it). It ended with status 0:

.. code-block:: text

   SIGNOFF PASS skarn_trg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   gls_cases: PASS, all 10 bad inputs failed their checks
   power_maps: PASS
   handoff_check_cases: PASS, all 9 spoilt views failed the read-back
   signoff: sign-off command, own scripts and hand-off views finished, status 0

``lock`` was not applicable there, since the clone stood outside the workspace where the locked limits are found; ``record`` wrote the figures now in runs/signoff.csv. That commit's Makefile had no long bench run yet; the long run and its cases passed on the same RTL beside it (runs/trigger_bus_tail.rst).

Release run
-----------

The working checkout at commit 87ce852 then took that build folder as its build/: every flow stage's stamp, which hashes the stage's inputs by content, equalled the clone's, and ``make final gds`` found nothing to do. ``make signoff SIGNOFF_ARGS=--release`` ran there from 13:47 UTC. The sign-off command took 907 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS skarn_trg: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` compared the run's main figures with runs/signoff.csv and found them within 2%; its figures are those of the clone's run (setup +0.01261 ns, hold +0.036191 ns, 92.779 mW). The four checks that were not applicable have nothing listed to judge: no frozen table, no rebuilt view, no hardened block and no planted fault.

The same command then ran the project's own scripts, the long bench run and the hand-off views on that build and ended at 14:32 UTC with status 0:

.. code-block:: text

   gls_scan: PASS, simulated in 60 s, 65 s in all
   gls_reset: PASS, simulated in 6 s, 11 s in all
   gls_bist_pass: PASS, simulated in 79 s, 84 s in all
   gls_bist_fault: PASS, simulated in 65 s, 69 s in all
   gls_cases: PASS, all 10 bad inputs failed their checks
   check_floorplan: PASS
   power_maps: PASS
   power_maps_cases: PASS, all 8 bad inputs failed the supply maps
   long_bench: test=frame_tail: PASS in 207 s
   long_bench_cases: PASS, all 2 bad inputs failed their checks
   handoff: doc/pinout.rst matches the routed database
   handoff: all 15 views written
   handoff_design: PASS, 115286 instances with the same cells and signal connections in both netlists and the DEF, ...
   handoff_check_cases: PASS, all 9 spoilt views failed the read-back
   signoff: sign-off command, own scripts and hand-off views finished, status 0

The layout check's 10 cases each failed on its named check.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of 87ce852, with an environment cleared but for the tools' paths and a ``HOME`` that did not exist, ran from 13:46 to 14:03 UTC (about 16 minutes, beside the release run) and ended without an error: lock not applicable outside the workspace; design, bench, coverage (100% and 100%) and mutants (93.3% and 85%) pass; the long bench run passes in 237 s; the flow to detailed placement, the floorplan check with its 10 cases, the outline's 2 cases and ``signoff --early`` pass.

Figures
-------

=============================== ============================================== ========================
Figure                          Value                                          Check
=============================== ============================================== ========================
Setup, slow, ``func``/``bist``  +0.013 ns                                      ``slack``
Setup, typical and fast         +1.446, +2.160 ns                              ``slack``
Setup in ``shift``, slow        +1.816 ns                                      ``slack``
Hold, slow, typical, fast       +0.159, +0.080, +0.036 ns                      ``slack``
Die area                        4,480,842 um2                                  ``goals``
Utilization                     53.5%                                          ``placement``
Power at the sustained load     92.78 mW                                       ``power``
Static drop, VDD and VSS        0.631%, 0.495%                                 ``ir``
Current density, worst judged   0.445 (VSS Metal1), 0 of 729,848 over 0.70     ``make power_maps``
Core clock skew figure          0.785 ns                                       ``clocks``
DRC, LVS                        0 markers; 115,286 instances                   ``drc``, ``lvs``
Cells                           27,944 logic, 35,948 synthesized, 37,018 placed ``size``, ``placement``
=============================== ============================================== ========================
