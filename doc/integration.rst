Integration
===========

The proxy command generator (``pcg``) is hardened as one flat ASAP7 block of 270.27 x 170.10 um with twelve SRAM
macros, and the NIC places it twice, once for each 400G port. Both instances take the same views. The block runs
on ``clk`` at 943 ps (1.06 GHz) and on the 100 MHz ``ref_clk``. It reads work requests over an AXI4 read master on
its west edge, asks the IOMMU on its north edge, sends descriptors and doorbells to the transport engine on its
east edge, and takes configuration packets and scan on its south edge. Its ports, registers and protocols are
given in the Interface document. With one expander lane it sends at most one descriptor every two cycles, and the
testbench's workload run measures 500 descriptors per 1,000 cycles (run r13).

For each revision the hand-off is the layout (GDS), an abstract (LEF), timing models at the slow, typical and fast
corners (Liberty), the routed netlist (Verilog) with its parasitics (SPEF), and the constraints of the modes
``func`` and ``shift`` (SDC). The base revision is the layout that run r13 built from commit d30e735 on the RTL
frozen at commit 1688712, and run r13 signed it off (SIGNOFF PASS, 30 checks passed). It is the layout of runs r07
to r11 with a ``BUFx6f`` in place of the ``BUFx10`` at the ``clk`` pin, chosen by the latency trim once the
extraction gave the via cuts their resistance. Only that buffer and its two nets differ, so cells, pins and scan
chains are those of run r11. Release 1.0 (commit 8f6771c) rebuilt this layout from a clean checkout in run r16,
with the same cells and sign-off figures, and signed off both revisions. The figures below come from run r13
unless they name another run. The ECO revision takes the same place with the same pins and outline (section ECO
revision).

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
stage's parasitics (``u_doorbell_batcher.g_queue[88].count[5]`` for ``clk`` and ``u_ref_reset/stage2`` for
``ref_clk`` in run r16), so they apply to the block's own netlist and never to an instance of its timing model.
The parasitics must be read before the constraints. Until run r16 the sessions read them after, and the
written budgets of ``clk`` counted from ``u_queue_poller.g_credit_group[14].g_counter[2].count_q[0]``, whose
clock arrives 2.75 ps ahead of the routed mean (run r15).

In ``shift`` the reference register of ``clk`` sits behind a clock gate. OpenSTA passes no edge through a clock
gate whose test enable is held at 1, so a top timed in OpenSTA sees no clock at that register, and the shift
budgets that count from it go untimed there. Such a top should read the project's ``constraints/pcg_shift.sdc``
instead, which picks its reference among the registers that do get a clock.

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
     - the project's constraints read-back (``checks/sdc_readback.py``, ``make sdc-check``), for ``func`` only.
       It reads the hand-off netlist and SPEF at the slow corner in OpenROAD twice, once with the written SDC and
       once with the project's constraints. It requires no warning while the written file is read, the same
       clocks, each reference register within 0.5 ps of its clock's mean arrival, and the same setup and hold
       slack within 2 ps at every port and at every data pin of a register or macro (56,822 pins). Budgets that
       count from the register of run r15 fail it (``tests/cases/sdc_reference_early.py``). The sign-off reads
       the project's constraints, not the written ones.

For these notes the hand-off folder of run r13 was read once more in OpenROAD. The netlist linked with the SPEF and
both SDC files, and no name in them went unmatched. 59 drivers have no parasitics, all of them with nothing to
load: the 25 unread inputs ``iommu_rsp_data[63:39]``, 28 unused read bits of the translation ways and six
full-adder carry outputs. The abstract and the three models read without error. The abstract and both SDC files
were the same files as in run r11, byte for byte. In run r16 the SDC files changed in their reference registers
only. No figure of the models has been compared with the block's own
timing.

.. list-table:: Delays in the timing models of run r13, at zero input transition and the smallest load, the later of
   rise and fall (ps)
   :header-rows: 1

   * - Arc
     - FF
     - TT
     - SS
   * - ``clk`` tree, earliest to latest sink
     - 190.3 to 222.0
     - 234.6 to 272.0
     - 315.9 to 366.4
   * - ``clk`` to ``desc_valid``, early and late
     - 275.8, 378.6
     - 349.1, 475.4
     - 478.3, 646.0
   * - ``clk`` to ``m_axi_arvalid``, early and late
     - 297.6, 354.6
     - 379.3, 447.8
     - 523.3, 608.6
   * - ``ref_clk`` tree
     - 10.2 to 10.5
     - 13.1 to 13.4
     - 18.6 to 18.9

