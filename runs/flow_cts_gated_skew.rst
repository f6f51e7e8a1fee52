Clock tree: the late gated registers
====================================

The routed design's ``core_clk`` latency spreads over 0.753 ns at the slow corner (sign-off
``clocks``). These runs found its cause and tried to remove it. Each run rebuilt ``7_cts``
from the committed ``6_detail_place`` checkpoint with a changed copy of flow/cts.tcl (4 threads,
82 to 110 s each), and the clock arrival at every ``core_clk`` register was read on the result
with placement parasitics, ``func`` constraints, slow corner, rising edges. None of the copies
was committed.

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

Decision
--------

The committed tree stays. None of the five tries narrowed the spread by more than 0.06 ns,
and each lost setup slack at the tree stage. Not tried: one copy of each clock gate for
every cluster of eight or fewer of its registers, hung one level above their leaf. That
changes the netlist after synthesis, and would need the flow, the equivalence check and a
whole sign-off run again.
