Run 14: the functional ECO on the routed base
=============================================

The ECO revision (``pcg_eco``) adds the write-permission rule (Interface, section Write permission). Its RTL change
(``eco/rtl.patch``) touches the hit logic of the translation cache, the STATUS register and the top, and adds two
registers. ``make eco`` synthesized the patched copy, matched it against the routed base of run 13 and patched that
database (``build`` of the run 13 clean clone, copied with its time stamps so that make redid nothing of the base
but the latency extraction, whose DEF and choice came out the same).

The match (``flow/eco_match.py``) found four changed register inputs: the lane's status bit 1
(``op_status[1]``, tied low in the base), the STATUS read register's bit 3, and the two new registers. ABC's SAT
sweep and 647 SAT calls of its own proved 36,403 nets of the new netlist equal to a base net; the cones of the
four inputs stopped at 26 of them and at 4 inverted ones, so 13 gates, 2 flops and 4 inverters were copied.

::

    cells added     24     (19 of the patch, 5 buffers of setup repair)
    cells removed    5     (the old cone of the STATUS bit and the tie cell of op_status[1])
    cells moved      0
    cells resized    0
    nets routed     60

The first layout put both new flops into chain 9, the chain of the nearest register, which made it 1,121 flops
long against 1,118 and 1,119 for the others. The project's floorplan check failed on it:

::

    FAIL chains in clk differ in length: 1118 1118 1118 1119 1118 1119 1118 1119 1118 1121 1118 1119 1118 1119 1118 1119

The stage now puts each new flop ahead of the nearest register in one of the shortest chains of its clock, while
the clock pin still takes the leaf net of the nearest register. On the second layout the flops went into chains 6
and 10 (1,119 each), on the leaf nets ``clknet_leaf_169`` and ``clknet_leaf_173``, and the checks passed:

::

    ok   scan: chains of clk {1118 1118 1118 1119 1118 1119 1119 1119 1118 1119 1119 1119 1118 1119 1118 1119} ...
    ok   frozen: 12 macros and 103954 supply shapes as in the base
    PASS floorplan check
    ok   tests/cases/floorplan_eco_macros_swapped.tcl: FAIL frozen: macro u_template_store.u_slice0.u_ram is ...
    ok   tests/cases/floorplan_eco_strap_moved.tcl: FAIL frozen: supply shape VDD M6 STRIPE ... of the base is missing
    SCAN PASS: 17 chains, longest 1119 flops
    17915 sinks of clk (14 macro clock pins): 311.9 to 348.7 ps, mean 331.8 ps
    ok   insertion delay 348.7 ps, at most 350 ps
    ok   skew 36.8 ps, at most 80 ps
    ok   port registers clocked within 320 to 350 ps

The flow's timing of the second layout: setup +32.2 ps at SS, hold +4.9 ps at FF, on the same extraction as the
base.

The whole sign-off of the ECO revision ran on the first layout (``signoff run signoff/pcg_eco.toml -j 8``, 63
minutes), on a clone of commit 62e80a3 with the build of run 13:

::

    PASS  lock, size, structure, design, equiv, placement, frozen, crossings, lvs, electrical, parasitics, slack
    PASS  corners, grid, coverage, rtl, bench, power, macros, gatesim, drc, mutants, ir, routing, exceptions
    PASS  constrained, clocks, sdc
    PASS  goals        4 of 4 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for pcg_eco: run once with --record, and commit it
    SIGNOFF FAIL pcg_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off report)
     - Limit
     - ECO, first layout
     - Base, run 13
   * - ``cells_added``, ``cells_moved``
     - at most 150, 300
     - 24, 0 (5 removed, 0 resized, 99 nets rerouted)
     - -
   * - setup at SS, hold at FF
     - >= 0
     - +35.6 ps, +4.3 ps
     - +37.3 ps, +4.3 ps
   * - port skew, IR drop, power at TT
     -
     - 17.0 ps, 1.26 %, 100.2 mW
     - 17.0 ps, 1.26 %, 100.2 mW
   * - coverage, mutants
     - 90 %; 26 of 30, 14 of 20
     - 99.4 %, 98.2 %; 28 of 30, 20 of 20
     - 99.4 %, 98.2 %; 28 of 30, 20 of 20
   * - placed cells, die area
     - die at most 46,000 um2
     - 79,717, 45,972.9 um2
     - 79,698, 45,972.9 um2

Every check of the command passed but the record, which wants a row of figures for the new level that only a run
with ``--record`` writes. The worst setup path is now the new STATUS bit's register (``read_value[3]``). The
second layout, with the balanced chains, then passed the ``frozen``, ``equiv``, ``rtl`` and ``slack`` checks on
their own (``--only``: 24 cells added, 0 moved, 5 removed, 104 nets rerouted, setup +35.4 ps at SS, hold +4.3 ps
at FF) and the project's clock, floorplan and scan checks above. It has not had a whole sign-off. The next run is therefore the
release run: ``make signoff`` of both revisions from a clean checkout, with the ECO level recorded once by
``--record``.

The equivalence checker proved the ECO's routed netlist equal to the patched RTL (``make eco-equivalence``,
EQUIVALENT in 47 s on the stage's trial build). The abstract of the first layout had the base's 1,444 pins with
1,592 shapes and its outline (``checks/abstract_compare.py``), and the four-state simulation passed on the patched
RTL and on its synthesized netlist.

Record of the ECO level
-----------------------

The second layout (build of commit 38abfa8 on run r13's base) then had one whole sign-off with ``--record``
(``signoff run signoff/pcg_eco.toml -D build=build/eco_fix -j 8 --record``, 64 minutes):

::

    PASS  frozen       6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  goals        4 of 4 items passed
    N/A   record       60 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pcg_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: 24 cells added, 0 moved, setup +35.4 ps at SS, hold +4.3 ps at FF, power 100.2 mW at TT, die
45,972.9 um2, 63,116 cells of synthesis. The 60 figures are the first row of ``pcg_eco`` in ``runs/signoff.csv``,
against which the release run's record check compares.
