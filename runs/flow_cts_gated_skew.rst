Clock tree: the late gated registers
====================================

The routed design's ``core_clk`` latency spreads over 0.753 ns at the slow corner (sign-off
``clocks``). These runs found its cause and tried nine changes to remove it. Each run rebuilt
``7_cts`` from the committed ``6_detail_place`` checkpoint with a changed copy of flow/cts.tcl
(4 threads, 2 to 5 minutes each), and the clock arrival at every ``core_clk`` register was read
on the result with placement parasitics, ``func`` constraints, slow corner, rising edges. None
of the changed scripts was committed.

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
0.418 ns of wire from its branch. A ninth try grouped each gate's registers by place, four
within 40 um, and stopped after 368 copies: no leaf branch had a free place left for the next
copy's twin, or for the copy's own clock pin when hung on the branch directly, since the
fanout limit of 8 binds there.

Decision
--------

The committed tree stays. None of the eight finished tries narrowed the register spread by more than
0.06 ns, so none was taken through routing and sign-off. Not tried: copies of the gates for
registers grouped by place with twins shared among nearby copies, which needs a twin of its
own per group of eight copies and the whole flow and sign-off run again.
