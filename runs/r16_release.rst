Run 16: release 1.0 with the constraints read back
===================================================

A read-back of the written functional SDC (``checks/sdc_figures.tcl`` and ``checks/sdc_readback.py``) was tried
on the hand-off views of run r15. It reads the hand-off netlist and SPEF in OpenROAD at the slow corner, once with
the written SDC and once with the project's constraints, and compares clocks, the reference registers of the port
budgets and the slack at every port and every data pin of a register or macro. On run r15's views it failed:

::

    FAIL reference register u_queue_poller.g_credit_group[14].g_counter[2].count_q[0]$_SDFFE_PP0P_/CLK of clk
         at 328.92 ps, -2.75 ps from the mean arrival 331.67 ps
    FAIL 2549 slacks differ by more than 2.0 ps, most at u_descriptor_link.credit_queue[2]$_DFFE_PP_/D
         (hold 94.47 ps from the project's constraints, 90.42 ps written)

The project's constraints pick each budget's reference register at the mean clock arrival when they are read.
``flow/views.tcl`` read them before the parasitics, so the pick was made on arrivals without wires. It now reads
the SPEF first. Written again from the same layout, the two SDC files differ from run r15's in their reference
registers only (``u_doorbell_batcher.g_queue[88].count[5]`` for ``clk`` and ``u_ref_reset/stage2`` for
``ref_clk``), and the timing models gave the same delays in the views check. The read-back passes on them, and
its bad case is run r15's register (``tests/cases/sdc_reference_early.py``). ``make signoff`` now also runs it on
both revisions, proves the ECO netlist equal to the patched RTL with the equivalence checker, and draws the
pictures.

The shift SDC is not read back. OpenSTA passes no edge through a clock gate whose test enable is held at 1, so in
shift only 3,370 of 17,899 registers had a clock in OpenROAD, and the written shift budgets of ``clk`` count from
a register behind the clock gate ``u_doorbell_batcher.g_queue[88].u_gate.u_icg``. Tried once, the comparison
failed on that register (no arrival) and on 2,940 slacks.

``make signoff THREADS=8`` then ran on a clean clone of commit 8f6771c with an empty build folder and an empty home
folder, in 111 minutes (16:18 to 18:09, with another layout sharing the machine at its start). It exited
0.

::

    SIGNOFF PASS pcg: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  record       45 of 45 items passed

    SIGNOFF PASS pcg_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       62 of 62 items passed
    build/signoff/pcg_eco/report.json cells_added 24 cells_moved 0

Every figure of the sign-off command equals run r15's (table in run r15), and so do the project's own scripts:
insertion delay 348.7 ps, skew 36.8 ps, port registers 324.2 to 348.7 ps on both layouts, SLVT share 3.2 %, the
floorplan check with the base comparison, four-state, scan shift and views checks, the ECO slack gate (+32.2 ps,
+4.9 ps) and all bad cases. New in this run:

::

    (base)
    ok   written constraints read without a warning
    ok   reference register of clk at 331.65 ps, -0.03 ps from the mean arrival
    ok   reference register of ref_clk at 25.63 ps, +0.00 ps from the mean arrival
    ok   slack at 56822 ports and data pins within 2.0 ps of the project's constraints
         worst endpoint slack with the written constraints: setup 35.9 ps, hold 15.6 ps
    SDC PASS
    ok   tests/cases/sdc_reference_early.py: FAIL reference register ... at 328.92 ps, -2.75 ps from the mean ...

    (ECO)
    ok   reference register of clk at 331.80 ps, +0.02 ps from the mean arrival
    ok   slack at 56828 ports and data pins within 2.0 ps of the project's constraints
         worst endpoint slack with the written constraints: setup 35.0 ps, hold 15.6 ps
    SDC PASS
    ok   tests/cases/sdc_reference_early.py: FAIL reference register ... at 329.18 ps, -2.60 ps from the mean ...

The equivalence checker proved the ECO's routed netlist equal to the patched RTL (exit 0), with ``scan_en``
held at 0 and the scan outputs left out. The worst slacks of the read-back are OpenROAD's at the slow corner
alone, hold included, and are not sign-off figures.

The pictures that ``make pictures`` and ``make eco-picture`` drew in this run are pixel for pixel those of run
r15 (``pictures/r15_final.png``, ``pictures/r15_eco_cells.png``).

Not run: flat timing of the block inside a top, a comparison of the models' figures with the block's own timing,
and any read-back of the shift SDC.

Correction, after release 1.0: the cause given above for the shift SDC was wrong. The read-back session read the
kit's slow libraries as they stand, whose ``ICG`` cells give their falling arc from ``CLK`` the condition
``(ENA) + (!ENA * SE)``. With ``scan_en`` at 1 that condition is true, and OpenSTA then disables the unconditional
rising arc, so the registers behind the clock gates had no rising edge in that session, and the project's
``constraints/pcg_shift.sdc`` lost the same registers there. The sign-off reads those cells without the condition,
and its shift timing of this run clocks all 17,914 registers (worst hold +15.6 ps at SS, at
``u_doorbell_batcher.g_queue[59].count[5]/SI``). The read-back now reads them in the same way and covers both modes.
On this run's views the shift SDC passes it (reference register 0.03 ps before the mean arrival, slack within 2 ps
at 56,822 pins), and so does the ECO revision's (0.02 ps after, 56,828 pins).
