Run 13: extraction with via resistance, and the base signed off again
=====================================================================

The clock check of run 11 read the flow's own SPEF. Reading the same layout with the sign-off command's parasitics,
which OpenROAD's extraction writes after giving every via cut the platform's resistance (17.2 ohm on V1 to V3,
11.8 on V4 and V5, 8.2 on V6 and V7), the check failed:

::

    17913 sinks of clk (14 macro clock pins): 316.2 to 353.0 ps, mean 335.9 ps
    FAIL insertion delay 353.0 ps, over 350 ps
    2093 port registers: 328.4 to 353.0 ps, mean 336.4 ps
    FAIL 22 port registers clocked outside 320 to 350 ps, such as {u_descriptor_link.sent_entry[22]$_DFFE_PP_/CLK (352.0 ps)} ...

The flow extracted in the router's own session, whose extraction leaves the cuts at zero resistance whatever the
technology layers say (with the cut resistances set, its SPEF came out byte for byte the same). The tree then read
3.8 ps early, and the latency trim chose its pin buffer for a mean of 332.1 ps that was really 335.9 ps. The fault
was in the project's extraction, not in the check or the tree, so the fix is at the extraction: ``flow/extract.tcl``
extracts the routed DEF in OpenROAD with the cut resistances of the platform's ``setRC.tcl``, for the latency trim
(``7_3_latency.spef``) and for ``final.spef``. With it, the OpenROAD SPEF of the run 11 layout gives the same
clock figures as the sign-off command's (353.0 ps, mean 335.9 ps).

On the new parasitics the trim's sizes of the pin buffer give means of 331.8 to 341.6 ps, and it chose
``BUFx6f`` (331.8 ps) in place of ``BUFx10``. Nothing else of the layout changed but that buffer and its two nets.
Trial build ``build/r13`` (THREADS = 8):

.. list-table::
   :header-rows: 1

   * - At SS, on parasitics with via resistance
     - Run 11 layout
     - Run 13
   * - latest sink, midway (ps)
     - 353.0
     - 348.7
   * - port registers (ps)
     - 328.4 to 353.0, mean 336.4
     - 324.2 to 348.7, mean 332.2
   * - skew (ps)
     - 36.8
     - 36.8
   * - setup, sign-off slack check (ps)
     - +37.2
     - +37.3
   * - hold at FF, sign-off slack check (ps)
     - +4.3
     - +4.3

The margins are now 1.3 ps under the cap and 4.2 ps above the port registers' floor, on the parasitics that the
sign-off command also reads.

``make signoff THREADS=8`` then ran on a clean clone of commit d30e735 with an empty build folder. It rebuilt the
layout of the trial (the same pin buffer and figures), wrote the hand-off views, ran every check and then the
project's own scripts, in 100 minutes with other runs sharing the machine. It exited 0.

::

    PASS  lock, structure, design, crossings, placement, coverage, grid, bench, corners, macros, gatesim, power
    PASS  routing, drc, ir, mutants, electrical, parasitics, slack, equiv, lvs, rtl, sdc, exceptions, clocks
    PASS  constrained, goals (2 of 2), faults, record (45 of 45 within 2 %)
    SIGNOFF PASS pcg: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    ok   insertion delay 348.7 ps, at most 350 ps
    ok   skew 36.8 ps, at most 80 ps
    ok   port registers clocked within 320 to 350 ps
    ok   SLVT share 3.2 % of 79698 cells, at most 35 %
    PASS floorplan check
    ok   tests/cases/clock_insertion.tcl: FAIL insertion delay 408.7 ps, over 350 ps
    FOURSTATE PASS   (RTL, then the synthesized netlist)
    SCAN PASS: 17 chains, longest 1119 flops

Sign-off's figures are those of run 11 within 0.1 ps (setup +37.3 ps at SS, hold +4.3 ps at FF, port skew 17.0
ps, IR drop 1.26 %, 100.2 mW at TT, DRC with no violation, coverage 99.4 % and 98.2 %, mutants 28 of 30 and 20 of
20, die 45,972.9 um2). Its mean clock arrival at SS is now 331.7 ps, against 335.9 ps in run 11. The size and hold
buffer reports came out as in runs 11 and 12 (79,698 cells, 9,447 hold buffers).
