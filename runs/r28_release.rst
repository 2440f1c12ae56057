Run 28: release 2.1
===================

Release 2.1 mends three faults of the frozen RTL and lays the base out again from the mended RTL, with the ECO
revision built again on its spares. This record holds the layouts that settled it, built with ``make gds
THREADS=8`` and ``make eco THREADS=8`` on one build folder from the working tree of commits 371cc03 to 834f216,
and the release run, ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a clean clone of commit 834f216 with
empty build and home folders, started at 04:21.

The faults and the bench
------------------------

Each fault is seen at the ports with a legal configuration:

- A ring base that is a multiple of 64 but not of 4 KB (0x0000_6000_0000_0FC0, ``RING_SHIFT`` 12, a ring of 128)
  gave one AR of four beats across 0x0000_6000_0000_1000. The poller bounded a fetch by an aligned block of
  ``min(2^RING_LOG2, 128)`` ring offsets, and the read master added the ring base afterwards.
- With ``RING_SHIFT`` 5 the ring of an odd queue starts 32 bytes into a line. The read master took the half of the
  first beat and the beat count from bit 0 of the fetch index, not from bit 5 of the request's bus address.
- With ``POLL_INTERVAL`` 255 and 256 active queues, the 8-bit compare of ``(time - stamp) mod 256`` made a queue
  due only in the last unit of each 4,096-cycle lap, and the last queue waited 262,144 cycles for its index read.

The mend (commit 371cc03): the poller registers bits 11 to 5 of ``RING_BASE + (queue << RING_SHIFT)`` in the visit's
first cycle and ends a fetch at the ring's end and at the last request before a 4 KB boundary of the bus address;
the read master takes the half and the beat count from bit 5 of the first request's address; the stamp has 16 bits,
its upper byte in context bits 63 to 56, which a context read returns as 0. The twelve runs of the bench passed on
it unchanged.

The bench then joined tests in one run, as the ECO revision's bench did, and three runs took a new test. The AXI
model fails any AR that crosses 4 KB in every run. Each new test fails on the RTL of commit fb3f89f, before
the mend:

::

    fetch_boundary   BENCH FAIL: ... AR at 0000600000003fc0 with 5 beats crosses a 4 KB boundary   (24 fail lines)
    packed_rings     BENCH FAIL: ... descriptor matches no queue; nearest is queue 1 request 0, got/expected:
                     byte 0 (map 18) 73/4b ...                                                   (35 fail lines)
    poll_interval    BENCH FAIL: ... no index read of queue 13 within 8160 cycles of its request at cycle 6224,
                     then the watchdog at 26,000 cycles

and passes after it (86 fetches end at a 4 KB boundary; 182 fetches start in the upper half of a beat and 143 in the
lower; the longest wait for an index read is 4,333 cycles against the bound of 8,160, with index reads of one queue
never closer than 4,080 cycles). The two count floors of the first two tests, which the failing runs never reached
because they stopped after 40 errors, were seen to fail with their floors raised to 4,000 on the mended RTL.

The first version of ``poll_interval`` also expected context bits 47 to 45 to read 0 after ones were written, a rule
that the Interface does not give: it had been stated wrongly for the new test. The RTL keeps those bits as written,
as it always did, and the Interface now says so; the check now expects the written bits. The base bench then passed
in the sign-off's bench check (12 runs, about 7 s of simulation), the ECO revision's too, with coverage of 99.4 % of
lines and 98.2 % of branches and 28 of 30 mutants caught (the two survivors of release 2.0), on commit 082fa32.

Outline and pins
----------------

The mended netlist has 11,359 um2 of cells with scan flops, 51 um2 more than the netlist of the first freeze. At
52 % the floorplan stage made the die 270.81 x 170.10 um, 46,064.8 um2, over the 46,000 um2 of the targets. The
outline is now held by the rows and sites of the first freeze (622 and 4,965), which the new netlist fills to
52.10 %. The first layout on that outline (commit 7257d9e) then failed the abstract compare in ``make handoff``:

::

    FAIL abstract compare: 1316 differences from tests/cases/release_1_2_abstract_pins.txt

since the pin placer moves pins with the netlist. The floorplan stage now places every signal pin at its shape in
release 1.2's abstract (commit 3eb5272), and the compare passes for both revisions with 1,444 pins and 1,592 shapes.

The ECO on the new base
-----------------------

The ECO stage of release 2.0, run on the new base, missed setup in the flow's own timing. Each row below is one
``make eco`` on the base named, with what changed; rows marked "not kept" were tried and undone.

