Antenna rules in a stricter copy of the kit's deck
==================================================

Sign-off's ``antenna`` check reads the router's antenna figures, which come from the LEF antenna values of the cells and SRAMs. The kit's own antenna deck can pass a gate whose only protecting diffusion is joined by a higher metal, which is not there yet when the lower layer is etched. This run reads the hand-off GDS with a copy of the kit's deck in which a gate counts as protected only by a diode of more than 0.16 um2 on its own net, as the closing notes of the sign-off command describe it (``signoff help closing``, ihp-sg13g2). The copy is written by ``sed`` from the kit's antenna.drc at run time and not committed.

Run: ``build/handoff/skarn_trg.gds`` of commit 36a4467 (release 1.1; its layout is the one signed off since), KLayout 0.30 in batch mode, 2026-12-25::

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
   klayout -b -r strict.drc -rd input=skarn_trg.gds -rd topcell=skarn_trg -rd report=antenna.lyrdb

Result
------

============================================== ======== ============ ==========
GDS                                            Markers  Run time     Threads
============================================== ======== ============ ==========
hand-off GDS                                   0        15 min 9 s   15
the same, with its 160 ``sg13g2_antennanp``    342      14 min 25 s  4
instances deleted (a copy, by the klayout
Python module)
============================================== ======== ============ ==========

The deck read 23,591,511 polygons, with 667 on the diode recognition layer. Without the diodes it marks 342 gates: 8 on ``Ant.b_Metal2``, 14 on ``Ant.b_Metal3`` and 80 each on ``Ant.b_Metal4``, ``Ant.b_Metal5``, ``Ant.b_TopMetal1`` and ``Ant.b_TopMetal2``. The diodes that the flow's antenna repair placed therefore cover every gate that the stricter rule flags, and the hand-off GDS has no antenna marker under it.

An earlier run of a similar copy, on the GDS of the first full sign-off run and of commit 298f04c, is in runs/flow_signoff_correlation.rst: it found two SRAM input gates over the limit on the first and none on the second.

Not run: the kit's deck unchanged (sign-off's ``drc`` does not include it), and the same run on any GDS but this one. The copy of the deck is the sign-off command's suggestion, and this run does not show that it is stricter than the kit's on this design. It is not part of ``make signoff``, because it takes a quarter of an hour and sign-off's ``antenna`` already passes.
