Integration
===========

The proxy command generator (``pcg``) is hardened as one flat ASAP7 block of 270.27 x 170.10 um with twelve SRAM
macros, and the NIC places it twice, once for each 400G port. Both instances take the same views. The block runs
on ``clk`` at 943 ps (1.06 GHz) and on the 100 MHz ``ref_clk``. It reads work requests over an AXI4 read master on
its west edge, asks the IOMMU on its north edge, sends descriptors and doorbells to the transport engine on its
east edge, and takes configuration packets and scan on its south edge. Its ports, registers and protocols are
given in the Interface document. With one expander lane it sends at most one descriptor every two cycles, and the
testbench's workload run measures 500 descriptors per 1,000 cycles (run r21, as in release 1.0).

For each revision the hand-off is the layout (GDS), an abstract (LEF), timing models at the slow, typical and fast
corners (Liberty), the routed netlist (Verilog) with its parasitics (SPEF), and the constraints of the modes
``func`` and ``shift`` (SDC). Release 2.1 is run r28, ``make signoff`` on a clean clone of commit 834f216. Its RTL
mends the layout of a fetch and the poll stamp (Interface, sections Reads on the AXI port and Queue context), so
both revisions are laid out again: their GDS, netlists, parasitics and models change, while the outline, the pins
and their shapes are those of release 1.2, which the floorplan now places from release 1.2's abstract. The
sections below give run r28's figures where they name it; a figure that names an earlier run was measured on the
layouts of that release. Release 2.0 gives the base spare cells and makes the ECO revision a change of M1 to
M4 and their vias on them (section ECO revision); its GDS, netlists, parasitics and models change, while its pins,
their shapes and the outline are those of release 1.2. Release 1.2 is run r24, ``make signoff`` on a clean clone of commit 54d4c25. Its
layout and views are those of release 1.1 but for the timing models, which carry stated margins (section Timing
models against flat timing), and it reads the hand-off as the NIC's top would: flat with two copies in a context
top (section Flat timing in the NIC), the reset assertion (section Resets) and the window of ``scan_en`` (section
Scan). Release 1.1 is run r22, ``make signoff`` on a clean clone of commit 47c056e with the
RTL frozen at commit 1688712 as before. Its base revision is the layout that run r18 first built. The tree stage
orders the scan chains by clock leaf, hold is repaired at the fast corner to 6 ps (10 ps at the SRAM data inputs)
with the kit's delay cells among the buffers, and every session that repairs or reports timing reads the
constraints after the parasitics. Runs r21 and r22 rebuilt that layout with the same reference registers, the
same latency trim and the same sign-off figures as run r18 (74,236 cells, 12,355.1 um2, setup +48.9 ps at SS, hold
+8.6 ps at FF). The sign-off gave SIGNOFF PASS with 30 checks passed for both revisions in both runs, and in run
r22 every check of the project passed. Run r21, on commit ead6b8e, reported one bad case of the ECO revision's
constraints read-back as a miss (section ECO revision). The hand-off files of run r22 are those of run r21 byte for
byte, but for the dates in the headers of the SPEF and the GDS, so the figures below, measured on run r21's files,
hold for release 1.1. Release 1.0 is commit 8f6771c, run r16, on the layout of run r13, whose
chains were stitched by place and whose hold was repaired to 5 ps. Both releases have the same outline and pins,
and the abstract of run r21 is that of release 1.0 byte for byte (section Outline and pins). The figures below come
from run r21 unless they name another run, and a figure that equals release 1.0's says so. The ECO revision takes
the same place with the same pins and outline (section ECO revision).

Hand-off views
--------------

``make handoff`` writes the views of the base revision to ``$(BUILD)/flow/handoff`` and those of the ECO revision to
``$(BUILD)/eco/flow/handoff``, under the same file names. ``make signoff`` writes the base's views before it runs
the sign-off.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Made from
   * - ``pcg.gds``
     - layout with the cells merged
     - the routed DEF and the kit's cell layouts, merged by KLayout (``flow/stream.py``)
   * - ``pcg.lef``
     - abstract
     - the routed database, by ``write_abstract_lef -bloat_occupied_layers``
   * - ``pcg_slow.lib``, ``pcg_typical.lib``, ``pcg_fast.lib``
     - timing models
     - the routed database and its SPEF under the functional constraints without drivers, by
       ``write_timing_model``
   * - ``pcg_func.sdc``, ``pcg_shift.sdc``
     - constraints of each mode
     - the project's constraints read on the routed database and written back by ``write_sdc``
   * - ``pcg.v``
     - routed netlist
     - the finish stage (``flow/8_finish.tcl``)
   * - ``pcg.spef``
     - parasitics
     - the routed DEF, extracted in OpenROAD with the platform's via cut resistances (``flow/extract.tcl``)

.. list-table:: Corners of the timing models
   :header-rows: 1

   * - Model
     - Standard cells
     - Macros
   * - slow
     - SS, 0.63 V, 100 C
     - typical view (0.70 V, 25 C), derated by 10 %
   * - typical
     - TT, 0.70 V, 25 C
     - typical view, derated by 10 %
   * - fast
     - FF, 0.77 V, 0 C
     - typical view, derated by 10 %

How the views are made
~~~~~~~~~~~~~~~~~~~~~~

``flow/views.tcl`` writes one view per session, and make runs it once for each of ``abstract``, ``slow``,
``typical``, ``fast``, ``func`` and ``shift``. Each session reads the routed database with the cell library of a
single corner (the slow one for the abstract and for the constraints) and the macros' typical views. A session with
several corners loaded would give the fast model the slow clock-to-output, which is why no two views share one.

The timing models are written from the functional constraints with ``set_driving_cell`` removed (``model.sdc``,
which make derives from ``constraints/pcg_func.sdc``). A driving cell in the constraints would be folded into every
arc from an input, and the top adds the delay of its own driver, so it would be counted twice. Loads, derates,
uncertainty and port budgets stay as they are. Each of these sessions marks the clock tree as built and reads the SPEF of the
finish stage, so the port budgets resolve against the register nearest the mean clock arrival, as they do in
sign-off. The models carry the tree on ``clk`` as minimum and maximum clock tree path arcs (section Clocks).

The two SDC files are the project's constraints of each mode, with their drivers, read in the same way and
written back. They name the reference registers of the port budgets, chosen at the slow corner on the finish
stage's parasitics (``u_queue_poller.g_credit_group[11].g_counter[6].count_q[1]`` for ``clk`` and
``u_batch_timer.toggle`` for ``ref_clk`` in run r21, ``u_doorbell_batcher.g_queue[88].count[5]`` and
``u_ref_reset/stage2`` in release 1.0), so they apply to the block's own netlist and never to an instance of its
timing model. The parasitics must be read before the constraints. Until run r16 the sessions read them after, and
the written budgets of ``clk`` counted from ``u_queue_poller.g_credit_group[14].g_counter[2].count_q[0]``, whose
clock arrives 2.75 ps ahead of the routed mean (run r15).

