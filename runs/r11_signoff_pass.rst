Run 11: SIGNOFF PASS on the base revision
=========================================

``make signoff THREADS=8`` ran on a clean clone of commit 81b967a with an empty build folder. That commit brought the
locked limits that name the one-lane throughput goal (at least 450 descriptors per 1,000 cycles) and the outline
(a die of at most 46,000 um2), and removed the pending row on the throughput goal. RTL, bench, constraints and flow
were those of runs 9 and 10, and the layout came out the same, ``final.def`` and ``final.spef`` identical byte for
byte to those of runs 7 to 10. The sign-off command's verdict:

::

    PASS  lock, design, size, structure, crossings, equiv, grid, bench, coverage, lvs, placement, rtl
    PASS  macros, gatesim, routing, electrical, parasitics, slack, corners, power, drc, mutants, ir
    PASS  exceptions, clocks, constrained, sdc
    PASS  goals        2 of 2 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       45 of 45 items passed
    SIGNOFF PASS pcg: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Figure (sign-off report)
     - Limit
     - Run 11
   * - setup slack, func, SS
     - >= 0
     - +37.2 ps
   * - hold slack, func and shift, FF
     - >= 0
     - +4.3 ps
   * - skew at the port registers
     - within the budgets
     - 17.0 ps
   * - static IR drop
     - at most 3 % per rail
     - 1.26 % (8.85 mV), an estimate on the typical-only SRAM views
   * - power on the workload, TT
     - none
     - 100.2 mW, an estimate
   * - DRC
     - no class beyond a stock block's
     - 0 violations, 54,341 markers in the 16 rules that stock blocks also break
   * - coverage, lines and branches
     - 90 %
     - 99.4 %, 98.2 %
   * - mutants, all and control
     - 26 of 30, 14 of 20
     - 28 of 30, 20 of 20
   * - ``bench_descriptors_per_kcycle``
     - at least 450
     - 500
   * - ``die_area_um2``
     - at most 46,000
     - 45,972.9 (270.27 x 170.10 um)

The record check held 45 figures to ``runs/signoff.csv`` and found all within 2 %, so the file was not written
again. ``signoff/pending`` holds no row.

The project's own scripts, run by the same ``make signoff`` on the same layout, passed:

::

    ok   insertion delay 349.0 ps, at most 350 ps
    ok   skew 37.7 ps, at most 80 ps
    ok   port registers clocked within 320 to 350 ps
    ok   SLVT share 3.2 % of 79698 cells, at most 35 %
    PASS floorplan check
    ok   tests/cases/clock_insertion.tcl: FAIL insertion delay 409.0 ps, over 350 ps
    ok   tests/cases/clock_skew.tcl: FAIL insertion delay 393.3 ps, over 350 ps
    FOURSTATE PASS   (RTL, then the synthesized netlist)
    SCAN PASS: 17 chains, longest 1119 flops

The whole run took 116 minutes on 8 threads, with other runs sharing the machine, and its largest process peaked at 11.8 GB. It exited 0.

The clock check of commit 81b967a gave the midway arrivals only. The check of the next commit, which adds the
derated arrivals and the fast corner and names the parasitics it reads, was run on the same ``final.def`` and
``final.spef`` and passed with the figures in the clocking section (latest late arrival 376.8 ps at SS with the
derates, insertion 210.8 ps at FF). The size and hold buffer reports of the specification and of run 12 were also
made on this layout.
