Run 24: release 1.2
===================

Run r24 was ``make signoff THREADS=8`` on a clean clone of commit 54d4c25, with empty build and home folders. It
took 124 minutes (05:03 to 07:07, with a CI run sharing the machine for its first 10 minutes) and exited 0.
Synthesis, placement and routing gave release 1.1's layout again: the routed DEF, the abstract, the netlist and
both SDC files are those of run r22 byte for byte. Only the timing models differ, by the margins that the hand-off
rule now writes into them. Both revisions passed the sign-off with release 1.1's figures:

::

    SIGNOFF PASS pcg: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    setup_slack_ns=0.048925 hold_slack_ns=0.008635 cell_area_um2=12355
    SIGNOFF PASS pcg_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    setup_slack_ns=0.038428 hold_slack_ns=0.008635 cell_area_um2=12358
    build/signoff/pcg_eco/report.json cells_added 27 cells_moved 0

Every project script of release 1.1 passed with its bad cases, as in run r22. After them came the checks of the
hand-off as the NIC's top reads it, on both revisions:

::

    PASS flat timing: both copies annotated and clocked through their trees, hold inside at least 0, every
         boundary path met
    ok   tests/cases/flat_spef_cut: FAIL base func slow flat: unannotated driver u_port0/u_core_reset\/_06_/Y with
         1 loads
    ok   tests/cases/flat_clock_ideal: FAIL base func slow flat: clock clk is not propagated
    ok   tests/cases/flat_figures_missing: FAIL build/flat/cases/flat_figures_missing/flat_slow_func.txt: missing
    reset check: every output asserted through the clear arc within 943 ps on every revision, session and corner
    ok   tests/cases/reset_arcs_disabled.tcl: FAIL slow: no max assertion path from rst_n through the clear arc to
         m_axi_arvalid
    ok   tests/cases/reset_slow_tree.tcl: FAIL slow: assertion delay from rst_n to m_axi_arvalid is 1661.73 ps,
         above 943 ps
    ok   models: no port reads more than 1 ps more optimistic than flat timing, in 6 comparisons
    ok   tests/cases/model_hold_optimistic.py: FAIL base:slow: axi input hold at u_port0/m_axi_rdata[80] reads
         5.24 ps more optimistic than flat timing
    ok   tests/cases/model_driving_cells.py: FAIL base:slow: axi output hold at u_port1/m_axi_araddr[44] reads
         22.04 ps more optimistic than flat timing
    ok   build/models/cases/written/pcg_slow.lib: FAIL base:slow: axi output hold at u_port1/m_axi_araddr[44]
         reads 2.09 ps more optimistic than flat timing
    ok   checks/scan_enable_window.tcl: scan_en changes from 300 ps after a rising edge of clk until 400 ps before
         the next, on both revisions
    ok   tests/cases/scan_enable_at_edge.tcl: FAIL hold at fast: flop SE slack -158.45 ps at
         u_cfg_decoder.buffer[10]$_DFF_P_/SE (clk) with scan_en changing 0 ps after the edge
    PASS permission_flag prove: DONE (PASS, rc=0), 12 of 12 assertions proved, 3 s
    PASS permission_way prove: DONE (PASS, rc=0), 3 of 3 assertions proved, 2 s
    ok   tests/cases/eco_rule_clear_wins.patch: DONE (FAIL, rc=2) failed assertion
         cfg_decoder.\u_permission_flag_rules.set_and_clear_sets
    ok   tests/cases/eco_rule_highest_way.patch: DONE (FAIL, rc=2) failed assertion
         translation_cache.\u_permission_way_rules.fault_from_lowest_way

The flat timing report (``build/flat/flat_timing.rpt``) and the model comparison are those of run r23, line for
line. At FF in ``func``, base revision:

::

    clock, from the clk pin        slew at pin   registers mean (min to max)    port registers   neighbours
      alone                             7.8      201.7 (192.4 to 211.3)     194.3 to 211.1
      u_port0                           5.6      201.1 (191.8 to 210.8)     193.7 to 210.5   208.1 (207.9 to 208.4)
    inside, by class             side    alone     u_port0    u_port1   flat - alone
      scan_inputs                hold       8.6         8.6        8.6   +0.0
    boundary                     side    alone     u_port0    u_port1
      scan   input               hold      10.0        63.7       63.7
      iommu  output              hold      48.8        19.4       19.4

.. list-table:: Release 1.2 against its targets
   :header-rows: 1

   * - Check
     - Target
     - Run r24
   * - hold inside each copy at FF, flat
     - at least 0
     - +8.6 ps, as alone
   * - boundary paths
     - setup at SS, hold at SS and FF met
     - setup +78.0 ps, hold +19.4 ps at FF (outputs)
   * - reset assertion
     - at most 943 ps
     - 734.5 ps flat, 725.3 ps alone
   * - models against flat timing
     - at most 1 ps optimistic
     - 0.61 ps
   * - ``scan_en`` window
     - met at SS and FF
     - 40.0 ps of hold and 85.4 ps of setup left at SS
   * - ECO rules
     - proved
     - 15 of 15 assertions proved, both planted faults fail

Nothing failed. Not checked by this run: the models in ``shift``, for which they are not written; a context with
neighbours clocked elsewhere than 350 ps after the pin at SS, or with a slower edge at the pin.