In ``shift`` most registers of ``clk``, the reference register among them, sit behind clock gates that the mode
holds open. The kit's slow libraries give the falling arc of each ``ICG`` cell from ``CLK`` to ``GCLK`` the condition
``(ENA) + (!ENA * SE)``. With ``SE`` held at 1 that condition is true, and OpenSTA then disables the unconditional
rising arc between the same pins, so no rising edge passes the gate. A top timed in OpenSTA must therefore read the
``ICG`` cells without that condition, as the sign-off does. Then every register of ``clk`` has a clock in ``shift``,
and the written shift SDC gives the same slack as the project's constraints.

The GDS holds the twelve macros as empty cells named after their masters, since the kit ships no layout for them.
The netlist and SPEF are copies of the finish stage's. One extraction, with the kit's single set of RC rules,
serves every corner.

What read the views back
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Read-back of the base revision's views
   :header-rows: 1

   * - View
     - Read back by
   * - GDS
     - the sign-off's DRC and LVS checks, which read the finish stage's GDS. The hand-off copy is the same file,
       byte for byte.
   * - netlist
     - the scan shift simulation through the 17 chains (``SCAN PASS``). It reads the finish stage's netlist, and
       the hand-off copy is the same file, byte for byte. The sign-off's timing, equivalence and gate-level checks
       read a netlist that they write from the routed DEF, not this file.
   * - SPEF
     - the project's clock check, together with the routed DEF. The sign-off extracts the layout again in the
       same way and does not read it.
   * - abstract
     - the project's views check (``checks/views_check.py``), which holds its 1,442 signal pins and their
       directions to the netlist's ports and the three models, and the abstract compare of the two revisions
   * - timing models
     - the views check, which requires the same pins and arcs in all three models and every clock-to-output and
       clock tree delay in the order fast, typical, slow (1,436 delays at the smallest transition and load). A fast
       model written with the slow corner loaded fails it (``tests/cases/views_fast_from_slow.py``).
   * - SDC
     - the project's constraints read-back (``checks/sdc_readback.py``, ``make sdc-check``), for both modes. For
       each mode it reads the hand-off netlist and SPEF at the slow corner in OpenROAD twice, once with the written
       SDC and once with the project's constraints, with the clock gates' condition removed as described under
       How the views are made. It requires no warning while the written file is read, the same clocks, each
       reference register within 0.5 ps of its clock's mean arrival, and the same setup and hold slack within 2 ps
       at every port and at every data pin of a register or macro. Budgets that count from the register of run r15
       fail it in ``func`` (``tests/cases/sdc_reference_early.py``), and a shift SDC that stops the clock at every
       clock gate fails it in ``shift`` (``tests/cases/sdc_gates_stopped.py``). The sign-off reads the project's
       constraints, not the written ones.

