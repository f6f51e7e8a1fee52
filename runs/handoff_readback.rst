Read-back of the hand-off views
===============================

Until this run, the LEF abstract, the Liberty models, the netlist with supplies, the DEF and the SDC views were written by ``make handoff`` and read by nothing (integration notes, open items). This record covers the first read-back, the fault that it found in the timing models, and the checks that now run in ``make handoff``.

Run: the hand-off views of the signed-off database (``final.odb`` and the extracted wires of commit c369ea9, the recorded sign-off run), read back in OpenROAD 26Q2, 2026-12-25. The flow, the netlist and the layout did not change.

The forwarded clock in the timing models
----------------------------------------

The models of commit 90ba7c1 were read into a board netlist that instantiates the die once, with the functional SDC view less the lines that name objects inside the die, and timed against the netlist with the slow corner's SPEF. Reading the slow model gave:

.. code-block:: text

   [WARNING STA-1212] skarn_trg_slow.lib line 253, timing group from output port.
   [WARNING STA-1212] skarn_trg_slow.lib line 273, timing group from output port.
   [WARNING STA-1062] generated clock trg_clk source pin trg_clk missing paths from master clock core_clk.

and ``trg_data`` read -2.98 ns of setup slack at the board where the netlist gives +4.71 ns. The model writer had taken ``trg_clk``, a generated clock on an output port, as the clock of that pin: it wrote the pin's two arcs with ``related_pin : "trg_clk"`` (a rising-edge arc of 6.90 ns and a falling-edge arc of -10.62 ns at the first load point) and no arc from ``core_clk``. The board's generated clock on the die's ``trg_clk`` pin therefore found no path from its master, and ``trg_data`` was timed against an ideal ``trg_clk`` with no latency.

The models are now written from the functional constraints without the forwarded clock and the five lines that name it (flow/handoff.tcl; the board driver lines were already left out). The writer then gives ``trg_clk`` a falling-edge arc from ``core_clk``, the divider's, and the board's generated clock follows it. The SDC views are unchanged and still define ``trg_clk`` on its pin.

Model against netlist
---------------------

Each corner was read in sessions of its own, as the views are written: the netlist with the kit's libraries of the corner and the corner's SPEF, then the model in the board netlist, both with the SDC view less its board driver. At nominal delays, with the SDC's OCV derate left out as the model writer leaves it out, the new models give the netlist's port slacks to within:

====== ====================== ======================
Corner Setup, model - netlist Hold, model - netlist
====== ====================== ======================
slow   0.000 to +0.008 ns     0.000 to +0.027 ns
typ    0.000 to +0.006 ns     0.000 to +0.020 ns
fast   0.000 to +0.005 ns     0.000 to +0.016 ns
====== ====================== ======================

over 45 ports each (every data pin and ``trg_clk``). The largest differences are at ``trg_data`` into the 10 pF board load, which lies between the points of the model's load tables. Not compared: the three clock inputs, whose slack in the netlist covers paths inside the die, and ``rst_n``, whose budget is a ``set_max_delay -ignore_clock_latency`` that the model's arc, which holds the clock latency inside the die, cannot carry (1.36 ns more slack in the model at slow).

With the OCV derate kept in both sessions, the differences are:

====== ======================================== ========================================
Corner Setup, model - netlist                   Hold, model - netlist
====== ======================================== ========================================
slow   -0.177 (``trg_data``) to +0.371 ns       -0.173 (``trg_data``) to +0.205 ns
       (``ring_frame``)                         (``din[4]``)
typ    -0.115 to +0.222 ns                      -0.113 to +0.129 ns
fast   -0.080 to +0.139 ns                      -0.079 to +0.086 ns
====== ======================================== ========================================

The model writer takes the derating factors out while it computes the arcs (``write_timing_model`` in this OpenSTA moves them aside and restores them after), so every arc is at nominal delay. At the board the derate then scales the clock-to-output arcs, without the common-path credit that the netlist gets on ``core_clk``, which makes ``trg_data`` 0.18 ns pessimistic at slow. It does not scale the setup and hold arcs of the inputs, which are checks, so those read up to 0.37 ns optimistic at slow. The models cannot carry the OCV of the input paths. The integration notes say so, and name the netlist with the SPEF for input margins below these figures. At the slow corner the inputs keep 2.04 ns of setup (``din``) and 13.74 ns (``ring_frame``) in the netlist.

OCV margins in the models
-------------------------

Run: ``make handoff`` with the margins below, on the same database (commit 36a4467, release 1.1, whose flow checkpoints equal those of c369ea9), 2026-12-25, 3 min 25 s with the read-back; the hand-off cases then on those views, 33 s at four jobs.

The model writer's arcs cannot hold the derate, and the board's derate reaches only delay arcs, so the derated table above left every input optimistic. flow/handoff.tcl now reads each input's setup and hold slack on both edges in the session that writes the model, once with the SDC's derate and once after ``unset_timing_derate``, and adds the difference to the matching ``rise_constraint`` or ``fall_constraint`` of the written model. Clock inputs are left out. At slow the new model differs from one written by the release 1.1 script in exactly the 139 constraint values that the margins change (32 ``din`` bits with four each, two pins of the ring with four each, and three on ``rst_n``). Largest margins added:

====== =================== =================== ====================== ===============
Corner ``din`` setup, hold ``ring_din`` setup  ``ring_frame`` setup   ``rst_n`` setup
====== =================== =================== ====================== ===============
slow   0.239, 0.239 ns     0.176 ns            0.371 ns               0.038 ns
typ    0.149, 0.149 ns     0.110 ns            0.222 ns               0.024 ns
fast   0.098, 0.098 ns     0.072 ns            0.139 ns               0.014 ns
====== =================== =================== ====================== ===============

