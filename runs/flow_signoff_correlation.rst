Flow timing against sign-off
============================

The first full sign-off run failed in slack, electrical and clocks, while the flow's own routed reports of the same database had shown setup within 0.2 ns. These runs found why the two disagreed, made the flow's extraction equal to sign-off's, and repaired the slew and clock misses on that basis.

Extraction
----------

Sign-off extracts the routed design with the kit's rules and the technology LEF's via resistances (20 ohm a cut from Via1 to Via4), and scales the wire capacitance for its corners, as the header of each of its SPEFs states::

    *C_UNIT 1.12 PF      slow_1p08V_125C.spef
    *C_UNIT 0.88 PF      fast_1p32V_m40C.spef

The flow extracted after the platform's RC script, which sets the via resistances to a tenth of the LEF's (2 ohm), and timed every corner on the nominal capacitance. The flow now restores the LEF's cut resistances before extraction and writes one SPEF for each corner with sign-off's scale (``extract_corners`` in ``flow/open.tcl``, ``RC_SPREAD`` in the settings). On the database of the recorded sign-off run, its slow and fast SPEFs are equal to sign-off's line for line after the date, and the flow's report gives sign-off's figures:

=========================== ========================== =========================
Figure (``func``)           flow, before               flow, now / sign-off
=========================== ========================== =========================
setup WNS, slow             -0.256 ns                  -0.816 ns / -0.816 ns
setup TNS, slow             -0.256 ns                  -1.492 ns / -1.492 ns
hold WNS, fast              +0.046 ns                  +0.041 ns / +0.041 ns
hold WNS, slow              +0.164 ns                  +0.178 ns / +0.178 ns
=========================== ========================== =========================

Slew
----

The 65 SRAM input pins over their slew limit (worst 1.139 ns against 0.595 ns at the slow corner, 0.600 against 0.38 at the fast corner) and the worst setup path had the same cause: single-drive gates left on nets that the detailed routes take around the SRAMs. The global-route stage showed misses of up to 1.13 ns after its one ``repair_design``, because the setup and hold repairs and the legalization after it moved cells and nets again. Global route now repairs slew and capacitance with a margin of 20% twice, before and after the timing repair, and the ECO repairs them once more on the extracted wires. The ECO first takes out the antenna diodes, which the resizer counts as loads (39 nets over fanout in an earlier try), and the antenna repair after its new route puts back those that the wires need. The nine scan-in gates that the second round adds had put two extra loads on the scan enable's buffers (fanout 10 against 8 in ``shift``); the same repair now splits those nets.

Clock pins on inner nets
------------------------

The tree builder left 25 registers on inner nets of the tree, next to the inputs of leaf buffers. One of them, ``u_log.delay_level[15]_reg``, sat 136 um from its driver at the end of a branch drawn for buffers, and read 207.7 ps of clock slew at typ (limit 150 ps). The tree stage now gives the registers of each inner net a leaf buffer of their own at their centre, a copy of the net's other leaves, so that they are also clocked one buffer later, like their neighbours.

Read multiplexers
-----------------

With the extraction equal to sign-off's, the first ECO round of the old RTL left the register read-back at -0.394 ns (``u_cfg.index[0]`` to ``u_cfg.indexed_value_q[6]``), and sign-off had read -0.816 ns on the log read (``u_log.read_log[0]`` to ``u_log.read_data``). On the read-back path the index's decode and its fanout trees took 2.5 ns of the period before the first multiplexer gate::

     1    0.011    0.073    0.380    2.789 v u_core.u_cfg.index[0]_reg/Q (sg13g2_sdfrbpq_2)
     ...
     8    0.120    0.172    0.286    5.308 v fanout2646/X (sg13g2_buf_4)
     1    0.027    0.613    0.628    5.935 ^ _58323_/Y (sg13g2_a221oi_1)

