Run 15: both revisions from a clean checkout
============================================

``make signoff THREADS=8`` ran on a clean clone of commit e7d0506 with an empty build folder and an empty home
folder. It synthesized and laid out the base revision, wrote its hand-off views, ran the whole sign-off of
``pcg`` and the project's own scripts on the routed layout, then built the ECO revision on that database with its
views, ran the whole sign-off of ``pcg_eco`` and the same scripts on the ECO layout. It took 97 minutes (14:12 to
15:49) and exited 0. The layout of the base came out as in run r13, cell for cell and with the same figures.

::

    SIGNOFF PASS pcg: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  record       45 of 45 items passed

    SIGNOFF PASS pcg_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       62 of 62 items passed
    build/signoff/pcg_eco/report.json cells_added 24 cells_moved 0

The record checks compared each revision's figures with its row in ``runs/signoff.csv``, written in runs r09
and r14, and found every one within 2 %.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - ``pcg``
     - ``pcg_eco``
   * - setup slack at SS (ps)
     - +37.3
     - +35.4
   * - hold slack at FF (ps)
     - +4.3
     - +4.3
   * - port skew (ps)
     - 17.0
     - 16.9
   * - power at TT on the workload (mW)
     - 100.17
     - 100.18
   * - IR drop, worst rail
     - 1.26 %
     - 1.26 %
   * - cells after synthesis
     - 63,003
     - 63,116
   * - placed cells
     - 79,698
     - 79,717
   * - timed endpoints
     - 76,824
     - 76,834
   * - coverage, lines and branches
     - 99.4 %, 98.2 %
     - 99.4 %, 98.2 %
   * - mutants killed, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - die (um2)
     - 45,972.9
     - 45,972.9

The project's own scripts on the base layout:

::

    17913 sinks of clk (14 macro clock pins): 311.9 to 348.7 ps, mean 331.7 ps
    ok   insertion delay 348.7 ps, at most 350 ps
    ok   skew 36.8 ps, at most 80 ps
    2093 port registers: 324.2 to 348.7 ps, mean 332.2 ps
    ok   port registers clocked within 320 to 350 ps
    ok   SLVT share 3.2 % of 79698 cells, at most 35 %
    PASS floorplan check
    FOURSTATE PASS   (RTL, then the synthesized netlist)
    1442 signal pins in the abstract, netlist and models; 1436 delays compared
    VIEWS PASS
    SCAN PASS: 17 chains, longest 1119 flops

and on the ECO layout:

::

    cells added     24
    cells removed     5
    cells moved      0
    nets routed     60
    PASS abstract compare: outline and 1444 pins with 1592 shapes as in build/flow/handoff/pcg.lef
    17915 sinks of clk (14 macro clock pins): 311.9 to 348.7 ps, mean 331.8 ps
    ok   insertion delay 348.7 ps, at most 350 ps
    ok   skew 36.8 ps, at most 80 ps
    ok   port registers clocked within 320 to 350 ps
    ok   SLVT share 3.2 % of 79717 cells, at most 35 %
    ok   scan: chains of clk {1118 1118 1118 1119 1118 1119 1119 1119 1118 1119 1119 1119 1118 1119 1118 1119} ...
    ok   frozen: 12 macros and 103954 supply shapes as in the base
    PASS floorplan check
    FOURSTATE PASS   (patched RTL, then its synthesized netlist)
    SCAN PASS: 17 chains, longest 1119 flops
    VIEWS PASS
    ok   setup worst slack +32.2 ps
    ok   hold worst slack +4.9 ps
    SLACK PASS

Each script's bad cases failed as they should (clock insertion, skew and port registers, SLVT share, views
written fast from slow, macros swapped, strap moved, abstract pin moved, negative hold slack). The last two
slack lines are the ECO stage's own extracted timing, which the ECO slack gate reads. The sign-off command's
figures above are the ones that count.

``make signoff`` does not run the project's equivalence proof of the ECO netlist. ``make eco-equivalence`` ran
on the same build after the run and proved the ECO's routed netlist equal to the patched RTL (exit 0, in 15 s),
with the scan outputs left out and ``scan_en`` held at 0, as in run r14. The sign-off command's ``equiv`` and
``rtl`` checks passed on both revisions within the run.

At the fast corner the clock check reported 191.6 to 211.4 ps (skew 19.8 ps) on both layouts. The size report
of the base is that of run r11 (69,496 cells placed, 79,698 routed, 9,447 hold buffers).

The pictures were drawn from this build by ``make pictures`` and ``make eco-picture`` after the run and scaled
down to 900 pixels with ImageMagick. The routed base:

.. image:: pictures/r15_final.png

The ECO layout, with the 24 cells that the patch added in red:

.. image:: pictures/r15_eco_cells.png

The run did not time the block flat inside a top, read the written SDC files back, or compare the models'
figures with the block's own timing.

A read-back of the written functional SDC, added after this run (``checks/sdc_readback.py``), found that its port
budgets of ``clk`` counted from ``u_queue_poller.g_credit_group[14].g_counter[2].count_q[0]``, whose clock arrives
at 328.92 ps, 2.75 ps ahead of the mean of 331.67 ps on the hand-off parasitics, and that 2,549 slacks at ports
and data pins moved by more than 2 ps against the project's constraints (up to 4.05 ps of hold at
``u_descriptor_link.credit_queue[2]``). The views' sessions had read the constraints before the parasitics, so the
helper that picks the register at the mean arrival saw the arrivals without wires. The views now read the
parasitics first, and run r16 repeated the release with that change. The layouts and sign-off figures of this
run do not depend on it, since the sign-off reads the project's constraints.
