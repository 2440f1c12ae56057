Run 12: scan chains ordered by clock leaf, judged and not kept
=============================================================

Repair after the clock tree added 8,245 hold buffers in run 7, and 9,447 stand in the routed layout (about 12 % of
its 79,698 cells). ``flow/hold_report.tcl`` classifies each hold buffer of a routed layout by the nearest timing
endpoint downstream of it and the worst hold path into that endpoint, at the fast corner on the extracted
parasitics. On the layout of runs 7 to 11:

::

    hold buffers by the nearest endpoint downstream and the worst hold path into it, fast corner
    class           buffers   area um2  endpoints worst slack ps  leaf change
    input_ports        2657      232.9       1005           11.7            -
    scan_inputs        5752      431.4       5710           10.6         5736
    macro_inputs        974       84.6        500           12.4            -
    registers            64        5.0         61           21.7            -
    all                9447

``input_ports`` are registers behind input ports (the ports' minimum input delay is 0 and their registers are
clocked at about 200 ps at FF), ``scan_inputs`` the scan inputs in shift mode, ``macro_inputs`` the SRAM pins with
their 50 ps hold, and ``registers`` the other register to register paths. ``leaf change`` counts scan hold buffers
whose two flops hang on different clock leaf nets: 5,736 of 5,752. The clock tree stage now writes the hold
requirement of each class before repair (``6_cts_hold.rpt``, endpoints under the 5 ps margin at FF):

::

    class            < margin        < 0   worst ps  sum needed ps  leaf change
    input_ports          1116       1101      -36.3          31053            -
    scan_inputs          3349        691      -18.0          10817         3344
    macro_inputs          386        314      -16.7           3868            -
    registers               0          0        0.0              0            -

The report leaves the layout as it was: the stage with it gave the same routed DEF as run 11, byte for byte. A first
version that estimated the parasitics again before the report changed the hold repair that followed (setup 5 ps
worse after routing), and was dropped.

The chains are stitched by place after global placement, before the leaves exist, so 11,342 of the 17,879 links
between neighbours in a chain crossed from one leaf to another. As a trial, the clock tree stage ordered each chain
again leaf by leaf, keeping its flops and its two ends (the groups in a U as before, each group in its old order).
That left 1,836 leaf changes, and at the clock tree stage (both columns with the parasitics estimated again before
the report):

.. list-table::
   :header-rows: 1

   * - At the clock tree stage
     - Chains by place (as run 7)
     - Chains by leaf
   * - scan inputs under the margin
     - 3,347
     - 239
   * - hold buffers added
     - 8,245
     - 3,980
   * - setup / hold, flow's estimate (ps)
     - +1.6 / +5.3
     - +18.2 / +6.4

The trial was taken to GDS (``build/r12``, THREADS = 8, same synthesis and placement) and read with the sign-off
command's slack check and the project's clock check:

.. list-table::
   :header-rows: 1

   * - Routed
     - Runs 7 to 11
     - Run 12, chains by leaf
   * - cells (without taps)
     - 79,698
     - 75,664
   * - hold buffers, of them on scan inputs
     - 9,447, 5,752
     - 5,210, 919
   * - setup at SS, sign-off (ps)
     - +37.2
     - +25.4
   * - hold at FF, sign-off (ps)
     - +4.3
     - +4.0
   * - latest sink at SS, midway (ps)
     - 349.0
     - 349.5
   * - earliest port register (ps)
     - 324.1
     - 324.1

The ordering did what it was meant to do, but the rebuilt layout lost margin that the ECO needs. The whole tree came
out about 0.5 ps later, and the latest sinks (14 registers of ``u_descriptor_link`` on one leaf buffer) moved to
349.5 ps, against 349.0 ps before and the cap of 350 ps. The earliest port register stayed at 324.1 ps, so no choice
of the latency trim keeps both margins. Setup lost 11.8 ps on the IOMMU request register (from ``iommu_req_ready``),
and hold 0.3 ps. The ECO keeps the tree of the base and needs every picosecond of both, so the layout of run 12 was
not kept, and the flow stitches the chains as before. The 4,237 hold buffers stand, and are counted in the
specification's section on size. Ordering the chains by leaf remains the first step for a later revision of the
base, with the latency trim then also able to resize the leaf buffers of the latest sinks.
