Clean rebuild: make signoff from an empty build folder
======================================================

Run: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit e5314bd, with a build
folder that did not exist, an empty ``HOME`` and the Makefile's thread counts (4, and 8 for
detailed routing and the ECO rounds). One command, uninterrupted, 10:42 to 12:26 UTC on
2026-12-24 (1 h 44 min: the flow to GDS 64 minutes, sign-off 24, own scripts 15).

Result
------

- ``SIGNOFF PASS``, 28 checks passed. ``lock`` was not applicable there, since the clone's
  folder has no locked reference beside it; in the working checkout the lock check passes
  (the recorded run of commit 298f04c, and the release run below).
- The 18 figures that ``--record`` wrote equal runs/signoff.csv as committed: no line of the
  file changed.
- The synthesis netlist, every checkpoint from ``2_floorplan`` to ``final.odb`` (the two ECO
  rounds included), and the final netlist and DEF are byte for
  byte equal to the signed-off ones.
- ``final.gds`` differs in its bytes (the stream's dates and record order) but not in its
  drawing: KLayout's layout comparison finds the two identical, and both hold 25,554,222
  shapes with equal sums of their boxes' hashes.
- The own scripts passed, and each fault case failed as it must (``make gls_cases``,
  ``make check_layout_cases``); the command ended with status 0.

Decision
--------

The committed files rebuild the signed-off result in one ``make signoff``. The open item of
an unrepeated uninterrupted run is closed.

Release run
-----------

Run: ``signoff run signoff/skarn_trg.toml --release`` in the working checkout at commit
18bf76b, on the signed-off build (the same database as above), 2026-12-24.
``SIGNOFF PASS``, 30 checks passed, not applicable: ``frozen``, ``rebuilt``, ``levels`` and
``faults`` (the configuration lists none of them). ``lock`` passed, and ``record`` compared
its 20 items with runs/signoff.csv and passed. Nothing stands open in tb/ or signoff/.