For these notes the hand-off folder of run r21 was read once more in OpenROAD at the slow corner, the netlist with
the SPEF and each SDC file in a session of its own. The netlist linked with the SPEF and both SDC files without a
warning, and no name in them went unmatched. 59 drivers have no parasitics, all of them with nothing to load: the
25 unread inputs ``iommu_rsp_data[63:39]``, 28 unused read bits of the translation ways and six full-adder carry
outputs, as in release 1.0. The abstract and the three models read without error. Release 1.0's views were built
once more from commit 8f6771c for a comparison. Its layout came out as release 1.0 recorded it (79,698 cells,
SLVT share 3.2 %, the same reference registers, and the project's clock check with the figures of run r16). The
abstract of run r21 is the same file as that one, byte for byte, and both SDC files differ from release 1.0's in
their reference registers only. Release 1.2 compares the models with flat timing and adds margins to them (section
Timing models against flat timing).

.. list-table:: Delays in the timing models of run r21, at zero input transition and the smallest load, the later of
   rise and fall (ps)
   :header-rows: 1

   * - Arc
     - FF
     - TT
     - SS
   * - ``clk`` tree, earliest to latest sink
     - 190.5 to 224.6
     - 235.7 to 272.8
     - 317.4 to 365.3
   * - ``clk`` to ``desc_valid``, early and late
     - 276.9, 390.5
     - 350.4, 501.9
     - 481.0, 698.6
   * - ``clk`` to ``m_axi_arvalid``, early and late
     - 300.9, 356.7
     - 387.3, 457.1
     - 539.2, 635.7
   * - ``ref_clk`` tree
     - 10.2 to 10.4
     - 13.1 to 13.3
     - 18.6 to 18.8

The early and late figures are nominal, one each for the shortest and the longest path (section Timing models
against flat timing). The late arc to ``desc_valid`` is 52.6 ps longer at SS than in
release 1.0. It runs from the core reset synchronizer through the reset gating (Interface, section Resets), whose
buffers came out slower in this layout, and it keeps +143.0 ps against its budget (section Port budgets). Outputs
that are constant (``db_data[63:17]``, ``m_axi_araddr[5:0]``, ``m_axi_arburst``, ``m_axi_arlen[7:3]``,
``m_axi_arsize``) have no arc, and the inputs without a setup arc are the two clocks, ``scan_en`` and the unread
``iommu_rsp_data[63:39]``.

Outline and pins
----------------

The die is 270.27 x 170.10 um (45,973 um2) and the core 268.11 x 167.94 um, 1.08 um in from every side (run r21,
as in release 1.0). The abstract's origin is the die's southwest corner. It blocks M1 to M7 over the whole outline,
so the top routes across the block on M8 and M9 only and reaches the pins at the edge. Signal pins are small shapes
on the die edge (0.084 x 0.024 um on M4, 0.024 x 0.084 um on M5, 0.069 x 0.032 um on M6).

.. list-table:: Signal pins by interface, abstract of run r21 (the same file as in release 1.0)
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Pins (in, out)
     - Span along the edge (um)
   * - AXI4 read master (``m_axi_``)
     - west
     - M4 (359), M6 (245)
     - 604 (521, 83)
     - 53.96 to 133.93
   * - clocks and resets
     - west
     - M6 (3), M4 (1)
     - 4 (4, 0)
     - 51.98 to 52.88
   * - IOMMU (``iommu_``)
     - north
     - M5
     - 132 (66, 66)
     - 133.84 to 163.69
   * - descriptor link (``desc_``)
     - east
     - M4 (297), M6 (234)
     - 531 (18, 513)
     - 26.77 to 123.08
   * - doorbell link (``db_``)
     - east
     - M4 (37), M6 (29)
     - 66 (1, 65)
     - 75.15 to 111.18, among the descriptor pins
   * - configuration (``cfg_``)
     - south
     - M5
     - 70 (35, 35)
     - 113.96 to 120.59
   * - ``scan_in``
     - south
     - M5
     - 17 (17, 0)
     - 120.78 to 145.07
   * - ``scan_out``
     - south
     - M5
     - 17 (0, 17)
     - 136.04 to 138.35
   * - ``scan_en``
     - south
     - M5
     - 1 (1, 0)
     - 146.60

Positions are pin centres measured from the die's southwest corner, as y on the west and east edges and as x on
the north and south edges. The 1,442 signal pins and the two supply nets make the abstract's 1,444 pins.

Release 1.1 changed neither the pins nor the outline. ``diff`` finds no difference between the abstract of run r21
and that of release 1.0 built again from commit 8f6771c, and ``checks/abstract_compare.py`` finds the same outline
and the same 1,444 pins with 1,592 shapes. A top that placed release 1.0 takes release 1.1 in the same place.

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are the block's M7 straps, 25 of each, 0.544 um wide and running the full height of the die.
They stand in pairs at a pitch of 10.8 um, ``VSS`` at x = 2.808 + 10.8 n um and ``VDD`` at x = 3.704 + 10.8 n um
(n = 0 to 24). Below them the grid runs on M6, M5, M2 and M1 (Floorplan, section Power grid), and M5 straps meet
the macros' M4 supply pins inside the block. The top connects to the straps from M8 and must reach every one of
them (section Power and IR drop).

Clocks
------

.. list-table:: Clock and reset pins, west edge
   :header-rows: 1

   * - Pin
     - Layer
     - y (um)
   * - ``clk``
     - M6
     - 51.98
   * - ``rst_n``
     - M6
     - 52.75
   * - ``ref_rst_n``
     - M4
     - 52.81
   * - ``ref_clk``
     - M6
     - 52.88

The four pins stand within 0.9 um of each other just above the staging pair, near the southwest corner, where the
NIC spine delivers the clocks. The tree of ``clk`` runs from there along a trunk to the middle of the block
(Clocking). The constraints drive every input, ``clk`` included, with a ``BUFx4_ASAP7_75t_R``, and the insertion
figures assume that edge. The insertion grows with the slew at the pin (in the slow model of run r21 from
349.8 ps at a sharp edge to 382.4 ps at 320 ps), so ``clk`` must arrive with an edge at least as sharp as a
``BUFx4_ASAP7_75t_R`` gives.

Insertion delay
~~~~~~~~~~~~~~~

``checks/clock_check.tcl`` measures the tree on the routed DEF with the finish stage's SPEF, the parasitics that the
hand-off carries and the sign-off reads. A sink is a register or macro clock pin. The midway arrival lies halfway
between the early and the late arrival, which with the symmetric 5 % derates is the tree without on-chip variation
and is what the neighbours balance against. The derated columns give the earliest early and the latest late arrival.

.. list-table:: Clock check on the layout of run r21
   :header-rows: 1

   * - ``clk``
     - SS, midway
     - SS, derated
     - FF, midway
     - FF, derated
   * - earliest sink (``u_template_store.u_slice3.u_ram``, clock pin)
     - 313.4 ps
     - 290.6 ps
     - 192.4 ps
     - 179.0 ps
   * - latest sink
     - 347.1 ps
     - 375.2 ps
     - 212.8 ps
     - 229.3 ps
   * - spread
     - 33.7 ps
     - 84.6 ps
     - 20.4 ps
     - 50.3 ps
   * - mean of the 17,913 sinks
     - 332.4 ps
     -
     - 203.1 ps
     -
   * - port registers (2,093), range
     - 323.1 to 346.6 ps
     -
     - 195.7 to 212.5 ps
     -
   * - port registers, mean
     - 332.9 ps
     -
     - 205.2 ps
     -
   * - earliest port register
     - ``u_axi_read_master.head_data_q[41]``
     -
     - ``u_queue_poller.g_credit_group[14].g_counter[7].count_q[5]``
     -

At the slow corner the check holds the latest sink to 350 ps, the spread to 80 ps and the port registers to 320 to
350 ps. The fast corner is reported only. The latest sink at SS is ``u_doorbell_batcher.g_queue[136].count[5]``,
both midway and late. At FF the latest midway arrival is that of ``u_doorbell_batcher.flush_limit[4]`` and the
latest late arrival that of ``u_descriptor_link.skid_data[326]``. These are the figures of run r18 (Clocking,
section Targets). Release 1.0 had its latest sink at 348.7 ps and its earliest port register at 324.2 ps.

At each corner the sign-off's own extraction of run r21 matched the hand-off SPEF byte for byte except for the date
and the divider character in the header, so the project's check and the sign-off read the same parasitics. The
sign-off takes the mean over the registers with the macros left out.

.. list-table:: Sign-off's clock figures, run r21
   :header-rows: 1

   * - Corner
     - Mean arrival at the registers
     - Latest port register
     - Largest distance of a port register from the mean (2,109 registers, limit 47.2 ps)
   * - SS
     - 332.4 ps
     - 346.6 ps (``u_descriptor_link.sent_entry[15]``)
     - 14.2 ps
   * - TT
     - 249.3 ps
     - 259.5 ps (``u_descriptor_link.credit_valid``)
     - 10.2 ps
   * - FF
     - 203.1 ps
     - 212.5 ps (``u_descriptor_link.credit_valid``)
     - 9.4 ps

The latest port register lies 3.4 ps inside the 350 ps that the neighbours balance against (1.3 ps in release
1.0). The project's check holds that limit, and the sign-off judges the port registers only against their own mean.

The timing models give the tree as clock tree path arcs on ``clk``. At an input slew of 0 the rising arcs are:

.. list-table:: Clock tree path arcs, hand-off models of run r21
   :header-rows: 1

   * - Model
     - Minimum
     - Maximum
   * - slow
     - 299.3 ps
     - 349.8 ps
   * - typical
     - 226.1 ps
     - 260.8 ps
   * - fast
     - 185.4 ps
     - 215.0 ps

The maxima lie near the midway arrivals of the latest sinks, not near the derated ones. Whether the models carry
the 5 % derates has not been established.

Port registers against the neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers, not from the ``clk`` pin. At the slow
corner that mean is 332.4 ps in the sign-off of run r21, and the neighbours clock their port registers at 350 ps
from the same spine. A neighbour's edge therefore comes 17.6 ps after the edge from which this block's budgets
count. For a path between the block and a neighbour at the slow corner this means:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup
     - Hold
   * - into the block, launched by a neighbour
     - the neighbour's clock-to-output and the wire must fit in the input budget less 17.6 ps
     - 17.6 ps more margin than the minimum input delay of 0 assumes
   * - out of the block, captured by a neighbour
     - 17.6 ps more than the output budget
     - the wire and the neighbour's hold time must cover 17.6 ps more than the minimum output delay of 0 assumes

The neighbours' 350 ps is a slow-corner figure. At the typical and fast corners their own arrivals must be compared
with 249.3 ps and 203.1 ps. A top that is timed with the block's models, or with its netlist and SPEF, sees every
port register's own arrival and needs none of this bookkeeping. The offsets matter where budgets are split by hand.

Port budgets
------------

Each interface has one budget for its inputs and outputs, counted from the mean clock arrival. An input's maximum
delay is the time outside the block from that edge to the pin, and an output's is the time that the outside needs
after the pin before the next edge. Minimum delays are 0. The functional budgets are those of the locked limits, and sign-off
holds the constraints to them. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF,
so the top must drive no weaker and load no heavier.

.. list-table::
   :header-rows: 1

   * - Interface
     - ``func`` (ps)
     - ``shift`` (ps)
     - Inside the block in ``func`` (ps)
   * - AXI4 read master
     - 470
     - 470
     - 445
   * - IOMMU
     - 500
     - 500
     - 415
   * - descriptor and doorbell links
     - 375
     - 375
     - 540
   * - configuration
     - 425
     - 425
     - 490
   * - ``scan_in[15:0]``, ``scan_out[15:0]``, against ``clk``
     - 300
     - 3,000
     - 615
   * - ``scan_in[16]``, ``scan_out[16]``, against ``ref_clk``
     - 300
     - 3,000
     - 9,672
   * - ``scan_en``
     - 300, held at 0
     - held at 1
     -
   * - ``rst_n``, ``ref_rst_n``
     - 943 from the pin to the synchronizer, no hold check
     - the same
     -

The room inside the block is the period less the 28 ps of setup uncertainty and the budget. In ``shift`` the
functional ports keep their budgets, because the port registers shift with the chains.

Timed in OpenROAD for these notes, the hand-off netlist, SPEF and functional SDC of run r21 leave this slack inside
the block against each budget. Setup is at the slow corner and hold at the fast one, each with the path that sets
it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, inputs
     - Setup, outputs
     - Hold, inputs
     - Hold, outputs
   * - AXI4 read master
     - +86.5 ps (``m_axi_rvalid``)
     - +116.2 ps (``m_axi_rready``)
     - +11.4 ps (``m_axi_rvalid``)
     - +62.5 ps
   * - IOMMU
     - +48.6 ps (``iommu_req_ready``)
     - +127.1 ps (``iommu_rsp_ready``)
     - +20.3 ps
     - +49.6 ps
   * - descriptor link
     - +57.8 ps (``desc_ready``)
     - +143.0 ps (``desc_valid``)
     - +16.7 ps (``desc_credit_valid``)
     - +49.7 ps
   * - doorbell link
     - +57.7 ps (``db_ready``)
     - +143.3 ps (``db_valid``)
     - +28.2 ps
     - +51.9 ps
   * - configuration
     - +110.9 ps (``cfg_in_valid``)
     - +183.0 ps (``cfg_in_ready``)
     - +14.7 ps
     - +51.6 ps
   * - scan, in ``func``
     - +286.2 ps
     - +217.1 ps
     - +9.1 ps
     - +49.9 ps

The valid and ready inputs have the least setup room, because they pass control logic before their first
registers (Interface, section Valid and ready inputs). The worst is ``iommu_req_ready``, which reaches the skid
buffer of the IOMMU request register through seven gates and three buffers. The sign-off's worst setup path of run
r21 is the same one, at +48.9 ps. The project's constraints, which the sign-off reads, give 0.35 ps more setup
slack than the written SDC at every valid and ready input on the same netlist and parasitics (1.41 ps on release
1.0's views). The read-back allows 2 ps, and the cause of the difference has not been traced. The worst setup
paths to the handshake outputs start at the core reset synchronizer, whose output gates them (Interface, section
Resets).

Hold is repaired at the fast corner, where it is least. The same views give at each corner:

.. list-table:: Worst hold slack, run r21
   :header-rows: 1

   * - Endpoints
     - SS
     - TT
     - FF
   * - registers behind the functional inputs
     - +40.9 ps
     - +21.5 ps
     - +11.4 ps
   * - first flops of the chains, from ``scan_in`` in ``func``
     - +34.0 ps
     - +17.0 ps
     - +9.1 ps
   * - outputs
     - +106.6 ps
     - +71.1 ps
     - +49.6 ps
   * - every endpoint, sign-off
     - +23.5 ps
     - +14.8 ps
     - +8.6 ps

The worst functional input is ``m_axi_rvalid`` at every corner. Input hold rests on the 1,301 hold buffers and
delay cells behind the input ports (``8_final_hold_buffers.rpt`` of run r21), against 2,657 buffers in release
1.0. Release 1.0's views, built again from commit 8f6771c and timed in the same way, keep about the same at FF
(+11.4 ps at ``desc_credit_data[6]``). Data from a neighbour that changes before the block's reference edge
(203.1 ps after ``clk`` at FF) eats into that margin.

The flow repairs hold at FF to 6 ps at every endpoint and to 10 ps at the SRAM data inputs, and the limits of
release 1.1 require at least 6 ps of hold slack at FF in sign-off. A top that times the block flat, with its
netlist, SPEF and constraints, can rely on those 6 ps inside the block and at its port registers. The top's own
clock at the neighbours, its wires and its uncertainty then decide how much of the margin a boundary path keeps,
so hold across the boundary must be judged in that flat timing and not from the models alone.

Flat timing in the NIC
----------------------

``make flat-timing`` times both copies of the block flat, as the NIC's top would, with the hand-off netlist of a
revision linked twice (``u_port0``, ``u_port1``) into a context top and each copy's SPEF read with
``read_spef -path``. It runs OpenSTA at SS, TT and FF in ``func`` and ``shift`` for both revisions, and beside each
flat session a session of the block alone under its own constraints. The context is a test input of the project
(``tests/cases/nic_context.py``, which writes the top's netlist and the parasitics of its own nets), and its
constraints are the NIC's (``tests/cases/nic_context_func.sdc`` and ``_shift.sdc``): ``clk`` at 943 ps, or 10 ns in
``shift``, 28 ps and 8 ps of uncertainty, the 5 % derates and the macros' 10 %, and the reset and crossing
exceptions of the block for each copy.

.. list-table:: The context top
   :header-rows: 1
   :widths: 25 75

   * - Part
     - How it is built, and why
   * - clock spine
     - From the ``clk`` port at the southwest corner, a ``BUFx16f`` every 200 um of M7, and for each copy a drop
       and a tap buffer that drives the copy's ``clk`` pin 2 um away. The neighbours' chain takes the same net
       through a small first stage, so that the edge at the pin (9.9 ps at SS, 5.6 ps at FF) is sharper than the
       ``BUFx4`` driving cell of the block's constraints gives (16.6 ps and 7.8 ps).
   * - neighbour registers
     - One ``DFFHQNx1`` for every port bit of each copy, 1,435 on ``clk`` and 2 on ``ref_clk``. They are clocked
       from the copy's own ``clk`` pin net through eight stages of ``BUFx16f`` on 45 um of M6 (as the block's own
       trunk) and a tree of three levels, 350.1 ps after the pin at SS (midway between early and late arrival),
       258.9 ps at TT and 208.1 ps at FF. The chain scales with the corner as the block's tree does not quite:
       the block's registers sit at 328.1, 246.5 and 201.1 ps. ``ref_clk`` has no insertion cap, so its two
       neighbours hang on one buffer at its pin net.
   * - boundary paths
     - A ``BUFx4`` drives each input pin over 2 um, and a ``BUFx2`` receives each output over 20 um of M4 (4 fF
       with its pin, the load of the constraints). For setup, that cell is given the delay that puts the input's
       arrival at the pin the budget after the copy's mean clock arrival (counted from the late arrival at the
       pin, whose derates the common path gives back), and the output's required time the budget before the
       next; the 5 % derate on that delay is divided out. For hold, the cell keeps its own delay with the shortest
       wire. So setup across the boundary is judged against the budgets, and hold at a close neighbour.
   * - parasitics
     - Every net of both copies is annotated from the block's SPEF, joined at the copies' pins to the top's own
       nets. The drivers without parasitics (1,626 flat, 59 in the block alone) all drive nothing: unread port bits
       (``iommu_rsp_data[63:39]``), outputs of cells left open, and the neighbours' unused outputs.

The boundary figures come from path reports, in which OpenSTA removes the clock reconvergence pessimism of each
path. For each copy, interface, direction and check, the session asks for the worst path from the neighbour
registers of the inputs (the input ports in the block alone) or into those of the outputs, then for the worst of the
bits not yet listed, until three bits are listed. Each listed path is therefore the worst through its own bit, and
the worst of each group is written out in full beside the figures (``flat_slow_func_paths.rpt`` and so on). Next to
each path the session writes the bit's slack as read at its pins: at an input's driver with the reconvergence credit
off and the copy's own credit at its spine tap added back (23.1 ps for ``u_port0`` and 40.1 ps for ``u_port1`` at
SS, 16.7 and 30.0 ps at FF), and at an output's neighbour register. Read with the credit on, OpenSTA gave the driver
pin the credit of another path, and up to 52 ps more slack than the worst path through it.
``checks/flat_compare.py`` lists every path whose pin figure lies more than 0.5 ps from it, with the cause. On
release 1.2's views the 2,448 paths of the reports (both revisions, three corners, both modes, 204 paths each)
agree with their pin figures within 0.003 ps, so the comparison lists none.

