Floorplan
=========

The proxy command generator is one flat block with twelve SRAM macros. Requests flow from the AXI4 read
master on the west edge to the descriptor and doorbell links on the east edge. The macros stand upright along
the north and south edges in pairs whose pin edges face a shared channel, so the logic between them has a
clear band from west to east. The floorplan stage (``flow/1_floorplan.tcl``) builds all of it from the
synthesized netlist, and finds every macro and port by query.

Core and die
------------

The core is sized from the synthesized cells, counted with the area of their scan twins since every flop
outside the synchronizers becomes a scan flop right after the floorplan, plus the 12,101 um2 of the macros.
These fill 52 % of the core, which is 1.6 times as wide as it is tall. Height is rounded up to whole rows of
0.270 um and width to whole sites of 0.054 um. The die adds a margin of 1.08 um (four rows) on every side.

For the netlist of the RTL of commit a081119 (run r07):

=====================================  ====================
Quantity                               Value
=====================================  ====================
cells with scan flops                  11,308 um2
macros                                 12,101 um2
core area, (11,308 + 12,101) / 0.52    45,017 um2
core height, sqrt(45,017 / 1.6)        622 rows, 167.940 um
core width, 45,017 / 167.940           4,965 sites, 268.110 um
die                                    270.270 x 170.100 um
=====================================  ====================

This outline joined the targets when the RTL was frozen, and the settings hold its 622 rows and 4,965 sites
(``CORE_ROWS``, ``CORE_SITES``), so a later netlist keeps it. The netlist of the RTL of commit 371cc03 has
11,359 um2 of cells with scan flops and fills 52.10 % of that core. The floorplan report
(``build/flow/reports/floorplan.rpt``) gives these figures for each run. The
architecture's estimate of 6,350 um2 of cells gave a 238 x 149 um core. The netlist is larger, so the region
starts of the floorplan table scale with the real width, while macros keep their size and channels their
width.

Macros
------

Every macro stands R0 or MY with its signal pins on the west edge of its outline (M4). In each pair the
western macro is mirrored (MY), so that both pin edges face the channel between them. Pairs stand back to back
with a gap of 2 um, which the halos fill. Macros on the south edge sit on the first M4 track above the core
edge, and those on the north edge on the last one below it, since ``place_macro`` aligns their pins to the M4
tracks.

==============  =======================  ==========  ===========================  ==========
Region          Macros                   Edge        x in the core (um)           Channel
==============  =======================  ==========  ===========================  ==========
staging         2 x fakeram7_64x256      south       0 to 91.5                    25 um
contexts        2 x fakeregfile_128x64   north       0 to 28.7                    12 um
translation     4 x fakeram_256x64       north       33.8 to 130.7, two pairs     14 um
templates       4 x fakeram_256x128      south       147.6 to 248.5, two pairs    16 um
==============  =======================  ==========  ===========================  ==========

The translation ways start at the scaled 30 um of the table, or 2 um east of the contexts if that is further.
The templates start at the scaled 131 um, and always east of the last translation way, so that no macro
stands opposite a template: 84 um of template and any other macro would leave less than 33 um of core height.
The stage stops if the templates do not fit in the core width. Between the tops of the templates and the
translation ways lies a band of 41.6 um, through which the east region joins the west band.

Keep-outs and taps
------------------

Every macro has a halo of 1 um on each side, in which rows are cut, so no standard cell is placed there. The
pin channels keep rows of 10 to 23 um between the halos, for the registers and hold buffers at the macro pins.

Tap cells (``TAPCELL_ASAP7_75t_L``) end every row piece and repeat every 50 um in each row, offset by 25 um
between neighbouring rows. No point of a row is then more than 25 um from a tap, within the kit's 30 um rule.
Short row pieces beside macros are where a tap is most easily lost, so the stage measures every row piece and
stops if any point lies over 30 um from a tap.

Pins
----

Pins are placed in windows on their edge, horizontal pins on M4 and M6 and vertical pins on M5, at least two
tracks apart. Windows follow the macros, so they move with the core size.

======================================  ======  ======================================================  =====
Interface                               Edge    Window                                                  Pins
======================================  ======  ======================================================  =====
clk, ref_clk, rst_n, ref_rst_n          west    4 um, from 1 um above the staging pair                  4
AXI4 read master (``m_axi_``)           west    from 5 um above the staging pair to 1 um below the      604
                                                contexts (80.2 um)
IOMMU (``iommu_``)                      north   30 um, from 2 um east of the translation ways           132
descriptor link (``desc_``)             east    the whole edge, 2 um from each corner                   531
doorbell link (``db_``)                 east    shared with the descriptor link                         66
configuration (``cfg_``)                south   the western half of the gap between staging and         70
                                                templates, 2 um from each
scan (``scan_``)                        south   the eastern half of that gap                            35
======================================  ======  ======================================================  =====

