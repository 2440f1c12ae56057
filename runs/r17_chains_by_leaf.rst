Run 17: chains by clock leaf, constraints after the parasitics
================================================================

Release 1.0 left 9,447 hold buffers in the routed base, 5,752 of them on shift paths, and signed off with 4.3 ps of
hold at FF on a translation way's data input. This was the first layout of release 1.1 (THREADS = 8, synthesis and
placement those of run r16, byte for byte up to ``5_place.def``), with three changes in the flow:

- The tree stage orders each chain again by clock leaf once the tree stands (``flow/6_cts.tcl``). A chain keeps its
  flops and both ends, visits the leaves in the order in which it first reached them, and takes the flops of a leaf
  from the one nearest the previous flop onwards. Links between neighbours on different leaves fell from 11,342 to
  1,846.
- The constraints are read after the parasitics in the tree, global-route and report sessions, and each of them
  checks its reference register against the mean clock arrival before it reports (``check_reference`` in
  ``flow/common.tcl``).
- Hold is repaired with 3 ps more at the SRAM data inputs, by a larger hold uncertainty on the SRAM clock pins
  during the repair alone (``repair_hold``).

The first attempt failed at global route. The procedure that reads the constraints also set the platform's wire
values, and setting them drops the estimated parasitics, so the repair ran on placement estimates and the stage
ended on the global routes at:

::

    setup wns -62.6
    setup tns -283.7
    hold wns  -11.3
    hold tns  -124.7

The wire values are now set when a stage is loaded, before any estimate (``read_wire_values``), and the
constraints alone come after the estimate. The tree stage keeps the wire values at the point where release 1.0 set
them, since the latency trim was calibrated on them. With that, the reference register lay within 0.05 ps of the
mean arrival at the tree stage, 0.04 ps at global route and 0.00 ps on the extracted layout.

Hold requirement at FF before the tree stage's repair (``6_cts_hold.rpt``, margin 5 ps):

::

    class            < margin        < 0   worst ps  sum needed ps  leaf change
    input_ports          1109       1095      -35.0          29527            -
    scan_inputs           420         78      -16.6           1274          415
    macro_inputs          372        305      -17.2           3789            -

against 3,349 scan inputs and 10,817 ps needed in release 1.0. On the routed layout, with the flow's extraction:

::

    hold buffers by the nearest endpoint downstream and the worst hold path into it, fast corner
    class           buffers   area um2  endpoints worst slack ps  leaf change
    input_ports        2665      241.5        986           12.8            -
    scan_inputs        1189       95.3        991           13.1         1172
    macro_inputs       1180      101.4        541           14.6            -
    registers           635       51.1        516           22.2            -
    all                5669

    u_queue_poller.u_context_bank0.u_ram/wdata_in[33] (fakeregfile_128x64)  265.3  271.1    5.8 (MET)

Most of the 635 buffers under ``registers`` sit on a flop's output net that feeds both its scan successor and a
functional input, and the nearest endpoint found downstream is the functional one, so they belong to the scan paths.

.. list-table::
   :header-rows: 1

   * - Routed, flow's extraction
     - Release 1.0 (run r16)
     - Run 17
   * - cells without taps
     - 79,698
     - 76,081
   * - cell area (um2)
     - 12,798.0
     - 12,576.8
   * - hold buffers, of them on scan paths
     - 9,447, 5,752
     - 5,669, 1,189
   * - setup at SS (ps)
     - +36.5
     - +36.6
   * - hold at FF (ps)
     - +4.9
     - +5.8
   * - latest sink, earliest port register at SS (ps)
     - 348.7, 324.2
     - 349.5, 322.4

The ordering did what release 1.0's run r12 had found, and this time setup held (run r20 gives the reason for r12's
loss). Two things remained. The SRAM input landed 2.2 ps under the 8 ps that the flow had repaired it to, so the
extra margin was too small. And the cell area was only 23 um2 under the new cap of 12,600 um2, with no room left
for a larger hold margin. Run r18 took both on. The latency trim already chose the pin buffer by the margins at both
ends of the clock window (``flow/7_3_latency.tcl``), and the latest sink stood 0.5 ps under its cap. Not run:
sign-off on this layout.
