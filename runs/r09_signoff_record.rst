Run 9: the whole sign-off at RTL freeze, recorded
=================================================

``signoff run signoff/pcg.toml -D build=build/r08 -j 8 --record`` ran every check from a clean clone of commit
6faa9cc, on the layout that ``make gds handoff`` built from the frozen RTL of commit 1688712 with the flow of commit
9d2d7e2. Synthesis gave a netlist identical to that of run 7, since the rewritten poller line has the same
function, and the routed layout came out identical as well (the same DEF, byte for byte). The testbench was that of
commit 59b9ce2, with the every-queue phase and the full-set case. The run took 62 minutes and
wrote its 43 main figures to ``runs/signoff.csv``, which the sign-off command generates and against which later runs
are held within 2 %.

::

    PASS  lock, design, size, structure, crossings, bench, coverage, placement, rtl, lvs, equiv, grid
    PASS  electrical, parasitics, slack, corners, macros, gatesim, power, drc, mutants, ir, routing
    PASS  exceptions, constrained, clocks, sdc, faults
    OPEN  goals    bench_descriptors_per_kcycle: 500 (at least 900) [open]
    N/A   record   43 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pcg (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run 8 (layout of run 7)
     - Run 9
   * - setup WNS, func, SS (ps)
     - +37.2
     - +37.2
   * - hold WNS, FF (ps)
     - +4.3
     - +4.3
   * - IR drop, VDD and VSS (%)
     - 1.26, 1.12
     - 1.26, 1.12
   * - power on the workload, TT (mW)
     - 100.1
     - 100.2
   * - coverage, lines and branches (%)
     - 98.5, 96.8
     - 99.4, 98.2
   * - mutants, all and control
     - not drawn (the model of the RTL failed)
     - 28 of 30 (bar 26), 20 of 20 (bar 14)
   * - verdict
     - FAIL (mutants, record; goal open)
     - OPEN (goal)

The only item left is the throughput goal. The locked limit of 900 descriptors per 1,000 cycles is the figure
for two lanes, and the plan's size rule set one lane, for which the specification's goal is 450. The workload
measures 500. It stands in ``signoff/pending``.

The two mutants that survive are listed in the verification plan (section Not checked): the odd context bank's read
enable held high, and the tick synchronizer's output inverted, which adds one tick after a core reset that the
ports cannot tell from an epoch of another phase.

The project's own scripts, which ``make signoff`` runs after the command, passed on the same layout
(``build/r08``): the clock check (insertion 349.0 ps, skew 37.7 ps, port registers at 324.1 to 349.0 ps), the cell
check (SLVT 3.2 %), the floorplan and scan check, each bad case of the clock and cell checks, the four-state
simulation on the RTL and on the synthesized netlist, and the scan shift through the 17 chains of the routed netlist.