The models carry the 5 % derates of the functional constraints, so their early and late figures lie further apart
than the tree's midway arrivals in section Clocks. Outputs that are constant (``db_data[63:17]``,
``m_axi_araddr[5:0]``, ``m_axi_arburst``, ``m_axi_arlen[7:3]``, ``m_axi_arsize``) have no arc, and the inputs
without a setup arc are the two clocks, ``scan_en`` and the unread ``iommu_rsp_data[63:39]``.

Outline and pins
----------------

The die is 270.27 x 170.10 um (45,973 um2) and the core 268.11 x 167.94 um, 1.08 um in from every side (run r13).
The abstract's origin is the die's southwest corner. It blocks M1 to M7 over the whole outline, so the top routes
across the block on M8 and M9 only and reaches the pins at the edge. Signal pins are small shapes on the die edge
(0.084 x 0.024 um on M4, 0.024 x 0.084 um on M5, 0.069 x 0.032 um on M6).

.. list-table:: Signal pins by interface, abstract of run r13 (the same file as in runs r07 to r11)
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
figures assume that edge. The insertion grows with the slew at the pin (in the slow model of run r13 from
351.2 ps at a sharp edge to 383.7 ps at 320 ps), so ``clk`` must arrive with an edge at least as sharp as a
``BUFx4_ASAP7_75t_R`` gives.

Insertion delay
~~~~~~~~~~~~~~~

``checks/clock_check.tcl`` measures the tree on the routed DEF with the finish stage's SPEF, the parasitics that the
hand-off carries and the sign-off reads. A sink is a register or macro clock pin. The midway arrival lies halfway
between the early and the late arrival, which with the symmetric 5 % derates is the tree without on-chip variation
and is what the neighbours balance against. The derated columns give the earliest early and the latest late arrival.

.. list-table:: Clock check on the layout of run r13
   :header-rows: 1

   * - ``clk``
     - SS, midway
     - SS, derated
     - FF, midway
     - FF, derated
   * - earliest sink (``u_template_store.u_slice3.u_ram``, clock pin)
     - 311.9 ps
     - 289.1 ps
     - 191.6 ps
     - 178.2 ps
   * - latest sink (``u_descriptor_link.sent_entry[15]``)
     - 348.7 ps
     - 376.6 ps
     - 211.4 ps
     - 227.7 ps
   * - spread
     - 36.8 ps
     - 87.5 ps
     - 19.8 ps
     - 49.5 ps
   * - mean of the 17,913 sinks
     - 331.7 ps
     -
     - 202.2 ps
     -
   * - port registers (2,093), range
     - 324.2 to 348.7 ps
     -
     - 195.7 to 211.4 ps
     -
   * - port registers, mean
     - 332.2 ps
     -
     - 204.4 ps
     -
   * - earliest port register
     - ``u_translation_cache.g_entry[0].request[84]``
     -
     - ``u_cfg_decoder.out_skid_data[19]``
     -

At the slow corner the check holds the latest sink to 350 ps, the spread to 80 ps and the port registers to 320 to
350 ps. The fast corner is reported only. The latest late arrival at FF, 227.7 ps, is that of
``u_descriptor_link.skid_data[326]``.

At each corner the sign-off's own extraction of run r13 matched the hand-off SPEF byte for byte except for the date
and the divider character in the header, so the project's check and the sign-off read the same parasitics. The
sign-off takes the mean over the registers with the macros left out.

.. list-table:: Sign-off's clock figures, run r13
   :header-rows: 1

   * - Corner
     - Mean arrival at the registers
     - Latest port register (``u_descriptor_link.sent_entry[15]``)
     - Largest distance of a port register from the mean (2,109 registers, limit 47.2 ps)
   * - SS
     - 331.7 ps
     - 348.7 ps
     - 17.0 ps
   * - TT
     - 248.5 ps
     - 260.3 ps
     - 11.8 ps
   * - FF
     - 202.2 ps
     - 211.4 ps
     - 9.2 ps

The latest port register lies 1.3 ps inside the 350 ps that the neighbours balance against. The project's check
holds that limit, and the sign-off judges the port registers only against their own mean.

The timing models give the tree as clock tree path arcs on ``clk``. At an input slew of 0 the rising arcs are:

.. list-table:: Clock tree path arcs, hand-off models of run r13
   :header-rows: 1

   * - Model
     - Minimum
     - Maximum
   * - slow
     - 297.7 ps
     - 351.2 ps
   * - typical
     - 225.0 ps
     - 262.2 ps
   * - fast
     - 184.5 ps
     - 213.4 ps

The maxima lie near the midway arrivals of the latest sinks, not near the derated ones. Whether the models carry
the 5 % derates has not been established.

