Run 27: release 2.0
===================

Run r27 is ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a clean clone of commit 958bb10, with empty build
and home folders, started at 14:06. It rebuilt the base with its spares, its views, the ECO revision on its spares
and the ECO's views, and both sign-offs passed (``runs/signoff.csv`` holds the figures that it recorded):

::

    SIGNOFF PASS pcg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    setup_slack_ns=0.043318 hold_slack_ns=0.007407 cell_area_um2=12389 power_mw=99.852
    SIGNOFF PASS pcg_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       13 of 13 items passed, 905 s
    PASS  goals        6 of 6 items passed, 0 s
    setup_slack_ns=0.017445 hold_slack_ns=0.007425 cell_area_um2=12389 power_mw=99.862
    build/signoff/pcg_eco/report.json cells_added 0 cells_moved 0 cells_removed 0 cells_resized 0 nets_rerouted 108

The ECO revision's ``[frozen]`` table holds ports, pins, pin order, outline, clock tree, placement, base layers and
M5, M6, M7 with V4, V5, V6 against the base's routed DEF, and all 13 items passed. The base's own checks between
the two sign-offs passed with their bad cases as in runs r25 and r26 (clock check: insertion 349.6 ps, skew 47.2 ps,
port registers within 320 to 350 ps, spare flops inside the other registers' arrivals; floorplan and scan check;
the clock and cell bad cases, ``tests/cases/clock_spare_latest.tcl`` among them; the views' bad cases).

When this record was written, at 17:07, the run was still in its last part after the ECO's sign-off: the ECO's
project checks (equivalence proof, clock and floorplan checks, four-state and scan shift, views and constraints
read-back, ECO slack), the ECO stage's bad cases, the spare report of the ECO revision, the hand-off checks of both
revisions (flat timing, reset assertion, models against flat timing, ``scan_en`` window, the ECO's rule proofs) and
the pictures. Their outcome in this run is not recorded here; the same scripts passed on the layouts of run r25,
which the same settings built (``runs/r25_spares_eco.rst``), the models with the margin of this commit. Whether
``make signoff`` exited 0 is therefore not known to this record.