The run fails where a net with a load lacks parasitics, where a copy's clock is not propagated or its registers'
mean arrival differs from the block alone by more than 5 ps, where the edge at a copy's pin is slower than the
constraints assume, where the neighbours at SS lie more than 2 ps from 350 ps, where a report is missing or
incomplete, where a group read at the pins has no path report or its ranks are incomplete, where a line does not
parse, where hold inside a copy is negative at SS or FF, and where a boundary path misses setup at SS or hold at SS
or FF. TT is reported. Its bad cases (``make flat-timing-case``) are a copy's SPEF with three nets of
``u_core_reset`` removed, clocks left ideal, a missing report, the path reports of a copy's ``desc`` inputs removed,
and a path line without its pin figure. The figures below are of the base revision in ``func`` (run r23, on
release 1.1's views), and both copies read alike; the ECO revision's differ by at most 1.2 ps but for its own setup
inside (+38.4 ps at SS), and ``shift`` gives the same hold. The path reports on release 1.2's views give the same
boundary figures to 0.1 ps.

.. list-table:: Flat timing of the two copies against the block alone, runs r23 and r24
   :header-rows: 1

   * - Figure (ps)
     - SS alone
     - SS flat
     - TT alone
     - TT flat
     - FF alone
     - FF flat
   * - mean clock arrival at the registers, from the pin
     - 329.8
     - 328.1
     - 247.5
     - 246.5
     - 201.7
     - 201.1
   * - worst hold inside a copy (scan inputs)
     - +23.5
     - +23.5
     - +14.8
     - +14.8
     - +8.6
     - +8.6
   * - worst setup inside a copy (registers)
     - +61.3
     - +61.3
     - 
     - 
     - 
     - 
   * - inputs, worst setup (``iommu_req_ready``)
     - +49.0
     - +78.1
     - +159.4
     - +181.6
     - +220.4
     - +237.5
   * - inputs, worst hold (``scan_in[6]``)
     - +34.6
     - +154.9
     - +17.4
     - +95.4
     - +10.0
     - +63.7
   * - outputs, worst setup (``m_axi_rready`` at SS, ``iommu_rsp_ready`` else)
     - +115.7
     - +89.0
     - +216.8
     - +196.7
     - +267.6
     - +252.2
   * - outputs, worst hold (``desc_data`` at SS and TT, ``iommu_req_data[61]`` at FF)
     - +106.0
     - +43.4
     - +70.7
     - +27.5
     - +48.8
     - +19.4

Hold inside each copy is the same flat as alone, to the hundredth of a picosecond, at every corner. The copy's
launch and capture clocks share the path from the spine through the copy's pin, and the copy's own tree is the
same netlist and SPEF, so only a slower edge at the pin could move it; the spine's edge is sharper, which takes
1.7 ps off the mean arrival at SS. A top with a slower edge at the pin must judge its own flat timing, since the
4 to 6 ps seen on other blocks come from there.

Across the boundary the flat figures differ from the block's own constraints in a known way. The constraints take
the budgets from the clock arrival at one reference register, late at the capture of an output and late at the
launch of an input in OpenSTA, about 26 ps after the mean arrival at SS. The context takes them from the mean, as
the budgets are defined, so inputs read about 29 ps better and outputs about 27 ps worse at SS. Hold is judged
against real neighbours: inputs keep 63.7 ps or more at FF, since a neighbour launches 7.0 ps after the copy's mean
arrival and through its own clock-to-output and driver, and outputs keep 19.4 ps, since the neighbour captures
7.0 ps after the copy's mean arrival and the wire is short. The top can rely on these figures where its neighbours
are clocked within a few picoseconds of 350 ps after the pin at SS (208 ps at FF) and its wires are no shorter. A
neighbour clocked later than that must be timed flat, since output hold shrinks by every picosecond of delay.

Timing models against flat timing
---------------------------------

The timing models hold full tables for setup and hold over the slew of ``clk`` and of the data pin, so they follow
the edge that a top gives ``clk``. Their setup and hold values already carry the block's 5 % derates, while the
clock-to-output arcs are nominal: each output has a late arc and an early one (the group with an ``sdf_cond``),
which OpenSTA keeps side by side. No boundary path passes a macro's own arc. The clock tree path arcs serve latency
reports only. The reset inputs have setup arcs counted from the clock at the internal registers. A top reads the
models by one rule, which ``tests/cases/nic_context_model.sdc`` writes out:

- the top's 5 % derates on the models' cell delays, and none on their checks (``set_timing_derate -cell_check 1.0``);
- ``clk`` propagated to the models' pins, with the edge that the top gives it;
- the resets under the same bound as flat, 943 ps from the pin with the clock latency ignored.

``make model-check`` times the context top with each corner's model in place of each copy under that rule, with
the neighbours' delays of the flat session of the same corner, and compares the slack of every boundary bit and
each reset with flat timing, at SS, TT and FF in ``func`` for both revisions. The models stand for ``func`` only,
since they are written with ``scan_en`` held low. A model must not read more than 1 ps more optimistic than flat
timing at any port. As written, the models read up to 3.0 ps too well on output hold (``desc_data[199]`` at SS),
because their early arcs take the last stage at a lumped load, and their reset arcs about 300 ps too well against
a bound that ignores the clock latency. ``flow/model_margin.py`` therefore writes two stated margins into the
hand-off models: every early clock-to-output arc 6 ps earlier, and the maximum tree delay of the reset's clock
added to each reset arc. A model that carries no margin line fails the comparison. Release 1.2 wrote the arcs 4 ps
earlier; on release 2.0's layout ``cfg_out_data[30]`` then read 1.11 ps too well in output hold at SS (its arc 5.1 ps
late), and with 6 ps no port reads more than 0.75 ps more optimistic than flat timing on either revision (run r25:
``scan_in[2]``, hold at TT).