Port registers against the neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers, not from the ``clk`` pin. At the slow
corner that mean is 331.7 ps in the sign-off of run r13, and the neighbours clock their port registers at 350 ps
from the same spine. A neighbour's edge therefore comes 18.3 ps after the edge from which this block's budgets
count. For a path between the block and a neighbour at the slow corner this means:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup
     - Hold
   * - into the block, launched by a neighbour
     - the neighbour's clock-to-output and the wire must fit in the input budget less 18.3 ps
     - 18.3 ps more margin than the minimum input delay of 0 assumes
   * - out of the block, captured by a neighbour
     - 18.3 ps more than the output budget
     - the wire and the neighbour's hold time must cover 18.3 ps more than the minimum output delay of 0 assumes

The neighbours' 350 ps is a slow-corner figure. At the typical and fast corners their own arrivals must be compared
with 248.5 ps and 202.2 ps. A top that is timed with the block's models, or with its netlist and SPEF, sees every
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

Timed in OpenROAD for these notes, the hand-off netlist, SPEF and functional constraints of run r13 leave this
slack inside the block against each budget. Setup is at the slow corner and hold at the fast one, each with the path that sets it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, inputs
     - Setup, outputs
     - Hold, inputs
     - Hold, outputs
   * - AXI4 read master
     - +73.5 ps (``m_axi_arready``)
     - +142.5 ps (``m_axi_arvalid``)
     - +7.1 ps (``m_axi_rvalid``)
     - +66.8 ps
   * - IOMMU
     - +44.9 ps (``iommu_req_ready``)
     - +142.6 ps (``iommu_rsp_ready``)
     - +12.3 ps
     - +54.8 ps
   * - descriptor link
     - +65.8 ps (``desc_ready``)
     - +196.7 ps (``desc_valid``)
     - +5.7 ps (``desc_credit_data``)
     - +53.2 ps
   * - doorbell link
     - +38.8 ps (``db_ready``)
     - +196.3 ps (``db_valid``)
     - +26.0 ps
     - +55.5 ps
   * - configuration
     - +139.6 ps (``cfg_in_valid``)
     - +188.9 ps (``cfg_out_valid``)
     - +8.0 ps
     - +55.9 ps
   * - scan, in ``func``
     - +274.4 ps
     - +229.3 ps
     - +7.0 ps
     - +54.0 ps

The ready inputs have the least setup room, because they pass control logic before their first register
(``db_ready`` reaches ``u_doorbell_batcher.scan_queue`` through 16 cells). The sign-off's worst setup path of run
r13 is the same one, at +37.3 ps, 1.5 ps below the table's figure on the same parasitics, a difference not traced.
The worst setup paths to the handshake outputs start at the core reset synchronizer, whose output gates them
(Interface, section Resets). Input hold rests on the 2,657 hold buffers behind the input ports (run r12) and keeps
5.7 ps at the fast corner, so data from a neighbour that changes before the block's reference edge (202.2 ps after
``clk`` at FF) eats into that margin.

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
943 ps, and run r13 found 308.6 ps at the slow corner for ``rst_n``.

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
in functional operation and 1 while the chains shift. It reaches the 17,896 scan flops and the 387 clock gates
(18,283 pins, at most 64 on a net, run r13) through a buffer tree, and as the gates' test enable it opens every
gate.

.. list-table:: Chains of run r13
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 2, 4, 6, 8, 10, 12, 14
     - ``clk``
     - 1,118
     - same polarity
   * - 3, 5, 7, 9, 11, 13, 15
     - ``clk``
     - 1,119
     - inverted
   * - 16
     - ``ref_clk``
     - 1 (``u_batch_timer.toggle``)
     - inverted

ASAP7's scan flops (``SDFHx1`` to ``SDFHx4``) have an inverting output only, and each chain runs from one flop's
``QN`` to the next flop's ``SI``, so every stage inverts. A bit leaves a chain inverted once for each flop it
passed, and the values loaded into the flops of a chain alternate in polarity. The polarities in the table come
from tracing the hand-off netlist of run r13, in which repair added buffers but no odd number of inverters on any
scan path. The scan shift simulation of run r13 shifted a pseudo-random stream through all 17 chains of the routed
netlist and found each stream delayed by its chain's length (``SCAN PASS``). It learns each chain's polarity rather
than checking it. The six synchronizer flops stay out of the chains.

In ``shift`` both clocks run at 10 ns, ``scan_en`` is held at 1, and the chain ends have 3,000 ps budgets. The
uncertainty and derates are those of ``func``. Run r13 signed off ``shift`` with +770.4 ps of setup slack and
+657.7 ps of recovery slack at SS, and +4.3 ps of hold at FF. In ``func``, ``scan_en`` is held at 0. No mode
times a change of ``scan_en``, so the tester must let it settle between shift and capture.

