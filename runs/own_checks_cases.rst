Supply-map fault cases
======================

Run: ``make own_checks`` in the working checkout on the signed-off database (commit 298f04c's
flow, sign-off's ``ir`` folder of the release run of commit 18bf76b), 15:17 to 15:33 UTC on
2026-12-24, 16 min 33 s.

Cause
-----

The supply maps (``make power_maps``) had no bad input that showed them failing, although
every other script of the project has its fault cases. The flow also ran the kit's density
deck on the filled GDS in a script of its own, which only repeated what sign-off's ``drc``
runs with ``density = true``, so that script has been removed.

Fix
---

Six bad inputs in tests/cases/power_maps edit copies of VDD's tables from sign-off, and
``make power_maps_cases`` needs each to fail with the line that the case names. The gate-level
fault cases moved to tests/cases/gls beside them.

=================== ============================================= =====================================
Case                Bad input                                     Line that failed it
=================== ============================================= =====================================
strap_current_high  busiest TopMetal2 strap segment in the core   TopMetal2 straps, rings and vias at
                    at 100 times its current                      3.703 of the DC limit
pad_current_high    every segment outside the core ring at 20     Metal3, Metal4, Metal5 pad
                    times its current                             connections at 1.47, TopMetal1 at 0.800
segment_off_grid    one segment moved into the seal ring          1 segments match no shape
row_cut             the last line without its current             6 fields, expected 7
voltage_missing     no ``VDD.voltage.csv``                        missing table
pin_above_supply    one pin read at 1.25 V on a 1.2 V supply      a pin is 50.0 mV beyond the supply
=================== ============================================= =====================================

A seventh case with the tables copied unchanged was tried once and was reported as passing
the supply maps, as it must be. It is not kept.

Result
------

Status 0. The supply maps pass (0 of 248,097 VDD and 0 of 248,229 VSS segments and vias over
0.70, static drop 0.535% and 0.468%), the gate-level scan, reset and BIST runs pass with their
10 fault cases failing, the layout check passes with its 10 fault cases caught, and the six
new cases fail as listed. The density figures are now read from sign-off's ``drc`` log
(Activ 39.84%, GatPoly 18.32%, Metal2 37.31%, no marker).