The RTL now decodes one-hot picks into registers in the cycle that loaded the index before (``cfg_regs``: 52 picks; ``edge_log``: 8), and the multiplexers are AND-OR trees on the picks. Read latency is unchanged. Bench, coverage and mutants pass on the change (commit 31299f5). The second round of the old RTL happened to close both paths as well (+0.099 ns), so the change buys margin against the ECO's new routes rather than a closure that the flow could not reach.

SRAM inputs on shared nets
--------------------------

The flow of commit 896b0b4 (old RTL, both ECO rounds) was timed by sign-off for slack, clocks and electrical alone. Slack and clocks passed (setup +0.099 ns, hold +0.006 ns at the fast corner, clock slew within 150 ps), and electrical failed on 19 SRAM inputs at the slow corner and one net at 318.8 fF against 300::

    fail slew/func/slow_1p08V_125C: 19 pins over; worst u_core.u_log.g_log[7].u_ram.u_macro/A_DIN[9] 1.115 ns (at most 0.5952)

Seventeen of them were on nets that feed two to four SRAMs, such as the time bits of the log word and the BIST controls, and the other two each fed one SRAM. ``log 7 A_DIN[9]`` was driven from the channel above log 5, 330 um away, past log 5's own pin. The buffers that ``repair_design`` places on the route estimate do not follow the detours that the detailed routes take through the corridor. The ECO now gives every SRAM input on such a net a buffer of its own at the pin (``SRAM_PIN_BUFFER``, 499 of them on that database) before its slew repair, and the second round also buffers the inputs that the first round's wires leave above 0.3 ns at the slow corner. A trial round with the first rule on that database left one SRAM input over (``log 3 A_BIST_ADDR[7]``, 0.67 ns against 0.595, driven alone by a hold buffer 139 um away), the case for the second rule:

========================= ================ ==================
Figure (flow reports)     before the trial after the trial
========================= ================ ==================
SRAM inputs over, slow    19               1
setup WNS, ``func`` slow  +0.099 ns        +0.056 ns
hold WNS, fast            +0.006 ns        +0.036 ns
========================= ================ ==================

Result
------

The flow of commit 7b1f32e (RTL of commit 31299f5) was run from synthesis to GDS, and the recorded sign-off run of commit 298f04c (``make signoff SIGNOFF_ARGS=--record``) gives ``SIGNOFF PASS``, with 29 checks passed and four not applicable. The first ECO round added 508 SRAM input buffers and the second 18 more. In the flow's reports of the second round, which now equal sign-off's, no SRAM input is over its slew limit.

============ =================== =================== ===================
Mode         slow, setup / hold  typ, setup / hold   fast, setup / hold
============ =================== =================== ===================
``func``     +0.099 / +0.187     +1.472 / +0.091     +2.195 / +0.047
``shift``    +1.880 / +0.186     +4.054 / +0.091     +5.284 / +0.047
``bist``     +0.099 / +0.187     +1.472 / +0.091     +2.195 / +0.047
============ =================== =================== ===================

Slacks are in ns. The worst setup path runs from ``u_edge.out_word[42]`` to ``u_edge.record_time[297]``, and the worst hold is a configuration write into a scan input at the fast corner. The worst clock-pin slew is 55.4 ps at typ, and no pin is over its slew, capacitance or fanout limit in any mode. DRC has no marker in 863 rules with density, LVS compares 110,174 instances clean, static drop is 0.535% on VDD and 0.468% on VSS at 63.6 mW, and utilization is 53.3%. The project's own scripts all pass on that database (gate-level scan, reset and BIST with their bad inputs, density, layout check with its fault cases, supply maps).

The kit's antenna deck, run once outside the project with its diode credit taken out as a stricter view of the SRAM inputs, found two SRAM input gates at cumulative ratios of 202.5 and 209.2 (limit 200) on the GDS of the first full sign-off run, and none on this one, where every shared SRAM input is driven from a buffer at the pin. A rebuild of ``make final`` in a clean clone from an empty build folder, at the same thread counts, gave every checkpoint from synthesis to ``final.odb`` byte for byte equal to this run's, and the same routed slacks. The GDS and the sign-off run were not repeated on the rebuild.