Power and IR drop
-----------------

The sign-off's power check of run r13 gives 100.2 mW at TT on the testbench's workload run, with ``clk`` at 943 ps.
Of this, 77.7 mW is the macros' (what their Liberty states plus 3 mW for each SRAM), 5.3 mW the clock's and 1.7 mW
leakage. The macro share makes the total an estimate. At 0.70 V it is about 143 mA on each rail.

.. list-table:: Static IR drop, run r13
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

- the hold slack at FF of run r13, +4.3 ps, whose worst path ends at a translation way's input
  (``u_translation_cache.u_way0.u_ram``)
- the setup slack of every path into or out of a macro, among them the translation compare path (the worst setup
  path of run r13, from ``db_ready`` at +37.3 ps, touches no macro)
- the internal figures of the slow and fast models, such as the slow model's minimum period of 895.7 ps
- the power of 100.2 mW and the IR drops of 1.26 % and 1.12 %

The macros also have no layout in the GDS. LVS takes them as black boxes with their LEF pins, and DRC sees only
those pins.

ECO revision
------------

The ECO revision adds the write-permission rule (Interface, section Write permission). A hit on an entry without
write permission, for a receive request, sends the request as an error descriptor with status 2 in byte 63 and sets
``STATUS.PERMISSION_FAULT`` (bit 3, cleared by writing 1). Nothing else at the ports changes.

The revision is made on the base's routed database. Pins, outline, clock tree, macros and power grid are those of
the base, so the abstract, the pin tables and the supply straps above hold for it, and it takes the base's place in
the NIC. Its two new registers, ``u_translation_cache.permission_fault_event`` and
``u_cfg_decoder.status_permission_fault``, hang on existing clock leaf nets and join existing scan chains. A chain
that takes one of them grows by one flop and so changes its polarity. Each new flop joins one of the shortest
chains of its clock, so the chains stay within one flop of each other. Its
sign-off configuration freezes the ports, pins, pin order, outline and clock tree against the base's routed DEF
and allows at most 150 cells added and 300 moved.

``make handoff`` writes its views to ``$(BUILD)/eco/flow/handoff`` with the same sessions as the base's and the
base's model constraints. It then compares the ECO revision's abstract with the base's
(``checks/abstract_compare.py``), which must find the same pins and outline.

On the layout of run 14 (``runs/r14_eco.rst``) the patch added 24 cells (13 gates, 2 flops, 4 inverters and 5
repair buffers), removed 5 and moved none. The new flops joined chains 6 and 10, which now hold 1,119 flops each,
on the leaf nets ``clknet_leaf_169`` and ``clknet_leaf_173``. The project's clock check gives the same tree as the
base's: 17,915 sinks from 311.9 to 348.7 ps at SS, mean 331.8 ps, skew 36.8 ps, port registers 324.2 to 348.7 ps.
The flow's timing of that layout is +32.2 ps of setup at SS and +4.9 ps of hold at FF.

Release 1.0 built the ECO revision again from a clean checkout (run r16, ``runs/r16_release.rst``) with the same
24 cells added, none moved and the same chains. Its sign-off gave SIGNOFF PASS with 30 checks passed, setup
+35.4 ps at SS and hold +4.3 ps at FF, and its abstract matched the base's outline and its 1,444 pins with 1,592
shapes.

Open items
----------

- The margins that the ECO revision keeps are small. In run r13 the latest sink of ``clk`` is 1.3 ps under
  350 ps, the earliest port register 4.2 ps over 320 ps, and hold at FF has 4.3 ps, an estimate.
- The written ``shift`` constraints are read back by no check, and a top that times them in OpenSTA loses the
  shift budgets of ``clk`` (section How the views are made). The views check compares the models' corners with
  each other, and no figure of the models has been compared with the block's own timing.
- The block's hold margin at FF (+4.3 ps in run r13) is smaller than what the top's own wires and clock at the
  boundary can take from it. Hold into, out of and inside the block should be judged by flat timing at the top, with
  the block's netlist and SPEF, and not from the timing models alone.
- The macros have typical views only and no layout. LVS traced the GDS's metal to the cells' pins, because the kit
  has no LVS deck. In run r13 the DRC deck ran on 101 of the die's 504 windows and did not judge 54,341 markers in
  16 rules that stock blocks also break.
- No mode times a change of ``scan_en``, and shift is constrained at 10 ns only.
- The chains are stitched by place before the tree exists, which costs 5,752 hold buffers on scan paths. Ordering
  them by clock leaf (run r12) cut that to 919 but lost setup and insertion margin, and was not kept.
- The Interface document states that every input is registered at the boundary, while the ready inputs pass
  control logic before their first register (section Port budgets).
