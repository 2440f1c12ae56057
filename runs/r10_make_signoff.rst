Run 10: ``make signoff`` in one go from a clean clone
====================================================

``make signoff THREADS=8`` ran on a clean clone of commit a2f285b with an empty build folder, as a check of the
recipe that rebuilds every result from committed files. It synthesized the frozen RTL, laid out the block to GDS,
wrote the hand-off views, ran every check of the sign-off command, and then the project's own scripts. It took 86
minutes and exited 0.

The layout came out the same as in runs 7 to 9 (``final.def`` identical byte for byte to that of run 9). The
verdict was SIGNOFF OPEN with 29 checks passed. This time the record check compared the run with
``runs/signoff.csv`` and found all 45 figures within 2 %. The only open item was the throughput goal, then locked
at 900 descriptors per 1,000 cycles.

::

    PASS  lock, size, design, structure, crossings, bench, equiv, coverage, placement, lvs, grid
    PASS  parasitics, electrical, slack, corners, rtl, macros, gatesim, power, drc, mutants, ir
    PASS  routing, exceptions, constrained, clocks, sdc, faults
    PASS  record       45 of 45 items passed
    OPEN  goals        0 of 1 items passed
    SIGNOFF OPEN pcg (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels

The project's own scripts passed on the same layout:

::

    ok   insertion delay 349.0 ps, at most 350 ps
    ok   skew 37.7 ps, at most 80 ps
    ok   port registers clocked within 320 to 350 ps
    ok   SLVT share 3.2 % of 79698 cells, at most 35 %
    ok   utilization at the floorplan 51.99 % (core 268.1 x 167.9 um)
    PASS floorplan check
    ok   tests/cases/clock_insertion.tcl: FAIL insertion delay 409.0 ps, over 350 ps
    FOURSTATE PASS   (RTL, then the synthesized netlist)
    SCAN PASS: 17 chains, longest 1119 flops

The clock check of this run gave the midway arrivals only. The figures with the derates came later (run 11).