.. list-table::
   :header-rows: 1

   * - Base
     - ECO stage
     - Setup (flow)
     - Worst endpoint and cause
   * - placer pins
     - release 2.0's rules
     - -49.0 ps
     - ``u_cfg_decoder.read_value[3]``: the cone's last gate 27 um from its register, a spare buffer 31 um off the
       path; the reset outputs at -11.7 ps from branches on the reset synchronizer's output
   * - placer pins
     - spares traded in pairs by wire length (not kept)
     - -111.8 ps
     - the fault event's flop, both flops in one group
   * - placer pins
     - spare flops only in the ``read`` group (an experiment, not kept)
     - -46.4 ps
     - ``read_value[3]``: the flops were not the cause
   * - placer pins
     - buffers by the wire through them, at most 10 um of detour; copies with slack for the branch
     - -10.5 ps
     - ``cfg_in_ready``: the synchronizer's output still taken, its slack large enough
   * - placer pins
     - no tap on a register's output
     - -20.4 ps
     - ``read_value[3]``
   * - placer pins
     - the last gate of a cone aims at its registers
     - +0.8 ps
     - ``op_status[1]`` of the lane; a partial sign-off gave setup +2.2 ps and ``frozen`` 13 of 13
   * - placer pins
     - a second buffer on long nets (not kept)
     - -16.2 ps
     - no free buffer near the middle of the path
   * - frozen pins
     - as the +0.8 ps row
     - -54.6 ps
     - the fault event's flop, chosen after the gates, 54 um from the gate feeding it
   * - frozen pins
     - registers take their flops first, and the gates settle around them
     - -37.3 ps
     - ``op_status[1]``: an ``OAI21x1`` left unbuffered on 31 fF (138 ps)
   * - frozen pins
     - buffers with up to half the net's span of detour
     - -7.2 ps
     - ``op_status[1]``: its last inverter moved 24 um off the flop by the refinement, and a buffer added
   * - frozen pins
     - the last gate of a cone keeps its spare by its registers
     - +11.9 ps
     - the base's own ``u_iommu_port.request_data[25]``; the ECO's paths +13.9 ps and more

The stage of commit 834f216 takes 64 spares: 54 gates (25 ``INVx1``, 8 ``NAND2x1``, 11 ``NOR2x1``, 6 ``AOI21x1``, 4
``OAI21x1``), 8 ``BUFx4`` and 2 spare flops, and routes 104 nets (51 new, 36 base nets that gain a branch, 17 tie
nets); none is freed. No cell is added, removed, resized or moved. The equivalence proof of its routed netlist
against the patched RTL passed, and so did the stage's bad cases.

The release run
---------------

Run r28 ended at 06:44 after 2 hours 23 minutes, and ``make signoff`` exited 0. Both sign-offs passed
(``runs/signoff.csv`` holds the figures that they recorded):

::

    SIGNOFF PASS pcg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    setup_slack_ns=0.012098 hold_slack_ns=0.006999 cell_area_um2=12507.0885 power_mw=100.206
    SIGNOFF PASS pcg_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       13 of 13 items passed, 349 s
    PASS  goals        6 of 6 items passed, 0 s
    setup_slack_ns=0.01229 hold_slack_ns=0.006994 cell_area_um2=12507.0885 power_mw=100.220
    build/signoff/pcg_eco/report.json cells_added 0 cells_moved 0 nets_rerouted 106

The base's ``lock`` check had nothing to compare, since the clone's parent folder held no lock when the run began;
the locked limits were compared for it by ``signoff lock`` on the same clone during the run (``LOCK PASS``, 0 of 2
locked files missing or changed), and the ECO revision's sign-off passed its ``lock`` check in the run itself.

The project's scripts passed with their bad cases on both revisions: the clock, cell, floorplan and scan checks,
the four-state simulations (six), the scan shift (``SCAN PASS: 17 chains, longest 1120 flops``), the views and
constraints read-back, the abstract compare (1,444 pins with 1,592 shapes as in release 1.2, both revisions), the
ECO's equivalence proof (``Verdict: EQUIVALENT``), its slack (setup +11.9 ps, hold +7.0 ps in the stage's timing),
the ECO stage's bad cases, the spare report of both revisions (36.6 um as placed; 50.3 um to the 60 complete free
groups that the change leaves), flat timing, the reset check, the models against flat timing, the ``scan_en``
window and the proofs of the ECO's rules. Its flat timing report is the build folder's byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (runs r27 and r25)
     - Release 2.1 (run r28)
   * - Setup at SS, base / ECO revision
     - +43.3 / +17.4 ps
     - +12.1 / +12.3 ps
   * - Hold at FF
     - +7.4 ps
     - +7.0 ps
   * - Cell area
     - 12,388.7 um2
     - 12,507.1 um2
   * - Routed cells
     - 74,920
     - 77,040
   * - Clock insertion, skew
     - 349.6 ps, 47.2 ps
     - 347.2 ps, 43.6 ps
   * - Spares used by the ECO, nets rerouted
     - 60, 108
     - 64, 106
   * - Worst flat boundary setup at SS
     - +78.3 ps (base), +33.1 ps (ECO)
     - +43.0 ps (both, IOMMU inputs)
   * - Reset assertion at SS, flat
     - 745.0 ps (base), 793.8 ps (ECO)
     - 661.2 ps (both)
   * - Models against flat timing, worst optimism
     - 0.75 ps
     - 0.33 ps

The base lost setup against release 2.0: its worst path now runs into ``u_iommu_port.request_data`` (the IOMMU
request register, +11.9 ps in the flow), where release 2.0's worst was 43 ps. That path was not traced further; the
mended poller's added logic lies elsewhere, and the frozen pins differ from where the pin placer would put them for
the new netlist.

Pictures: ``runs/pictures/r28_final.png`` (the base), ``runs/pictures/r28_spares.png`` and
``runs/pictures/r28_eco_spares.png`` (the 64 spares used and the 104 nets of the change).

Checks on the build folder
--------------------------

On the layouts of commit 834f216, before the release run ended: the clock check (insertion 347.2 ps, skew 43.6 ps,
port registers 324.0 to 347.0 ps with a mean of 332.3 ps, the six spare flops 328.5 to 341.4 ps inside the other
registers' 318.7 to 347.2 ps), SLVT 3.9 % of 77,040 cells, the floorplan and scan check, and the spare report of
both revisions (every placeable point within 36.6 um of a complete group) passed. A CI run of ``.ci/run`` on a
clean clone of commit 616ea8d, beside the release run, passed in 13.4 minutes, and one on commit 834f216 in 13.8
minutes.
