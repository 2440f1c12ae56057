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

Addendum, read at 17:27 while the run went on: the ECO revision's project checks had passed with their bad cases
and no miss, among them the equivalence proof of its routed netlist against the patched RTL, the spare flops paired
by name:

::

    [eqcheck] Verdict: EQUIVALENT (exit 0)
    ok   setup worst slack +17.3 ps
    ok   hold worst slack +7.5 ps
    PASS abstract compare: outline and 1444 pins with 1592 shapes as in tests/cases/release_1_2_abstract_pins.txt
    ok   spares: largest distance from a placeable point of the core (31449 points on a 1 um grid) to the centre of
         the nearest of 68 complete groups as placed: 45.9 um at 103.6, 168.6 um, within SPARE_FIELD_REACH and 1 um
    ok   tests/cases/eco_no_hit_groups.tcl: spare region hit of the plan has no free spare in the base
    ok   tests/cases/eco_spares_beyond_reach.tcl: has no free spare within 40 um of 142.1, 106.5 um: the nearest is
         56.3 um away

The four-state simulation passed six times (RTL, synthesized and routed netlists of both revisions) and the scan
shift twice. The hand-off checks and the pictures were still to run, so the exit status remains unrecorded.
