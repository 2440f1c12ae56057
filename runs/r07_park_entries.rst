Run 7: the level laid out again with a park buffer of 16 entries
================================================================

The testbench run ``miss`` failed on the four-entry park buffer: queue 3 missed with ten more of its requests
behind the miss, the four entries filled with that queue, and the other queues sent nothing for the IOMMU round
trip (design review, R6). Commit a081119 raised the buffer to 16 entries with one-hot selects. All twelve runs
then passed, ``miss`` with 189 descriptors of other queues during the miss against the 100 it asks for, and
sign-off's coverage check gave 98.5 % of lines and 96.8 % of branches.

``make gds handoff`` rebuilt the level from synthesis on that RTL with the flow of commit 9d2d7e2, unchanged
since run 5, in the build folder ``build/r07``. The core was sized again from the netlist:

::

    cell area with scan flops     11308.3 um2
    macro area                    12100.9 um2
    core                          268.110 x 167.940 um (622 rows, 4965 sites)
    utilization                     51.99 %

The change cost 3,346 flops and grew the placed design from 63,783 to 69,496 cells. The worst placed path was in the
poller (+39.4 ps), not in the translation cache.

The clock tree took 17,913 sinks, 3,346 more than run 5. The tree stage estimated a mean arrival of 342.9 ps
against the 344 ps it aims at, with two trim buffers, and the latency stage chose ``BUFx10`` at the pin on the
extracted routed tree. The clock check on the routed layout:

::

    17913 sinks of clk (14 macro clock pins): 311.3 to 349.0 ps, mean 332.1 ps
    ok   insertion delay 349.0 ps, at most 350 ps
    ok   skew 37.7 ps, at most 80 ps
         2093 port registers: 324.1 to 349.0 ps, mean 332.6 ps
    ok   port registers clocked within 320 to 350 ps

The insertion delay is 1 ps inside its cap, so a change of the netlist can tip it (design review, A2).

Global routing overflowed 4,753 tracks after its first routes and none at the end. Its tightest place, at
(36.5, 31.9) um in the channel between the staging pair, stood at 118 % of what detailed routing can fill, and
1.3 % of the die stood above 100 %. Detailed routing left no violation and no antenna fault.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Tree, unrepaired
     - Tree, repaired
     - Global routes, unrepaired
     - Global routes, repaired
     - Extracted
   * - setup WNS at SS (ps)
     - +39.4
     - +17.4
     - +1.6
     - -21.8
     - +25.8
     - +34.9
   * - setup TNS at SS (ps)
     - 0
     - 0
     - 0
     - -139.8
     - 0
     - 0
   * - hold WNS at FF (ps)
     - +8.6
     - -51.1
     - +5.3
     - -14.1
     - +6.9
     - +6.3

Repair added 8,245 hold buffers after the tree and 25 on the global routes. The routed level has 79,698 cells
(17,902 flops, 14,742 inverters, 13,748 buffers, 387 clock gates), of which 3.2 % are SLVT. The paths through the
16-way entry pick into the translation and template macros, which the review of the change expected to lose up to
67 ps (design review, A3), are covered by the extracted WNS of +34.9 ps over every path.

The project's own checks passed on this layout: the floorplan and scan check, the cell check, the clock check and
its bad cases, the four-state simulation on the RTL and on the synthesized netlist, and the scan shift through
the 17 chains of the routed netlist (1,118 or 1,119 flops each in ``clk``, one in ``ref_clk``). The scan shift
first failed to build, because the routed netlist holds clock gates of other sizes and thresholds than the one
that the simulation modelled. It now models them all.

Figures are from the flow's own extraction. Sign-off's run on this layout is recorded in run 8.

.. image:: pictures/r07_final.png
