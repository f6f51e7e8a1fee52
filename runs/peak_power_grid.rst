Peak power and the rails at the east ring
=========================================

The specification sizes the grid for peak load: 2% static drop per core rail and 70% of the DC current limit at 1.25 times peak power, where peak power is the testbench's sustained run. Sign-off's ``power`` check counted the workload run's activity from 0 to its end, because neither configuration gave a window. The run lasts about 307 us, of which the sustained load (every channel toggling each sample, all units armed, every log written for each word) is about 40 us, between configuration and read-back. The 63.6 mW of release 1.1's sign-off therefore rested on about one seventh of the peak's data activity. The same workload also left setup/hold unit 2 disabled (runs/trigger_bus_frames.rst).

Both configurations now take ``[power]`` with ``from_ns = "peak_start_ns"`` and ``to_ns = "peak_end_ns"``, the two figures that the workload prints around its sustained part, and the workload loads every unit.

Release 1.1's layout at peak
----------------------------

Release 1.1's flow was rebuilt from commit fd7f9dc in a scratch checkout, and ``signoff run ... --only power,ir`` ran on its database after the first ECO round (``10_eco.odb``; the second round was not waited for), with the window and the workload that enables unit 2. ``make power_maps`` then ran on its results.

.. code-block:: text

   PASS  power        5 of 5 items passed, 162 s
           note: activity is counted from 108993 to 149770 ns of the run's 306709
   figures: power_mw=91.623 ... clock_power_mw=31.205 ... macro_power_mw=21.426 ... pad_power_mw=10.972
   power_maps:     Metal1      0.689     0.303 mA  ( 1421.85,   506.52)  0.44 um followpin
   power_maps: VDD static drop at the workload: worst 7.21 mV (0.601%, 0.751% at 1.25 times)

The SRAMs draw 21.4 mW at the peak against 3.0 mW over the whole run. The worst ``VSS`` rail rose from 0.531 to 0.689 of the DC limit, 0.011 under the bar.

Release 1.2's layout with the old grid
--------------------------------------

The first layout of release 1.2's RTL, with release 1.1's grid, gave at the peak (``signoff run ... --only power,ir,slack``, then ``make power_maps``):

.. code-block:: text

   figures: power_mw=92.79 ... setup_slack_ns=0.009328 hold_slack_ns=0.033817
   power_maps:     Metal1      0.855     0.376 mA  ( 1755.47,  1459.08)  0.44 um followpin
   power_maps:   3 of 364859 judged segments and vias over 0.70
   power_maps: FAIL VSS Metal1 straps, rings and vias at 0.855 of the DC limit

The failing segment is the end of a ``VSS`` rail where it joins the east side of the core ring, beyond the core's edge at x = 1,753.92 um. The current-density maps of both layouts show the hot rails in the east third of the core, where the rows' current runs along Metal1 to the via stacks at the ring, next to the east pads, rather than up the stacks under the TopMetal1 straps. Sign-off's solver makes that path stronger than the metal alone, because it joins every rectangle of a cell's supply pin to one node (runs/supply_maps_cell_pins.rst), and each new placement moves the worst rail.

Fix
---

The grid stage now takes the rails off the east side of the core ring after the grid is generated. The west side keeps them, since the rows in the channel west of the SRAMs have no ``VDD`` strap of their own (without the ring the generator stops with PDN-0179 on those channels). The edit was tried on a copy of the routed database before the flow ran again:

============================================ =========================================================================
Edit                                         Result
============================================ =========================================================================
the 1,475 vias of the rails' stacks           sign-off ``grid``: ``connected/VSS: 149 pins and shapes are cut off``, Metal5 patches and the rail ends of the rows cut by the keep-out
every rail shape there lower than 2 um        ``grid`` PASS; the flow's own connectivity check (PSM-0069) had failed on the first edit at placement
============================================ =========================================================================

On that copy, at 92.79 mW:

====================================== ================ ================
Figure                                 Old grid         Rails off east
====================================== ================ ================
worst judged Metal1, ``VSS``           0.855            0.538 (west ring)
worst judged Metal1, ``VDD``           0.537            0.378
worst cell pin, ``VSS`` / ``VDD``      0.802 / 0.729    0.532 / 0.596
static drop ``VDD`` / ``VSS``          0.529% / 0.444%  0.632% / 0.482%
====================================== ================ ================

The drop rises because the east rows no longer draw from the ring directly. It stays well inside 1.6% at the workload.

Release 1.2's layout
--------------------

The flow ran again from the grid stage with the edit in place. Global and detailed placement gave every instance the same place as with the old grid (33,459 instances compared), since the edit lies outside the core. ``make signoff SIGNOFF_ARGS=--record`` on commit ae21bc5 then gave ``SIGNOFF PASS`` with 29 checks, and ``make power_maps`` on its results:

.. code-block:: text

   figures: ... power_mw=92.793 period_ns=7.2727 setup_slack_ns=0.084636 hold_slack_ns=0.019103 ...
   power_maps:     Metal1      0.387     0.170 mA  (  661.02,  1288.98)  0.44 um followpin
   power_maps: VDD static drop at the workload: worst 7.61 mV (0.634%, 0.793% at 1.25 times) at FILLER_216_2830/VDD
   power_maps:     Metal1      0.518     0.228 mA  (  392.77,  1111.32)  0.44 um followpin
   power_maps:     Metal1      0.835     0.217 mA  (  413.03,  1285.17)  0.26 um cell pin
   power_maps:   0 of 357108 judged segments and vias over 0.70
   power_maps: VSS static drop at the workload: worst 5.80 mV (0.483%, 0.604% at 1.25 times) at FILLER_168_1374/VSS
   power_maps: PASS

========================= ================= ================= =================
Figure                    Release 1.1, run  Release 1.2, old  Release 1.2, rails
                          average           grid, peak        off east, peak
========================= ================= ================= =================
power                     63.6 mW           92.8 mW           92.8 mW
static drop VDD / VSS     0.479% / 0.314%   0.529% / 0.444%   0.634% / 0.483%
worst judged Metal1       0.531             0.855             0.518
worst cell pin            0.738             0.802             0.835
core current at the pads  43.8 mA           not read          68.2 mA
========================= ================= ================= =================

The worst cell pin now lies in the channel west of the SRAMs, where the rails still join the ring, in the ``VSS`` pin of the decap cell ``FILLER_243_98``. Cell pins are reported and not judged (runs/supply_maps_cell_pins.rst). The peak's power splits into 31.6 mW of clock tree, 23.1 mW of sequential and 5.2 mW of combinational logic, 21.9 mW of SRAM and 11.0 mW of pads.