The AXI window of 80.2 um holds 835 slots on M4 and 626 on M6 at two tracks apart, for 604 pins. The east
edge of 163 um holds 597 pins in over 2,900 slots, and the IOMMU window 312 slots on M5 for 132 pins. The pin placer
puts the descriptor and doorbell pins between y = 26.8 and 123.1 um, next to the logic that
drives them (run r11; the Integration document lists every interface's span).

The pins are frozen with the outline. The pin placer drew them in these windows up to release 1.2, and since
then the floorplan stage places every signal pin at its shape in release 1.2's abstract
(``tests/cases/release_1_2_abstract_pins.txt``, set as ``FROZEN_PINS``), so that the NIC's top keeps its wiring
when the netlist changes. It stops on a port without a frozen pin and on a frozen pin that is not a port. The
pin placer would have moved 1,316 of the 1,442 signal pins for the RTL of commit 371cc03 (run r28).

Clock entry
-----------

The clock enters from the NIC spine at the southwest corner, which the staging pair covers, so ``clk``,
``ref_clk`` and the two resets stand on the west edge just above it, 49 to 53 um from the corner. Most flops
and the 14 macro clock pins lie far to the east and north of this point. The clock tree is built later, but
its aim is fixed here. The insertion delay at the slow corner is at most 350 ps, the figure that the
neighbouring blocks balance against. The registers on port paths are to be clocked between 320 and 350 ps at
the slow corner, that is near 350 ps within 30 ps. The constraints count port budgets from the mean clock
arrival at the registers, so sign-off follows the tree, while the neighbours rely on this figure. Both are
checked once the tree exists. The trunk and tree built from this point are described in the clock tree
document (Clocking).

Power grid
----------

The grid (``flow/2_pdn.tcl``) runs on M1 to M7. The M7 straps are the block's supply pins, and the macros'
M4 supply pins are met by the M5 straps that run across them.

=====  ==========  ========  ===============  ======================================================
Layer  Direction   Width     Pitch of a pair  Use
=====  ==========  ========  ===============  ======================================================
M1     along rows  0.018 um  0.540 um         rails on the cell rows, VDD and VSS in turn
M2     along rows  0.018 um  0.540 um         rails over those of M1
M5     vertical    0.120 um  5.4 um           straps 0.072 um apart, also across the macros' M4 pins
M6     horizontal  0.288 um  5.4 um           straps 0.096 um apart
M7     vertical    0.544 um  10.8 um          straps 0.352 um apart, the supply pins of the block
=====  ==========  ========  ===============  ======================================================

The M6 to M7 vias are arrays with a cut pitch of 0.078 um, since the default arrays break the V6 cut spacing
of 45 nm. The stage checks that every supply pin of every cell and macro is on its net and that each net is
one connected grid.

Routing layers
--------------

Signals route on M2 to M7. The clock nets above the last buffer level route on M4 to M7, and the clock trunk
on M6 and M7 alone, with double width and spacing. M1 carries the cells' pins and the rails. Nothing is drawn
above M7.

Global routing (``flow/7_1_groute.tcl``) stops on any overflow that its rounds leave. On the current netlist
its first routes were 8,997 tracks short and the rounds left none. The layers were used from 11.5 % (M2) to
23.4 % (M4 and M6). The tightest place lay over the first template slice, at 119 % of what detailed routing
can fill, and 2.6 % of the die stood above 100 %. The macros block M1 to M4 only, so the 512-bit path from the
west edge to the east edge can pass over them on M5 to M7 as well as through the channels. Detailed routing
(``flow/7_2_droute.tcl``) finished with no violation.

Scan
----

After the floorplan, every flop outside the synchronizers is replaced by its scan twin (``SDFHx1`` to
``SDFHx3``). These have a QN output only, so each chain inverts at every stage. The reset synchronizers
(``sync_reset``) and the timer's toggle synchronizer (``sync_bit``) stay plain flops outside the chains, so no
chain starts or ends on a synchronizer. After global placement the flops of ``clk`` are split by place into
four columns, and each column into four parts, all with equal counts. Each part becomes a chain that runs north
through its western half and back south through its eastern half, so that it starts and ends near its scan
ports on the south edge. Chain 16 holds the flops of ``ref_clk``. Once the clock tree stands, the tree stage orders
each chain again by clock leaf, keeping its flops and both ends: the chain visits the leaves in the order in which
it first reached them, and the flops of a leaf from the one nearest the previous flop onwards. Neighbours on
different leaves need hold buffers on the shift path, and their links fell from 11,342 to 1,846 (run r17).
``scan_en`` reaches every scan flop and clock gate through a buffer tree.

===========  ============  =================================
Chains       Clock         Flops (current netlist)
===========  ============  =================================
0 to 15      clk           1,118 or 1,119 each
16           ref_clk       1 (the timer toggle)
===========  ============  =================================

Spare cells
-----------

From release 2.0 the base carries spare cells, so that a later change of function, the write-permission rule of
the next stepping first, can be made in metal and vias alone and keep every base-layer mask. The flow inserts
them after global placement (``flow/spares.tcl``, settings in ``flow/settings.tcl``), before the chains are
stitched, and every later stage treats them as placed cells. Every name starts ``spare_``.

A gate group holds what a metal-only patch maps onto: ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``,
``XOR2x1``, two ``INVx1``, ``BUFx2`` and ``BUFx4`` (two strengths), the hold delay cell ``HB1xp67`` and a tie
cell ``TIELOx1``, all in the LVT flavour at the smallest size that the placer's pin access allows. Every gate
input hangs on the group's tie net, outputs are open, and gates and tie cells are ``dont_touch``, so that no
repair of the flow sizes, buffers or removes them. A spare flop (``SDFHx1``) takes the tie net on its data input,
``clk`` on its clock and ``scan_en`` on its scan enable, and is left free, so that the tree builder hangs it on a
leaf that is there already and the chains take it like any other flop.

Kinds and places:

- The field: a group at each point of a 25 um grid over the core, or at the free place nearest it within half
  the pitch. A trial global route of the placed logic gives each gcell's use of M2 to M4, the layers that a
  metal-only change routes on, and no group takes a gcell above 70 % of their tracks (17,454 of 141,252 gcells
  of 0.57 um were above in the layout of run r25). Macros with their halo, and the span between each port
  and the registers on its net, are kept out too, so that no spare stands between a port register and its pin.
  Where a placeable point is left farther than 45 um (Manhattan) from a complete group, most of all in the
  crowded pin channels between the translation ways, a group goes at the free place nearest that point. The
  field had 68 groups of 10 gates and a tie cell in run r25.
- Dense groups where the known change lands: each region is centred on the registers of the change's cone and
  stands within the change's reach of 40 um. ``hit`` at the translation cache's third stage (its error, valid
  and replay registers and the fault event), between the translation ways and the template tops, in the band
  where the patch of release 1.1 put most of its cells (run r21); ``status`` at the STATUS register of
  ``u_cfg_decoder``; ``read`` at the read path of STATUS bit 3, where the change meets the latest base signal of
  its cones, and where the cone of the permission fault event ends; ``descriptor`` at the status field of the
  descriptor lanes, on its way east. Each is sized from a trial match of the patch against the base with spares,
  counted after mapping onto the groups' kinds (50 gates and 2 flops), at twice the gates that its cone took and
  never fewer than the 27 cells of the release 1.1 patch. Spare flops stand only in the dense groups, two each in
  ``hit``, ``status`` and ``read``.
- Taps: the write-permission bit of each translation way (``rd_out[2]``) is stored since the first revision and
  read by no base logic, so its pin sits unrouted in a pin channel whose wiring can leave no way out on M2 to M4.
  A ``BUFx2`` just below the channel gives each bit a wire that a change branches from.

.. list-table:: Spare cells of run r25 (``checks/spare_report.py`` on the routed DEF)
   :header-rows: 1

   * - Region
     - Groups
     - Cells
     - Area
   * - field
     - 68
     - 748
     - 64.44 um2
   * - hit
     - 3
     - 33, 2 of them flops
     - 3.30 um2
   * - status
     - 7
     - 69, 2 of them flops
     - 5.83 um2
   * - read
     - 3
     - 32, 2 of them flops
     - 3.22 um2
   * - descriptor
     - 3
     - 31
     - 2.48 um2
   * - tap
     - 4
     - 4
     - 0.29 um2
   * - all
     - 88
     - 917, 84 of them tie cells
     - 79.56 um2

The spares are 1.22 % of the placed standard cells and 0.64 % of their area. The largest distance from a
placeable point of the core (1 um grid) to the centre of the nearest complete free group is 45.9 um, at
(103.6, 168.6) um beside the north macros; the report allows the field's 45 um and 1 um for legalization.

The tree stage fails if a spare flop is the latest sink or lies outside the span of the port registers
(Clocking, section Spare flops). ``make spare-report`` writes the report by kind and region, their area, share
and largest distance, and fails on a spare with a floating input (``tests/cases/spare_floating_input.py``) and on
a region of the plan left without its group (``tests/cases/spare_region_missing.py``); ``make spare-report-case``
runs both.

Checks
------

``checks/floorplan_check.tcl`` holds the placed design and the flow settings to these targets: utilization at
the floorplan of 52 % within 0.5 %, an aspect ratio of 1.6, no row or cell in a macro halo, every pin on its
edge and the clocks and resets within 60 um of the southwest corner, every macro upright, on its edge and
paired with its pins facing, nothing above M7 with the supply pins on M7, and 16 chains in ``clk`` and one in
``ref_clk`` that cover every scan flop, hold no synchronizer and end at their scan outputs, with ``scan_en`` to
every scan enable through a tree of at most 128 loads a net. Each case in ``tests/cases/floorplan_*.tcl``
breaks one target on the placed design, and the check must report it.

``make layout-checks`` runs the same check on the routed layout, where every target above still holds, together
with ``checks/cells_check.tcl``, which holds SLVT cells to at most 35 % of the standard cells and reports the
layout's own utilization (55.4 % with the repair and clock buffers, fill left out), and the clock check of the
clock tree document. ``make layout-check-cases`` runs the bad cases ``tests/cases/clock_*.tcl`` and
``tests/cases/cells_*.tcl`` on the routed layout.
