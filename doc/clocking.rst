Clocking
========

The block has two clocks. ``clk`` runs the whole design at 943 ps and reaches 17,899 registers, 387 clock gates
and the 14 clock pins of the twelve macros. ``ref_clk`` runs at 10 ns and reaches only the batch timer's toggle
and the two flops of its reset synchronizer. Both enter on the west edge just above the staging pair, 49 to
53 um from the southwest corner, where the NIC spine delivers them. The clock tree stage
(``flow/6_cts.tcl``) builds both trees on the placed design, and the routing stages carry them through.

Targets
-------

The neighbouring blocks balance their trees against an insertion delay of 350 ps, so the registers on this
block's ports must be clocked close to that figure, and no sink may be clocked later.

.. list-table::
   :header-rows: 1

   * - Target, at the slow corner
     - Limit
     - Measured (run r18)
   * - insertion delay, latest sink of ``clk``
     - at most 350 ps
     - 347.1 ps
   * - skew, latest minus earliest sink of ``clk``
     - at most 80 ps
     - 33.7 ps
   * - clock arrival at every port register
     - 320 to 350 ps
     - 323.1 to 346.6 ps, mean 332.9 ps (2,093 registers)

A sink is a register clock pin or a macro clock pin. Clock gates are not sinks. A port register is a register
that a data input reaches before any other register, or one that starts a path to an output, the scan chain ends
included. Each arrival in the table is taken midway between the early and the late arrival. The 5 % derates are
symmetric, so this is the arrival of the tree without on-chip variation, which is what the neighbours balance
against. ``checks/clock_check.tcl`` measures all three on the routed layout with the extracted parasitics of that
same layout (``final.spef``, which it names in its log, and without which it fails). That SPEF comes from
OpenROAD's extraction with the platform's via cut resistances, the same parasitics that the sign-off command reads
(run r13 found the tree 3.8 ps later on them than on the router's own extraction, which leaves the cuts at zero).
``make layout-checks`` runs it at the slow corner, where it judges, and at the fast corner, where it only reports.
With the derates, and at the fast corner, the same layout gives:

.. list-table::
   :header-rows: 1

   * - Run r18
     - SS, midway
     - SS, with derates
     - FF, midway
     - FF, with derates
   * - earliest sink
     - 313.4 ps
     - 290.6 ps (early)
     - 192.4 ps
     - 179.0 ps (early)
   * - latest sink
     - 347.1 ps
     - 375.2 ps (late)
     - 212.8 ps
     - 229.3 ps (late)
   * - spread
     - 33.7 ps
     - 84.6 ps
     - 20.4 ps
     - 50.3 ps
   * - port registers, range and mean
     - 323.1 to 346.6 ps, 332.9 ps
     -
     - 195.7 to 212.5 ps, 205.2 ps
     -

The earliest sink is the clock pin of the macro of template slice 3 (``u_template_store.u_slice3.u_ram/clk``) at
SS and, with the derates, at FF. The latest sink is ``u_doorbell_batcher.g_queue[136].count[5]`` at SS, both
midway and late, ``u_doorbell_batcher.flush_limit[4]`` midway at FF and ``u_descriptor_link.skid_data[326]`` late
at FF. The earliest port register at SS is ``u_axi_read_master.head_data_q[41]``.

The derated spread is no skew that a path sees, since a path takes the early and the late arrival of two sinks
only beyond their common branch. Sign-off's slack check applies the derates on every path.

The two windows leave less room than the skew limit suggests. The latest sink must be within 350 ps and the
earliest port register no earlier than 320 ps, so the port registers and every later sink must fit in 30 ps.
In the routed tree of run r18 they span 24.0 ps, which leaves 6.0 ps of margin in all, 3.1 ps at the early end
and 2.9 ps at the late end. Release 1.0 left 4.2 and 1.3 ps. The macros, clocked ahead on purpose, are the
earliest sinks.

Trunk
-----

Most registers and macro clock pins lie east and north of the entry point. The centroid of the registers of
``clk`` lies at about (132, 90) um in a core of 268.1 x 167.9 um, near the middle (run r11). A trunk carries the
clock from the pin to that point along an L: east along the pin's height on M6, then north on M7. Its nets
have a non-default rule of double width and double spacing on both layers (``clock_trunk``), and the router
keeps them and the root net of the tree on those two layers.

The trunk is 170 um long. A buffer stands 1 um from the pin, and four more stand at equal steps of at most
45 um along the L, the last one at the centroid. They are ``BUFx16f``, fixed and kept from later repair, except
that the first two take the sizes that set the latency (below). Each stage takes about 21 ps at the slow
corner once routed. Behind the pin buffer stand the trim buffers, two in run r18, so the trunk delivers the clock
to the centroid at about 190 ps.

Tree
----

The tree builder starts at the trunk's last buffer and balances every register, the clock gates' branches
included, with ``BUFx16f`` at its root and ``BUFx12f``, ``BUFx8``, ``BUFx6f`` and ``BUFx4f`` below. It estimates
clock wires with the resistance and capacitance of M5 (``set_wire_rc -clock``) and gives its upper levels a
non-default rule of double spacing on its own. Below the trunk the tree adds five levels of about 600 buffers,
and about 145 ps. In run r18 the tree builder reports a latency of 307.8 to 322.1 ps and a skew of 14.3 ps on
its own estimate.

``ref_clk`` gets its own tree, one buffer for three registers.

Macro clock pins
----------------

The tree builder would put the macros on a branch of their own, clocked about 80 ps ahead of the registers,
which breaks the skew limit and adds hold buffers on every macro input. The macro clock pins are therefore
taken off the clock before the tree is built and hung on the register tree afterwards. Each macro gets a
``BUFx16f`` beside its clock pin, fed from the tree net nearest to that pin among those that lie one buffer
level above the register leaves. The macros are then clocked about one buffer ahead of the registers around
them.

The lead is deliberate. The macros' hold time of 50 ps is long against the clock-to-output of a flop at the
fast corner, and a macro clocked early needs less delay on its inputs. With the macros fed alongside the
register leaves, repair after the tree added 6,314 hold buffers, and with the lead 6,039 (both on the four-entry
park buffer, with the chains in their placed order). The read paths out of the macros gain the same lead, and the
address and data paths into them have over 100 ps of setup slack, so the lead costs nothing there. A register
file's two clock pins load its buffer with 50 fF, which is why the macro buffers are the largest.

Scan chains
-----------

The chains are stitched by place before the tree exists, so most neighbours in a chain hang on different clock
leaves, and each such shift path needs hold delay. In release 1.0, 5,752 of the 9,447 hold buffers in the routed
layout sat on scan paths. Once the tree stands and the macros hang on it, the tree stage therefore orders each
chain again by leaf. A chain keeps its flops and both ends. It visits the leaves in the order in which it first
reached them, and takes the flops of a leaf from the one nearest the previous flop onwards. In run r18 the links
between neighbours on different leaves fell from 11,342 to 1,846.

The tree stage reports the hold requirement at the fast corner before its repair (``6_cts_hold.rpt``). The
margin is that of the repair, without the extra margin of the SRAM data inputs. The last column counts the
scan inputs whose shift path starts on another leaf.

.. list-table::
   :header-rows: 1

   * - Endpoints before repair, FF
     - Under the margin
     - Under 0
     - Worst (ps)
     - Sum needed (ps)
     - Across leaves
   * - input ports, run r18 (6 ps)
     - 1,115
     - 1,095
     - -35.0
     - 30,640
     -
   * - input ports, release 1.0 (5 ps)
     - 1,116
     - 1,101
     - -36.3
     - 31,053
     -
   * - scan inputs, run r18 (6 ps)
     - 509
     - 78
     - -16.6
     - 1,736
     - 504
   * - scan inputs, release 1.0 (5 ps)
     - 3,349
     - 691
     - -18.0
     - 10,817
     - 3,344
   * - macro inputs, run r18 (6 ps)
     - 378
     - 305
     - -17.2
     - 4,163
     -
   * - macro inputs, release 1.0 (5 ps)
     - 386
     - 314
     - -16.7
     - 3,868
     -

The release 1.0 figures are those of run r16. An order by leaf was tried in release 1.0 (run r12) and dropped for
a loss of routed setup. Run r20 traced that loss to the global-route repair that release 1.0's own scan hold
buffers had provoked, not to a slower path.

Spare flops
-----------

The base of release 2.0 holds six spare flops (``SDFHx1``), two in each of the dense spare regions ``hit``,
``status`` and ``read`` (Floorplan, section Spare cells). They are placed after global placement with ``clk`` on
their clock pin and are left free, so the tree builder hangs each on a leaf that it builds for the registers
around it, and the chains take them like any other flop. A spare flop must not change the tree's figures: the
tree stage fails if one is clocked before the earliest or after the latest of the other registers, since one
outside that span would be the latest sink or widen the window of the port registers. ``checks/clock_check.tcl``
judges the same on the routed layout; its bad case ``tests/cases/clock_spare_latest.tcl`` delays one spare
flop's clock pin by 100 ps and must fail it. In the tree stage of run r25 the six were clocked from 347.3 to
355.4 ps at SS, the other registers from 341.5 to 372.4 ps.

Latency trim
------------

The latency of the tree below the trunk is what the tree builder makes of the netlist and the placement, and
it moved by a buffer level, about 20 ps, between two netlists of the same design. The window of the port
registers is only a little wider than the spread of the registers, so the latency is set by timing, twice.

Once the tree stands, the stage sets the platform's wire values again, because the aim below was found on them
and not on those of M5. ``BUFx16f`` trim buffers are then added behind the pin buffer, one at a time, while each
brings the mean arrival of the registers nearer its aim, and the second trunk buffer then takes whichever size
between ``BUFx6f`` and ``BUFx24`` comes nearest. The aim is 12 ps above the target of 332 ps, because the routed
tree came out 3 to 12 ps earlier than this estimate in the runs of release 1.0, and the trim after routing can
only make the tree earlier. The pin buffer stays ``BUFx24``, its slowest size. In run r18 the stage estimated
342.9 ps against an aim of 344.0 ps, with two trim buffers and ``BUFx16f`` as the second trunk buffer. With the pin
buffer still at ``BUFx24``, the routed tree came out 0.5 ps earlier.

After detailed routing, ``flow/7_3_latency.tcl`` extracts the layout and times the pin buffer at each size. For
each size it takes the margin of the latest sink under 350 ps and that of the earliest port register above
320 ps, and it chooses the size whose smaller margin is the largest. ``flow/7_4_trim.tcl`` puts that size in place
on the routed database and routes the buffer's two nets again before the rows are filled.

==============================  =========  ================  ===========================  ===========
Run r18, pin buffer             Mean (ps)  Latest sink (ps)  Earliest port register (ps)  Margin (ps)
==============================  =========  ================  ===========================  ===========
``BUFx24_ASAP7_75t_L``          342.4      357.1             333.1                        -7.1
``BUFx16f_ASAP7_75t_L``         337.1      351.9             327.8                        -1.9
``BUFx12f_ASAP7_75t_L``         334.3      349.0             324.9                        1.0
``BUFx10_ASAP7_75t_L``          336.8      351.5             327.5                        -1.5
``BUFx8_ASAP7_75t_L``           339.2      353.9             329.8                        -3.9
``BUFx6f_ASAP7_75t_L``, chosen  332.6      347.3             323.3                        2.7
==============================  =========  ================  ===========================  ===========

The trim stage finds its port registers by a fan-out search from the data inputs and a fan-in search from the
outputs, and counts 2,113. The clock check finds 2,093 along timing paths. In the routed tree of run r18 the port
registers lie from 9.3 ps below the mean arrival of all sinks (332.4 ps) to 14.2 ps above it, and the latest sink
14.7 ps above it, so the mean must lie between about 329 and 335 ps. The target of 332 ps is the middle of that
range.

Release 1.0 took the size whose mean came nearest 332 ps and left the latest sink 1.3 ps under its cap. The mean
no longer decides, because the spread around it moves by 1 to 2 ps between two routings of the same tree (run
r19). The latest sinks of release 1.0 (``u_descriptor_link`` on leaf 198) hang one buffer level deeper than the
rest, since their leaf buffer is fed by another leaf buffer. Resizing the drivers of late leaves and of their
parents at the tree stage was tried in run r19 and not kept, because it gained nothing that held after routing.

Timing repair
-------------

Every session that repairs or reports timing reads the constraints after the parasitics, because the port
budgets count from the register nearest the mean clock arrival at the moment they are read. The tree stage reads
them after the trim and ``estimate_parasitics -placement``, the global-route stage after the global-route
estimate, the report stage after the extracted SPEF, and the ECO stage after the base's extracted SPEF. The
platform's wire values are set when a stage is loaded, since setting them drops any estimate. Each of these
sessions logs its reference register and its distance from the mean arrival at the slow corner before it
reports, and stops if the distance exceeds 0.5 ps.

=============  ============================================================  ========
Run r18        Reference register of ``clk``                                 Distance
=============  ============================================================  ========
tree stage     ``u_translation_cache.g_entry[6].request[56]``                +0.05 ps
global routes  ``u_translation_cache.g_entry[6].request[196]``               +0.04 ps
extracted      ``u_queue_poller.g_credit_group[3].g_counter[9].count_q[3]``  0.00 ps
=============  ============================================================  ========

Setup is repaired at the slow corner and hold at the fast one, with both corners loaded and the macros' typical
views in each. The setup repair is run without its last steps, which would move tree cells and spread the
arrivals beyond the port window. Hold repair keeps 6 ps in hand, the block's hold goal (release 1.0 kept 5 ps).
The SRAM data inputs are timed on typical views alone, and sign-off landed up to 2 ps below the flow's figure
there. Their clock pins therefore take 12 ps of hold uncertainty instead of 8 ps during the repair alone, so
these inputs are repaired to 10 ps. The kit's delay cells ``HB1xp67`` to ``HB4xp67`` (RVT) are barred from every
other step with the thinnest cells, and are allowed for hold repair, where they need about half the area of
buffers. The same repair runs again on the global routes.

Detailed routing can leave a few endpoints below the repair's margin. The trim stage (``flow/7_4_trim.tcl``)
therefore reads the extracted parasitics of the routed layout, and gives each endpoint with less than the margin
and 1 ps of hold at the fast corner, and at least 40 ps of setup to spare, a delay cell in front of it, which is
placed and routed with the trim's own changes. In run r25 no endpoint was under it (hold +8.2 ps at FF in the
flow's report).

The flow leaves ``scan_en`` free, so the scan paths from each flop to the next are timed and repaired for
hold with the functional clock. Shift mode has the same tree and the same hold checks, and sign-off times it
with its own constraints.

Results
-------

=====================================  ===============  ===============  ===============
Run r18                                After the tree   Global routes    Extracted
=====================================  ===============  ===============  ===============
setup WNS at the slow corner           +11.8 ps         +38.2 ps         +48.9 ps
hold WNS at the fast corner            +6.2 ps          +7.6 ps          +8.6 ps
=====================================  ===============  ===============  ===============

The figures of the last column come from the flow's own extraction. Sign-off extracts again, and its slack check
gives +48.9 ps of setup at SS and +8.6 ps of hold at FF on this layout, the hold in both the functional and the
shift mode. The setup at the tree stage is read before the global-route repair and says little about the routed
figure (run r20), so setup, hold and the clock window are judged on the routed and extracted layout alone.

Sign-off's hold at FF by endpoint class (``hold_landing.rpt``) against the flow's margin:

=====================================  ===============  ===============
Run r18                                Flow's margin    Sign-off worst
=====================================  ===============  ===============
input ports                            6 ps             11.1 ps
scan inputs                            6 ps             8.6 ps
SRAM data inputs                       10 ps            12.1 ps
registers                              6 ps             8.7 ps
=====================================  ===============  ===============

The worst register endpoint is ``u_batch_timer.u_toggle_sync/stage2_n``.

``flow/hold_report.tcl`` assigns each hold buffer of the routed layout to the nearest endpoint downstream and
the class of that endpoint.

.. list-table::
   :header-rows: 1

   * - Hold buffers by class
     - Run r18
     - Area (um2)
     - Endpoints
     - Release 1.0
   * - input ports
     - 1,301
     - 97.4
     - 919
     - 2,657
   * - scan inputs
     - 1,271
     - 74.7
     - 983
     - 5,752
   * - macro inputs
     - 672
     - 48.7
     - 558
     - 974
   * - registers
     - 523
     - 37.0
     - 497
     - 64
   * - all
     - 3,767
     - 257.8
     -
     - 9,447

The input ports' budgets count from the mean arrival, so their hold paths carry the whole tree's on-chip
variation. Most of the buffers under registers sit on a flop's output net that feeds both its scan successor and
a functional input. The nearest endpoint found is the functional one, but they serve the scan paths. The repair
used 2,516 ``HB1xp67``, 302 ``HB2xp67``, 421 ``HB3xp67``, 455 ``HB4xp67``, 60 ``BUFx2`` and 13 ``BUFx4``, all
RVT. The release 1.0 figures are those of run r16.