``din`` setup and hold get the same margin, since both checks of a bit run through the same pad, flop and clock branch. Model minus netlist over the 45 compared ports, inputs and outputs apart:

====== ========== ======================= ======================= ========================= =========================
Corner Delays     Inputs, setup           Inputs, hold            Outputs, setup            Outputs, hold
====== ========== ======================= ======================= ========================= =========================
slow   nominal    -0.371 to 0.000 ns      -0.205 to 0.000 ns      0.000 to +0.008 ns        +0.006 to +0.027 ns
slow   derated    0.000                   0.000                   -0.177 to 0.000 ns        -0.173 to +0.007 ns
typ    derated    0.000                   0.000                   -0.115 to 0.000 ns        -0.113 to +0.006 ns
fast   derated    0.000                   0.000                   -0.080 to 0.000 ns        -0.079 to +0.004 ns
====== ========== ======================= ======================= ========================= =========================

The margins are taken from the netlist timing that the read-back compares with, so the exact match of the inputs with the derate shows that each margin reached its own pin, check and edge in the written file; it is no independent estimate of OCV. The models are now meant for use with the derate, and read the inputs pessimistic by their margins without it.

The read-back now judges the derated sessions: an input whose slack differs by more than 0.05 ns either way fails, and so does an output that reads more than 0.05 ns optimistic, since the board's derate on clock-to-output arcs has no common-path credit and leaves ``trg_data`` pessimistic. The nominal differences are written and not judged. The models of release 1.1 fail it at slow on 68 input checks (``ring_frame`` setup: netlist 13.737 ns, model 14.108 ns). A ninth case, ``model_ocv_left_out``, lowers ``ring_frame``'s setup constraints at slow by 0.37 ns and fails with that line; ``model_setup_shifted`` now fails at derated delays (``din[4]`` setup: netlist 2.036 ns, model 1.836 ns).

Checks that now run
-------------------

``make handoff`` ends with ``make handoff_check``:

- scripts/handoff_check.sh runs scripts/handoff_check.tcl four times a corner (netlist and model, nominal and derated). The netlist sessions fail on any message while the SDC view or the SPEF is read, and on any driver without parasitics except the 453 clock-tree dummy loads, which drive no net, and the 49 pin nets, which join only the pad cell's and the bond pad's ``pad`` pins. The model sessions fail on any message while the model or the SDC view is read, and where the netlist, the abstract and the model differ in a signal pin or its direction. With the derate they fail where an input's slack differs from the netlist's by more than 0.05 ns, or an output's is more than 0.05 ns larger (OCV margins in the models, above). The nominal sessions write their differences and do not judge them.
- The same script reads the ``shift`` and ``bist`` SDC views on the netlist at slow, with the SPEF, and fails on any message.
- scripts/handoff_design.py reads the netlist, the netlist with supplies, the DEF and the abstract: the same 114,587 instances with the same cells and signal connections, every LEF supply pin of every cell on its supply net (229,482 pins), no signal pin on a supply except the bond pads over the supply pads, each of the DEF's 36,322 signal nets joining the same 125,238 pins and ports as in the netlist, the abstract as large as the DEF's die with the DEF's 53 pins in the same shapes, and a pin shape on the outline of each of the 67 bond pads: the signal's own, or the supply's of a supply pad.

The read-back of the three corners took 69 s and the netlists 4 s on an otherwise idle machine, and ``make handoff`` 2 min 10 s in all with the views. With the ``shift`` and ``bist`` views and the abstract added, ``make handoff_check`` took 1 min 48 s while a CI run shared the machine.

``make handoff_check_cases`` (run by ``make signoff``) spoils one view at a time in a copy and expects the read-back to fail with a named line. All nine did, on the views with the OCV margins:

========================== ===================================================================
Case                       Failure
========================== ===================================================================
model_forwarded_clock      the model does not read cleanly: STA-1212, timing group from output port (the fault above)
model_setup_shifted        the model differs from the netlist at 1 check: ``din[4]`` setup, model 1.836 ns, netlist 2.036 ns, with the derate
model_ocv_left_out         the model differs from the netlist at 1 check: ``ring_frame`` setup, model 14.107 ns, netlist 13.737 ns, with the derate
abstract_pin_missing       pin ``ring_dout`` is in the netlist but not in the abstract
abstract_pin_moved         pin ``din[0]`` has other shapes in the abstract than in the DEF, and none on its bond pad
spef_net_missing           the SPEF misses 1 net: ``u_core.u_cfg.select[0]_reg/Q`` drives ``_00000_`` without parasitics
sdc_unknown_port           the SDC view does not read cleanly: port ``trg_valid`` not found
netlist_supply_swapped     ``_30829_``: supply pin VDD is on VSS, not VDD
def_net_changed            net ``_00000_`` joins ``_30853_`` A and B in only one of the netlist and the DEF
========================== ===================================================================

The views of commit 90ba7c1 fail the read-back in the same way as the first case.

What was not read
-----------------

The GDS is read by sign-off's ``drc`` and ``lvs``, and once by a stricter copy of the kit's antenna deck (runs/antenna_strict_deck.rst). The LEF's obstructions were not compared with anything, and the abstract was not placed in an assembly. The models list the four supplies as plain inputs without arcs, where the abstract has them as supply pins; the check accepts that and says so.
