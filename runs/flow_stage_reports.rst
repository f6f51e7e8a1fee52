Tree and global-route checkpoints timed one corner at a time
============================================================

Run: ``make -j4 stage_reports`` on the checkpoints ``7_cts`` and ``8_grt`` of commit
7b1f32e (the signed-off database), with the new script flow/stage_report.tcl. Each mode and
corner is timed in an OpenROAD session of its own, with only that corner's Liberty loaded,
the mode's sign-off SDC and wires estimated from placement.

Why
---

The stage scripts time both corners in one session. There ``trg_clk`` takes the slow
corner's latency up to its divider at the fast corner too, and the stage reports showed
``trg_data`` hold at -2.295 ns (``timing_grt.rpt``). The routed reports and sign-off, one
corner at a time, passed it. This run asks whether the miss is that artefact alone, before
routing.

Result
------

=========  =====  ======  ==============  ===============  ==================
Stage      Mode   Corner  Setup WNS (ns)  Hold WNS (ns)    ``trg_data`` hold
=========  =====  ======  ==============  ===============  ==================
7_cts      func   slow    -1.888          +0.143           +2.101
7_cts      func   typ     -0.139          +0.079           +2.422
7_cts      func   fast    +0.852          +0.036           +2.702
7_cts      shift  slow    +1.374          +0.143           +6.777
7_cts      shift  fast    +4.876          +0.036           +2.809
8_grt      func   slow    -1.901          +0.147           +2.028
8_grt      func   typ     -0.147          +0.081           +2.367
8_grt      func   fast    +0.847          +0.014           +2.664
8_grt      shift  slow    +1.637          +0.147           +6.752
8_grt      shift  fast    +4.952          +0.014           +2.796
=========  =====  ======  ==============  ===============  ==================

``bist`` gives the same figures as ``func``; shift at typ lies between the two corners
(all 18 lines in ``build/flow/reports/7_cts_*.rpt`` and ``8_grt_*.rpt``).

- ``trg_data`` hold is positive by 2.0 ns or more at every corner and mode. The -2.3 ns of
  the stage scripts' own report is the two-corner artefact only.
- The setup misses in ``func`` and ``bist`` at slow and typ are all on the chain heads' scan
  inputs from the ``din`` pins (8 endpoints at slow, worst
  ``u_deskew.g_channel[11].history[2]_reg/SCD`` behind four hold delay cells). The flow's
  constraints keep that setup out of repair, since shift mode times it at 40 ns, and the
  stage scripts' reports carry that exception into their ``func`` view, which is why they
  read +0.089 ns at the tree. The second ECO round gates each head's scan input with its
  own ``scan_en`` (runs/signoff_first.rst), and the routed ``func`` setup is then +0.099 ns
  at sign-off. The ``core_clk`` group itself keeps +0.07 ns at ``8_grt``.

Decision
--------

No change to the stages. ``make stage_reports`` is the view of a pre-route checkpoint that
matches sign-off's way of timing; the stage scripts' two-corner lines stay as repair's view.