.. list-table:: Models against flat timing, base revision with margins (ECO revision within 0.05 ps), runs r23 and r24
   :header-rows: 1

   * - Corner
     - Most optimistic bit
     - Most pessimistic input
     - Most pessimistic output
     - ``rst_n``, model against flat
   * - SS
     - +0.61 ps (``scan_in[6]``, hold)
     - 5.55 ps (``desc_credit_valid``, hold)
     - 4.46 ps (``scan_out[10]``, hold)
     - 596.5 against 648.3 ps
   * - TT
     - +0.50 ps (``scan_in[6]``, hold)
     - 3.58 ps (``desc_ready``, hold)
     - 4.30 ps (``m_axi_araddr[59]``, hold)
     - 704.0 against 741.4 ps
   * - FF
     - +0.46 ps (``scan_in[2]``, hold)
     - 2.66 ps (``iommu_rsp_valid``, hold)
     - 4.08 ps (``desc_data[238]``, hold)
     - 759.7 against 793.0 ps

Pessimism above 5 ps stands at ``rst_n`` (51.8 ps at SS, 37.3 ps at TT, 33.3 ps at FF), from the tree delay that
the margin adds, and at two valid inputs at SS, ``desc_credit_valid`` (5.55 ps) and ``iommu_rsp_valid`` (5.16 ps).
Their hold tables stand a constant 5.8 and 5.1 ps (falling data, 6.1 and 4.9 ps rising) above the worst path that
OpenSTA times on the block alone with the same netlist, parasitics, derates and edges, at every pair of clock and
data edges compared (0 and 0, 5 and 20, 80 and 80 ps). The clock and data arrivals at the copy's pins, the capture
register's library hold time and the reconvergence credit at the spine tap agree with flat timing within 0.25 ps,
so the constant comes with the tables as the layout tool writes them, and the pessimism stays listed.
``ref_rst_n`` reads 1.0 to 1.8 ps pessimistic. The check's bad cases are a model whose hold checks read 5 ps better,
a model with the clock port's driving cell counted into every arc (25 ps, which ``write_timing_model`` has been seen
to count on ASAP7 when the constraints keep ``set_driving_cell``; the layout tool's writer gave the same model with
and without them, so a script stands in for such a model), and the model as written without its margins. Each fails
on hold. A top that reads the models by the rule above can rely on them to within 1 ps of flat timing at every port;
it must still time the block flat where its own neighbours' clocks or wires differ from the context's.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Asserted alone
   * - ``rst_n``
     - ``clk``, everything but the timer's toggle
     - The block stops every transfer at once and comes back empty after release, with a sweep of the translation
       cache. The reference domain keeps running.
   * - ``ref_rst_n``
     - ``ref_clk``, the timer's toggle and the two flops of its reset synchronizer
     - No tick reaches the core, so doorbells flush on count only. Core registers and counts are kept, and
       timeouts resume after release.

