Timing-driven global placement on the frozen netlist
====================================================

Global placement runs without ``-timing_driven`` (``GPL_TIMING_DRIVEN = 0`` in flow/settings.mk) because the option aborted in one of two runs on an early database. It was tried once more on the frozen netlist and outline, with nothing else changed, from the power-grid checkpoint of commit 3cd3a96 and four threads:

.. code-block:: sh

   make GPL_TIMING_DRIVEN=1 place

The placer went through its first timing-driven pass (4,202 buffers in 669 nets, 130 cells resized) and through routability to overflow 0.195, then aborted in the second pass, 116 s into the stage, after the resizer's repair of 389 nets. The tool's own lines:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [INFO GPL-0101]    Iter: 2203, overflow: 0.195, keep resizer changes at: 1, HPWL: 1906020398
   [INFO RSZ-0034] Found 390 slew violations.
   [INFO RSZ-0039] Resized 187 instances.
   [INFO RSZ-0038] Inserted 368 buffers in 389 nets.
   /usr/include/c++/14/bits/stl_vector.h:1130: constexpr std::vector<_Tp, _Alloc>::reference std::vector<_Tp, _Alloc>::operator[](size_type) [with _Tp = sta::Delay; _Alloc = std::allocator<sta::Delay>; reference = sta::Delay&; size_type = long unsigned int]: Assertion '__n < this->size()' failed.
   Signal 6 received
    6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*) in /usr/local/bin/openroad.bin
    7# sta::RequiredVisitor::visit(sta::Vertex*) in /usr/local/bin/openroad.bin
    9# sta::DispatchQueue::dispatch_thread_handler(unsigned long) in /usr/local/bin/openroad.bin
   make: *** [Makefile:111: build/flow/5_place.odb] Error 134

The abort is the same as before: an index past the end of a vector of delays in the timing engine's required-time search, which the timing-driven pass reaches through the resizer. The timing engine's public tracker holds an open report of the same assertion from timing-driven global placement on an SG13G2 design with SRAMs (OpenSTA issue 398), which also reproduces single-threaded.

Outcome
-------

The option stays off. No placed or routed figures exist for it, so none are compared. The placement that is kept (wire length and routability driven) gives setup -0.119 ns, TNS -0.533 ns in ``func`` and ``bist`` at the slow corner with placement parasitics (``make reports`` on commit 3cd3a96), and the routed and repaired design meets setup at sign-off, so the flow loses nothing that it needs.
