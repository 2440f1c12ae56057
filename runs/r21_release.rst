Runs 21 and 22: release 1.1
============================

Run r21 was ``make signoff THREADS=8`` on a clean clone of commit ead6b8e, with an empty build folder and an empty
home folder, on a machine that had none of the earlier runs' files. It took 90 minutes (22:19 to 23:49, with a CI
run sharing the machine for its first 11 minutes). Synthesis, placement and routing gave the layout of run r18
again: the same reference registers at every stage, the same pin buffer (``BUFx6f``), and the same sign-off figures
to the last digit. Both revisions passed the sign-off:

::

    SIGNOFF PASS pcg: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  goals        4 of 4 items passed     hold_slack_ns 0.008635 (at least 0.006), cell_area_um2 12355 (at most 12600)
    PASS  record       45 of 45 items passed

    SIGNOFF PASS pcg_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed
    PASS  goals        6 of 6 items passed     cell_area_um2 12358 (at most 12610), cells_added 27, cells_moved 0
    PASS  record       62 of 62 items passed

The run still exited 2. The shift read-back's bad case (``tests/cases/sdc_gates_stopped.py``) was reported as a
miss on the ECO revision, although the read-back failed on it as it should:

::

    FAIL reference register u_cfg_decoder.words_left[2]$_SDFFE_PP0P_/CLK of clk at 332.48 ps, -3.54 ps from the mean
         arrival 336.02 ps
    FAIL 62393 slacks differ by more than 2.0 ps, most at u_translation_cache.tag_marked[15]$_SDFF_PP0_/SI (setup
         9849.34 ps from the project's constraints, inf ps written)
    SDC FAIL shift
    MISS tests/cases/sdc_gates_stopped.py: the check did not report the register without a clock

The Makefile took the case as caught only if the budgets' reference register had no arrival. The ECO revision's
written shift SDC counts from a register outside the clock gates, which keeps its clock when the gates are stopped,
so the read-back found the fault by the slacks instead. The case is now known by its registers without a clock, an
infinite slack with the written constraints, which both revisions show (65,305 and 62,393 slacks). The read-back
itself did not change.

Run r22 was the same command on a clean clone of commit 47c056e, which holds that change and the ECO revision's
power in the record, again with empty build and home folders. It took 95 minutes (23:50 to 01:25) and exited 0,
with SIGNOFF PASS for both revisions, every project script and bad case passing, and the ECO netlist proved equal
to the patched RTL. Both bad cases of the shift read-back were now reported as caught:

::

    ok   tests/cases/sdc_gates_stopped.py: FAIL 65305 slacks differ by more than 2.0 ps, ... inf ps written)   (base)
    ok   tests/cases/sdc_gates_stopped.py: FAIL 62393 slacks differ by more than 2.0 ps, ... inf ps written)   (ECO)

Every figure of both sign-off reports equals run r21's, but for the time of the RTL simulation, and so does every
line that the project's scripts printed. The routed DEF, the abstract, the timing models, the netlist and both SDC
files of the base are those of run r21 byte for byte, and the SPEF and GDS differ only in the dates in their
headers. Release 1.1 is commit 47c056e, run r22. The figures below hold for both runs. The pictures of run r21,
identical to those of run r22, are ``pictures/r21_final.png`` and ``pictures/r21_eco_cells.png``.

Own scripts on the base (both runs):

::

    ok   insertion delay 347.1 ps, at most 350 ps
    ok   skew 33.7 ps, at most 80 ps
         2093 port registers: 323.1 to 346.6 ps, mean 332.9 ps
    ok   SLVT share 2.0 % of 74236 cells, at most 35 %
    ok   scan: chains of clk {1118 1118 1118 1119 1118 1119 1118 1119 1118 1119 1118 1119 1118 1119 1118 1119}
         ref_clk 1 flops, scan_en to 18283 pins, at most 64 on a net
    SCAN PASS: 17 chains, longest 1119 flops
    ok   reference register of clk at 332.34 ps, -0.07 ps from the mean arrival
    SDC PASS func
    SDC PASS shift
    VIEWS PASS

The sign-off's hold at FF by class (``hold_landing.rpt``, the same in both modes):

::

    class           endpoints  margin ps  worst ps  above margin  worst endpoint
    input_ports          1090        6.0      11.1          +5.1  u_axi_read_master.rready_q$_SDFF_PP0_/D
    scan_inputs         17896        6.0       8.6          +2.6  u_doorbell_batcher.g_queue[89].count[7]$_SDFF_PP0_/SI
    macro_inputs         1516       10.0      12.1          +2.1  u_queue_poller.u_context_bank0.u_ram/wdata_in[42]
    registers           17189        6.0       8.7          +2.7  u_batch_timer.u_toggle_sync/stage2_n$_DFF_P_/D
    output_ports          716        6.0      50.0         +44.0  iommu_req_data[59]

The ECO stage on the new base added 27 cells (11 gates, 11 inverters, 2 flops, 2 buffers and 1 hold delay cell),
removed 5 and moved none. Legalization put three of the new cells up to 4.0 um from where the stage placed them,
since no nearer site was free. Its own timing read +34.5 ps of setup and +8.6 ps of hold, and the equivalence checker
proved the routed ECO netlist equal to the patched RTL (exit 0). The new flop ``permission_fault_event`` hangs on an
existing leaf and is now the latest sink, at 348.2 ps:

::

    ok   insertion delay 348.2 ps, at most 350 ps
    ok   skew 34.6 ps, at most 80 ps
         2093 port registers: 323.1 to 347.3 ps, mean 332.9 ps
    ok   frozen: 12 macros and 103954 supply shapes as in the base
    PASS abstract compare: outline and 1444 pins with 1592 shapes as in build/flow/handoff/pcg.lef

.. list-table::
   :header-rows: 1

   * - Sign-off figures
     - ``pcg`` 1.0 (r16)
     - ``pcg`` 1.1 (r21)
     - ``pcg_eco`` 1.0 (r16)
     - ``pcg_eco`` 1.1 (r21)
   * - setup at SS, hold at FF (ps)
     - +37.3, +4.3
     - +48.9, +8.6
     - +35.4, +4.3
     - +38.4, +8.6
   * - hold buffers
     - 9,447
     - 3,767
     - 9,447
     - 3,768
   * - latest sink, earliest port register at SS (ps)
     - 348.7, 324.2
     - 347.1, 323.1
     - 348.7, 324.2
     - 348.2, 323.1
   * - cells, cell area (um2)
     - 79,698, 12,798.1
     - 74,236, 12,355.1
     - 79,717, 12,800.1
     - 74,258, 12,357.7
   * - power on the workload at TT (mW)
     - 100.2
     - 99.9
     - 100.2
     - 99.9
   * - IR drop, VDD and VSS
     - 1.26 %, 1.12 %
     - 1.26 %, 1.12 %
     - 1.26 %, 1.12 %
     - 1.26 %, 1.12 %

Found and left as it is: the project's own OpenROAD sessions that read the routed DEF with its SPEF (the clock
check among them) match no parasitics for 119 nets of the three synchronizer modules (``u_core_reset``,
``u_ref_reset`` and ``u_batch_timer.u_toggle_sync``), whose names hold a ``/`` that the SPEF does not escape. None
of them is a clock net, so the clock figures stand. The sign-off extracts the layout on its own, and the hand-off
netlist reads with the same SPEF without a warning.

Not run: flat timing of the block inside a top, and a comparison of the timing models' figures with the block's own
timing.
