Run 8: the whole sign-off on the layout of run 7
================================================

``signoff run signoff/pcg.toml -D build=build/r07 -j 6`` ran every check on the layout of run 7, from a clean
clone of commit b4d6454 (RTL of a081119), in 83 minutes. It was the first whole run. The verdict was SIGNOFF FAIL
with 27 checks passed, two failed (mutants and record) and the throughput goal open:

::

    PASS  lock, design, size, structure, crossings, grid, bench, equiv, placement, lvs, coverage, rtl
    PASS  parasitics, electrical, slack, corners, power, macros, gatesim, routing, ir, drc
    PASS  exceptions, constrained, clocks, sdc, faults
    ERROR mutants  with no mutant on, run test=workload of pcg_tb does not pass on the RTL as Yosys reads it:
                   BENCH FAIL: cycle 1827: second index read in flight for queue 0
    OPEN  goals    bench_descriptors_per_kcycle: 500 (at least 900) [open]
    ERROR record   runs/signoff.csv has no row for pcg: run once with --record, and commit it
    N/A   frozen, antenna, rebuilt, levels
    figures: setup_slack_ns=0.037172 hold_slack_ns=0.004338 cell_area_um2=12798 power_mw=100.13
             core_area_um2=45026 synth_cells=63003 wire_length_um=7.1779e+05

A partial run on the layout of run 5 had found two more misses in the structure check before it was stopped:
63 constant outputs and 25 unread inputs. Each is a field that the interface fixes (doorbell bits 63 to 17 zero,
AXI reads aligned to 64 bytes, of size 6, burst INCR and at most 5 beats, IOMMU response bits 63 to 39 ignored),
so they are listed under ``[[allow]]`` with those reasons, and the structure check passed in this run.

The main figures by class:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, func
     - setup +37.2 ps at SS (``db_ready`` to ``u_doorbell_batcher.scan_queue[7]``), hold +4.3 ps at FF
       (``u_translation_cache.fill_word[25]`` to the data input of translation way 0), recovery +657.7 ps
   * - slack, shift
     - setup +770.4 ps, hold +4.3 ps at FF
   * - clocks
     - 17,914 clock pins on the tree; port registers within 17.0 ps of their mean at SS (at most 47.2 ps), clock
       slew at most 26.8 ps at TT (at most 60 ps)
   * - electrical
     - no slew or capacitance over its limit at any corner; worst slew 231 ps against 320 ps
   * - ir
     - 1.26 % on VDD and 1.12 % on VSS, both at the first context register file, fed over the 75 M7 supply pins
       of each rail
   * - power
     - 100.1 mW on the workload run at TT, macros at 3 mW each (an estimate)
   * - drc
     - no violation judged; 54,341 markers in 16 rules that stock blocks break too, most on via enclosures at
       V2, V4, V5 and V6, on 101 of the die's 504 windows
   * - lvs
     - no short and no open in 81,828 nets; every one of the 1,444 ports labelled (the kit has no LVS deck, so
       metal and vias are traced to the cells' pins)
   * - gatesim
     - all 12 runs pass on the synthesized and on the final netlist from three random starts and from all ones
   * - coverage
     - 98.5 % of lines and 96.8 % of branches
   * - equiv, rtl
     - the final netlist equals the synthesized netlist and the RTL, with ``scan_en`` at 0

The mutant check stopped before drawing a mutant, because the bench failed on the RTL as the check reads it. The
cause was found by simulating that model beside the RTL and comparing the poller's registers every cycle. They
first differed in cycle 1,471 of run ``workload``, when an index result for queue 1 was written to entry 1 of the
result queue and the model stored zeros. The RTL wrote the entries with a part-select of variable offset on the left
of the assignment (``result_entries_q[24*result_write_q +: 24]``). The check's reader writes it as a select with a
negative signed offset, which is correct Verilog and simulates right in Icarus, but the simulator that the check
uses (Verilator 5.046) returns the wrong bits for a negative offset. A four-line case shows it outside the design.
This is a fault of the check's tool chain, not of the design. The line was written again as one enable per entry
(commit 1688712, no change of function; 6,978 of 6,978 points of the old and new poller proved equal in a
sequential equivalence run), and all twelve runs then passed on that model.

Not run here: the mutants themselves, and the record, which needs a run with ``--record``. Both follow in run 9.