Each reset enters through its own synchronizer (``u_core_reset``, ``u_ref_reset``), which asserts asynchronously
and releases on the second rising edge of its clock after the pin rises. The logic behind the synchronizer resets
synchronously, so the domain's clock must run while its reset is low. A pulse of any length holds the synchronized
reset over two clock edges at least. The constraints bound the path from each reset pin to its synchronizer at
943 ps, and run r21 found 311.4 ps at the slow corner for ``rst_n`` (308.6 ps in release 1.0).

The assertion reaches the eight valid and ready outputs through the synchronizer's clear pin, which OpenSTA times
only with its preset and clear arcs enabled, and which neither the sign-off nor the block's constraints time. ``make
reset-check`` enables them and measures the delay from ``rst_n`` to each output, alone and flat in the context top
(section Flat timing in the NIC), at SS, TT and FF on both revisions, and fails if an output has no path through
the clear arc or its maximum exceeds 943 ps. Its bad cases are the arcs left disabled and a reset buffer slowed by
1,000 ps. In run r23 the maximum at SS is 725.3 ps alone and 734.5 ps flat (``desc_valid``, 20 um of wire further),
and the minimum at FF 262.0 ps alone and 274.2 ps flat (``iommu_req_valid``); the ECO revision is within 0.1 ps. On
release 2.0's layout (run r25) the maximum at SS is 735.7 ps alone and 745.0 ps flat on the base (``db_valid``), and
784.6 ps alone and 793.8 ps flat on the ECO revision, whose spares hung branches on the reset's buffer tree. On
release 2.1's layout (run r28) it is 652.2 ps alone and 661.2 ps flat (``desc_valid``) on both revisions, 586.0 ps
at most alone at the AXI and IOMMU outputs of the ECO revision, and the minimum at FF is 249.7 ps alone
(``iommu_rsp_ready``). The Interface (section Resets) gives the figures of each
output of release 1.2. With the arcs enabled, the block's own constraints
would count each output's budget against the 943 ps of the reset ports and miss by up to 186 ps, which is why the
delay is judged from the pin.

The release is timed in the same sessions as recovery and removal at the clear pins of ``u_core_reset``, with the
reset exceptions taken out for that report: recovery leaves 931.3 ps at SS and removal misses by 126.8 ps at SS
(108.3 ps at FF) when ``rst_n`` rises at the edge of ``clk`` at the pin, since the reset's buffer tree reaches the
clear pins (316 ps at SS) before the clock reaches those flops (355 ps). A top that releases ``rst_n`` on ``clk`` must release it between 126.8 ps after an edge
and 11.7 ps before the next to have it taken on the second edge; any other release is safe and may be taken one
edge later. The clocked paths from the synchronizer's second flop to the outputs meet the port budgets alone (setup
+115.7 ps at SS, hold +111.9 ps at FF) and the neighbours flat.

