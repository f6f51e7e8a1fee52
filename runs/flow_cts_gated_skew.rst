Clock tree: the late gated registers
====================================

The signed-off design's ``core_clk`` latency spreads over 0.753 ns at the slow corner (sign-off
``clocks``). These runs found its cause and tried eleven changes to remove it. Each run rebuilt
``7_cts`` from the committed ``6_detail_place`` checkpoint with a changed copy of flow/cts.tcl
(4 threads, 2 to 5 minutes each), and the clock arrival at every ``core_clk`` register was read
on the result with placement parasitics, ``func`` constraints, slow corner, rising edges. The
tenth was taken through the whole flow and sign-off, and then reverted.

Cause
-----

On the committed tree the 867 registers behind the 45 clock gates, all of them configuration
registers in ``u_cfg``, are clocked 0.56 ns after the other 3,394 registers on average:

=========== ====== =========== =============== =========
Registers   Pins   Tree depth  Arrival (ns)    Mean (ns)
=========== ====== =========== =============== =========
ungated     3,394  15          2.373 to 2.536  2.406
gated       867    17 to 19    2.853 to 3.089  2.963
=========== ====== =========== =============== =========

Each gate hangs on a twin of the nearest register leaf, so its registers come one gate and
one to three buffers of the gate's own tree after their neighbours. A gate's registers are
spread over the recognizers that read them, so its own tree is itself 0.1 to 0.25 ns
unbalanced. The offset costs no setup slack that sign-off shows, since the worst paths run
between ungated registers, and the hold repair covers the paths into the gated registers.

Attempts
--------

==== ============================================ ============ ============ ====== ===== =========
Try  Tree                                         Ungated (ns) Gated (ns)   Spread Hold  CTS WNS
==== ============================================ ============ ============ ====== ===== =========
0    committed, each gate on a leaf twin          2.373-2.536  2.853-3.089  0.716  556   +0.089
1    ``-balance_levels``, gates left to the tool  2.475-2.641  1.980-2.271  0.661  516   +0.076
2    twin moved up its own branch by the excess   2.375-2.841  2.301-2.986  0.686  538   +0.062
3    twin moved to any branch, by arrival and     2.375-2.709  2.127-3.075  0.948  506   +0.058
     distance
4    as 2, twin of eight drive halfway to the     2.375-2.641  2.127-3.048  0.921  502   +0.039
     branch
5    as 2, only branches within 120 um            2.373-2.536  2.590-3.099  0.726  539   +0.068
6    a copy of the gate for each leaf net of its   2.373-2.565  2.465-3.171  0.797  493   +0.091
     own tree (176 copies), on leaf twins
7    as 6, copies on twins one level up            2.373-2.568  2.426-3.183  0.809  433   +0.053
8    as 7, at most four registers a copy (295)     2.373-2.614  2.336-3.243  0.906  459   +0.099
9    copies for groups of up to four registers     stopped
     within 40 um, one twin each
10   as 9, twins shared by up to eight copies      2.373-2.536  2.390-2.745  0.371  366   +0.060
     within 60 um (431 copies on 99 twins)
11   as 10, up to six registers within 60 um       2.373-2.536  2.382-2.786  0.413  381   +0.059
     (339 copies on 82 twins)
==== ============================================ ============ ============ ====== ===== =========

Spread is over register clock pins only, in ns. Hold is the number of hold buffers that the
stage's repair inserted, and CTS WNS the stage's own setup figure in ``func``. With
``-balance_levels`` the tree builder still puts the gates on the tree that it keeps for macros
(``CTS-0011``, 45 sinks, depth 6), so the gated registers come 0.2 to 0.66 ns early instead of
late. Moving a twin up its branch finds the wanted arrival only on the trunk of the tree
(``clknet_2`` to ``clknet_4``), whose pins in try 3 lie 19 to 543 um from the gate, and the
added wires slow the trunk's other branches (the ungated registers then reach 2.84 ns). Within
120 um of the gate few branches are early enough, so 34 of the 45 twins stayed. In every try the
gates' own trees keep their 0.1 to 0.25 ns of imbalance.

Tries 6 to 8 replace each gate by copies that drive the registers directly, so the gate's
own tree goes. The gated registers then average 2.63 to 2.78 ns, but a tail reaches 3.24 ns.
The worst of try 8 is ``u_cfg.g_step_regs[4].count[9]``: its copy of ``sg13g2_slgcp_1``, the
kit's only clock gate with a scan enable and a single drive strength, takes 0.601 ns into
0.103 pF, because the leaf nets of a gate's own tree do not group its registers by place
(the three registers of that copy lie up to 550 um apart), and the twin one level up adds
0.418 ns of wire from its branch. Try 9 grouped each gate's registers by place, up to four
within 40 um, and stopped after 368 copies: no leaf branch had a free place left for the next
copy's twin, or for the copy's own clock pin when hung on the branch directly, since the
fanout limit of 8 binds there. Try 10 lets up to eight copies within 60 um share one twin.
Its gated registers average 2.601 ns against 2.412 ns for the others, and the spread halves
to 0.371 ns. Try 11, with larger groups, needs 92 fewer copies but spreads 0.042 ns more.

Full run of try 10
------------------

Try 10 went into flow/cts.tcl (commit 8226731). The tree and global route were built first
(to 16:35 UTC on 2026-12-24), and ``make signoff SIGNOFF_ARGS=--record`` built the rest and ran
sign-off from 16:36 to 18:20. Global route had no
overflow and read -0.170 ns of setup (the committed tree: -0.136 ns). The first ECO round
started from -0.355 ns on the routed wires (-0.508 ns), the second from -0.008 ns (-0.613 ns).
Sign-off then gave ``SIGNOFF FAIL``, with 28 checks passed and ``slack`` failed::

    fail setup/func/slow_1p08V_125C: -0.23648 ns (at least 0), u_core.u_mbist.active_reg/Q to
        u_core.u_log.pointer[1]_reg/D; 21 of 10557 endpoints miss, by 2.604 ns in all

========================== ================== ===================
Sign-off figure            committed tree     try 10
========================== ================== ===================
setup, slow, func          +0.099 ns          -0.236 ns
hold, fast                 +0.047 ns          +0.037 ns
``clock_skew_ns``          0.753              0.758
``port_skew_ns``           0.585              0.317
``clock_slew_ps``          55.4               107.3
power at the workload      63.6 mW            66.4 mW
utilization                53.3%              53.4%
========================== ================== ===================

The failing path runs from ``u_mbist.active`` through ten buffers and five gates to the log
pointers, with wires of 0.33 and 0.40 pF across the SRAM block. It is the path class that the
ECO rounds already chase (Timing closure through routing, post-route ECO): each round repairs
on the previous round's wires and then routes the whole design again, and here the second
round's new routes undid its repair. Sign-off's skew figure did not move, although the
register spread at the tree stage halved, and the copies' weak outputs doubled the worst
clock-pin slew and raised the power by 2.8 mW. The own scripts were stopped before they finished.

Decision
--------

The change was reverted (commit 3a50b80), and the signed-off database of commit 298f04c,
kept aside during the run, was put back in the build folder. A third ECO round could have
recovered the 0.236 ns, but the tree gave no sign-off figure that was better, and a further
round of whole-design routing would move other paths across the SRAM block as well. The
committed tree stays, and the spread stays an open item.