From the cycle in which ``rst_n`` falls until release, the block drives ``m_axi_arvalid``, ``m_axi_rready``,
``iommu_req_valid``, ``iommu_rsp_ready``, ``desc_valid``, ``db_valid``, ``cfg_in_ready`` and ``cfg_out_valid`` low and
ignores ``desc_credit_valid``. After release the registers hold their reset values, the active bitmap is empty,
every doorbell count is zero, and a sweep clears the translation cache in 256 cycles, during which no lookup
starts. No SRAM is reset, so contexts and templates keep their contents. A word offered in the first cycle after
release is taken as soon as the block raises the matching ready.

``rst_n`` resets the block together with its partners, so that no transaction survives it on either side. The top
must reset each partner with the same signal:

.. list-table::
   :header-rows: 1

   * - Partner
     - What it must do on ``rst_n``
   * - AXI4 fabric and memory
     - drop every read in flight, since the block reuses any ID after release and would take an old beat as the
       answer to a new read
   * - IOMMU
     - drop every request in flight, since an old answer would be matched against the tag of a new request
   * - transport engine
     - drop descriptors, doorbells and credit returns in flight, so that no transfer completes across the reset
   * - configuration source and response receiver
     - restart at a packet boundary, since a data word kept through the reset would be decoded as a header, and
       drop a partial response

Software quiesces the block before a core reset. ``CONTROL.DRAIN`` stops new fetches and index reads, and
``STATUS.IDLE`` shows when nothing is outstanding.

Scan
----

The scan ports are ``scan_en``, ``scan_in[16:0]`` and ``scan_out[16:0]``, all on the south edge. ``scan_en`` is 0
in functional operation and 1 while the chains shift. It reaches the 17,902 scan flops, six of them spare flops,
and the 387 clock gates (18,289 pins, at most 64 on a net, run r25) through a buffer tree, and as the gates' test
enable it opens every gate.

.. list-table:: Chains of run r25 (the floorplan and scan check of the routed layout)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - ``scan_out`` against ``scan_in``
   * - 0, 4, 8
     - ``clk``
     - 1,118
     - same polarity
   * - 1 to 3, 5 to 7, 9 to 15
     - ``clk``
     - 1,119
     - inverted
   * - 16
     - ``ref_clk``
     - 1 (``u_batch_timer.toggle``)
     - inverted

The six spare flops of the base stand in the chains of ``clk`` like any other flop, ordered by their clock leaf,
and the ECO revision keeps the base's chains: two of the spare flops there hold its new registers.

ASAP7's scan flops (``SDFHx1`` to ``SDFHx4``) have an inverting output only, and each chain runs from one flop's
``QN`` to the next flop's ``SI``, so every stage inverts. A bit leaves a chain inverted once for each flop it
passed, and the values loaded into the flops of a chain alternate in polarity. The polarities in the table come
from the chain lengths, since no link between two flops, nor between a port and a chain end, passed an odd
number of inverters when the hand-off netlist of run r21 was traced; the netlists of release 2.0 were not traced
again. The scan shift simulation shifts a pseudo-random stream through all 17 chains of the routed netlist and
finds each stream delayed by its chain's length (``SCAN PASS: 17 chains, longest 1119 flops`` in run r25, on both
revisions). It learns each chain's polarity rather than checking it. The six synchronizer flops stay out of the
chains.

In ``shift`` both clocks run at 10 ns, ``scan_en`` is held at 1, and the chain ends have 3,000 ps budgets. The
uncertainty and derates are those of ``func``. Run r21 signed off ``shift`` with +654.8 ps of recovery slack at SS
from ``rst_n``, the worst setup-side figure of the mode, +778.4 ps on the timer's crossing, +6,573.7 ps on the
worst chain path, and +8.6 ps of hold at FF on a shift path. Release 1.0 gave +657.7 ps of recovery, +770.4 ps of
setup and +4.3 ps of hold. In ``func``, ``scan_en`` is held at 0.

The change of ``scan_en`` between shift and capture is timed by ``make scan-enable-check`` in sessions that leave
it free, at SS and FF on both revisions, to every scan enable pin of the flops and every test enable of the clock
gates. The tester or the top may change it from 300 ps after a rising edge of ``clk`` at the pin until 400 ps
before the next (Interface, section Scan enable). Hold is worse at SS than at FF here, since the change starts at
the port and the clock reaches the flops latest at SS: it needs 269.1 ps after the edge at SS and 163.8 ps at FF.
Each flop and clock gate is timed against the edges of its own clock at that clock's pin: setup needs 147.6 ps
before the next edge of ``clk`` at SS, and 319.0 ps before the next edge of ``ref_clk`` for the single flop of chain
16, so the window holds whatever the phase between the two clocks (Interface, section Scan enable; release 2.0's
views, run r25). A change at the edge itself fails the check
(``tests/cases/scan_enable_at_edge.tcl``).

Power and IR drop
-----------------

The sign-off's power check of run r21 gives 99.9 mW at TT on the testbench's workload run, with ``clk`` at 943 ps
(100.2 mW in release 1.0). Of this, 77.7 mW is the macros' (what their Liberty states plus 3 mW for each SRAM),
5.3 mW the clock's and 1.6 mW leakage. The macro share makes the total an estimate. At 0.70 V it is about 143 mA
on each rail.

.. list-table:: Static IR drop, run r21 (the same as in release 1.0)
   :header-rows: 1

   * - Rail
     - Drop
     - Share of the 3 % limit
     - Worst point
     - Left for the top
   * - ``VDD``
     - 1.26 % (8.85 mV)
     - 42 %
     - ``u_queue_poller.u_context_bank0.u_ram`` at (5.26, 152.35) um
     - 1.74 % (12.1 mV)
   * - ``VSS``
     - 1.12 % (7.84 mV)
     - 37 %
     - ``u_queue_poller.u_context_bank0.u_ram`` at (5.26, 151.97) um
     - 1.88 % (13.2 mV)

The sign-off's IR check is static, at the workload's power with every SRAM drawing 3 mW, and it holds each net
ideal over all 75 of its pin shapes on M7, that is, along the whole length of all 25 straps. The block's figures
hold only where the top feeds every strap of both nets in that way. Drops add, so the top's own drop from its supply
to the straps must stay within what is left of the 3 % on each rail.

Estimates from the macros' views
--------------------------------

The four macro masters (``fakeregfile_128x64``, ``fakeram_256x128``, ``fakeram_256x64``, ``fakeram7_64x256``) have a
typical view only (0.70 V, 25 C), with a clock-to-output of 218 ps and a setup and hold of 50 ps. Every timing
session loads that view at every corner, derated by 10 % (0.90 early, 1.10 late), so 240 ps of clock-to-output is
used throughout. These figures rest on it and are estimates:

- the hold slack at the SRAM data inputs at FF, +12.1 ps in run r21 at
  ``u_queue_poller.u_context_bank0.u_ram``, which the flow repairs to 10 ps because these views are typical only
  (the worst hold of the block, +8.6 ps, ends at a scan input and touches no macro)
- the setup slack of every path into or out of a macro, among them the translation compare path (the worst setup
  path of run r21, from ``iommu_req_ready`` at +48.9 ps, touches no macro)
- the internal figures of the slow and fast models, such as the slow model's minimum period of 885.5 ps
- the power of 99.9 mW and the IR drops of 1.26 % and 1.12 %

The macros also have no layout in the GDS. LVS takes them as black boxes with their LEF pins, and DRC sees only
those pins.

ECO revision
------------

The ECO revision adds the write-permission rule (Interface, section Write permission). A hit on an entry without
write permission, for a receive request, sends the request as an error descriptor with status 2 in byte 63 and sets
``STATUS.PERMISSION_FAULT`` (bit 3, cleared by writing 1). Nothing else at the ports changes.

From release 2.0 the revision is a change of metal and vias alone on the base's routed database. The base carries
917 spare cells (Floorplan, section Spare cells): a field of 68 gate groups over the whole core, at most 45.9 um
from any placeable point, denser groups at the translation cache's third stage, the STATUS register, its read
path and the descriptor lanes' status field, six spare flops in those groups, and a tap buffer on each
translation way's stored write-permission bit. The patch takes 58 of them: 50 gates (23 inverters, 8 NAND2, 7
NOR2, 6 AOI21, 6 OAI21), 6 ``BUFx4`` on its long nets and 2 spare flops, which stand for
``u_translation_cache.permission_fault_event`` and ``u_cfg_decoder.status_permission_fault``. No cell is added,
removed, resized or moved, and the base's dead gates, fill and tie cells stay where they are. The spare flops hang
on the base's clock leaves and stand in the base's chains, so the clock tree and the chains are those of the base.

Its masks: the change is routed on M1 to M4 and their vias (V1 to V3) alone, and its sign-off configuration
freezes the base layers, the placement, and M5, M6, M7 with V4, V5 and V6 against the base's routed layout, as
well as the ports, pins, pin order, outline and clock tree. A stepping from the base therefore needs new masks for
M1 to M4 and V1 to V3 only; the supply straps, the clock trunk and every wire above M4 are the base's. In run r28
the patch took 64 spares (54 gates, 8 ``BUFx4`` and 2 flops) and routed 104 nets: 51 new nets, 36 base nets that
gained a branch to a new pin and kept their wiring, and 17 spare tie nets that lost the inputs that the patch took;
no other net was freed or routed again. A base signal that a buffer tree carries on several nets is taken from the
copy that reaches the spare first, by its driver's arrival and the wire to the spare, but not from a register's
output or from a copy whose slack the branch could use up. The branches load the base nets they join: the reset
assertion of the ECO revision reads up to 22 ps later than the base's at ``m_axi_rready`` and
``iommu_rsp_ready`` alone, and at most 661.2 ps flat on either revision (section Resets).

The top takes again the GDS, the netlist, the SPEF and the timing models of the revision it places. Pins, their
shapes and the outline are those of release 1.2 on both revisions, and the LEF abstract is unchanged; the
project's abstract compare holds each revision's abstract against release 1.2's pin table
(``tests/cases/release_1_2_abstract_pins.txt``) and the two revisions' against each other.

``make handoff`` writes the ECO revision's views to ``$(BUILD)/eco/flow/handoff`` with the same sessions as the
base's and the base's model constraints.

In run r25 a partial sign-off of the ECO layout (``--only slack``) gave +17.4 ps of setup at SS and +7.4 ps of
hold at FF, and the flow's own timing +17.3 ps at ``u_cfg_decoder.read_value[3]``. Earlier layouts of the same
stage missed setup by 46 to 124 ps, at ``read_value[3]``, at the fault event's register and at
``g_lane[0].u_expander_lane.op_status[1]``, the descriptor's status field 112 um east of the cone (run r25 records
each step). The dense ``read`` group with two spare flops, so that the fault event stands at the end of its cone,
and the earliest copy of the hit signal closed it.

Two rules of the revision cannot be seen at the ports: a fault and a clear of the flag in the same cycle leave it
set, and a page that hits in two ways takes the lower way's write permission. Both are proved on the patched RTL
(``make eco-proofs``; Verification, section Proofs of the two rules), and the routed netlist is proved
equal to that RTL, so the layout keeps them. The flat timing, reset assertion, model comparison and ``scan_en``
window of release 1.2 ran on this revision as on the base, with figures within 1.2 ps of the base's but for its
own setup inside the block.

In release 1.0 (runs r14 and r16, ``runs/r14_eco.rst``) the same patch added 24 cells to the layout of run r13,
its new flops joined chains 6 and 10, and the sign-off gave setup +35.4 ps at SS and hold +4.3 ps at FF.

Open items
----------

- The clock window is narrow on both revisions. In run r28 the latest sink is 2.8 ps under 350 ps and the
  earliest port register 4.0 ps over 320 ps (release 2.0: 0.4 and 4.3 ps); the ECO revision keeps the base's tree.
- The ECO stage is sensitive to the base's layout: on release 2.1's base the rules of release 2.0 missed setup by
  49.0 to 54.6 ps before the stage was changed (run r28).
- The written functional SDC gives 0.35 ps less setup slack at the valid and ready inputs than the project's
  constraints on the same views (section Port budgets), a difference not traced.
- The models read up to 7.3 ps pessimistic in hold at SS at the inputs (``desc_ready``, ``iommu_rsp_data``) and
  9.5 ps at TT (run r28). In release 1.2's views such pessimism was traced to constants in the hold tables that the
  layout tool writes (+5.76/+6.08 and +5.14/+4.90 ps at ``desc_credit_valid`` and ``iommu_rsp_valid``); it is kept
  as pessimism (section Timing models against flat timing) and was not traced again.
- Hold at FF keeps +7.0 ps in sign-off (run r28), above the goal of 6 ps by little, and the SRAM inputs' figure rests on
  typical views. The context top holds it flat, but a top whose neighbours are clocked later than 350 ps after the
  pin at SS, or whose edge at the pin is slower, must judge hold into and out of the block in its own flat timing.
- The block's constraints take the port budgets from a reference register's late arrival, about 26 ps after the
  mean at SS, while the flat timing takes them from the mean; inputs read about 29 ps better flat and outputs
  about 27 ps worse.
- The macros have typical views only and no layout. LVS traced the GDS's metal to the cells' pins, because the kit
  has no LVS deck. In run r21 the DRC deck ran on 101 of the die's 504 windows and did not judge 55,563 markers in
  16 rules that stock blocks also break (54,341 in release 1.0).
- Shift is constrained at 10 ns only.
