Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the requirements and the
plan. They worked concrete cases through it and reported the faults they could show. A second reading of the plan
added cases S1 to S5. Rows A1 to A3 come from changes made during design, reviewed in the same way. Rows B1 to B4
come from a reading of the frozen base revision's layout and records, rows C1 to C4 from a reading of the
functional ECO's plan against the requirements, rows D1 to D8 from a reading of release 1.0 and its hand-off, and
rows Q1 to Q6 from a reading of the plan for release 1.2, which reads the hand-off as the NIC's top reads it, and
rows T1 to T5 from a reading of the plan for release 2.0, which gives the base spare cells and makes the ECO a change
of metal alone, all made in the same way. Rows U1 to U8 record the items of release 2.0 itself and the three items
that the reading of release 1.2 left. Rows V1 to V5 record three faults of the frozen RTL, each shown at the ports
by a failing testbench run, and what the ECO stage and the floorplan needed on the base laid out again with their
mend. Each row gives the failing case, its
severity, the fix now in the specification, and the testbench run (``+test=NAME``) or flow run that covers it. A
row whose run does not exist yet or fails is marked as a miss.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One queue visited every cycle issues an index read each time. Two reads in flight return out of order, the
       older index looks like new work, and 28 requests are fetched twice and 28 lost. Index reads alone could take
       every AR and R cycle.
     - high
     - At most one index read in flight per queue and none while known requests remain, a stale index is ignored,
       fetches have priority on AR and index reads take at most one AR transfer in four while fetches wait.
     - message model; ``index_race``
   * - R2
     - Back-to-back visits to the even bank keep both register file ports busy, so a credit return finds no port and
       is dropped, and a configuration write between a visit's read and write-back is lost.
     - high
     - Credit returns go to counters in flops, folded in at the next visit. The visit pipeline is the only user of
       the context ports, with configuration first, index results second and round-robin third.
     - visit model; ``credits``
   * - R3
     - Each 512-bit line cost a write and a read on both staging macros, so lone requests ran at 500 descriptors per
       1,000 cycles.
     - high
     - One 32-byte slot per macro row, slots interleaved over the two macros with a half swap, index beats kept out
       of staging, cut-through from the R register.
     - ``workload``; ``single``
   * - R4
     - A slot is held from AR issue to dispatch, so 128 slots cover a read latency of at most 142 cycles at 0.9
       descriptors per cycle.
     - medium
     - The specification states the bound ``128 / L`` and the latency of 100 cycles behind the goal.
     - ``workload``; ``long_latency``
   * - R5
     - The fourth request of a four-request burst reaches ``desc_valid`` 9 cycles after its beat.
     - medium
     - The 8-cycle bound holds for a request that meets no other at a shared resource. Cut-through removes the
       staging write and read.
     - ``latency``
   * - R6
     - A miss at the head of dispatch held every other queue for the IOMMU round trip.
     - medium
     - A miss parks its request and holds only the later requests of its queue, in a park buffer of 16 entries.
       Other queues pass while the missing queue has at most 14 requests parked behind the miss, so that one entry
       stays free. A queue with more held requests than that still holds dispatch until its fill, as the
       specification states.
     - message model; ``miss``
   * - R7
     - ``rst_n`` alone with reads and a miss outstanding: new reads reuse IDs whose old beats are still owed, and an
       untagged IOMMU answer fills a wrong frame.
     - high
     - ``rst_n`` resets the block with its partners, IOMMU requests carry a tag that the answer echoes, and the drain
       and idle bits let software quiesce first.
     - ``core_reset``; ``miss`` (stale tag)
   * - R8
     - The first lookup after power-on reads valid bits that nothing wrote.
     - high
     - An invalidation sweep after every core reset and on command; lookups wait for it and answers to earlier
       requests are discarded.
     - ``core_reset`` (first request misses); gate-level runs from random starts
   * - R9
     - Registers behind a closed clock gate miss a synchronous reset, and a late synchronizer lets ports accept
       transfers after ``rst_n`` falls.
     - medium
     - The reset synchronizer asserts asynchronously and stays out of the chains; the synchronized reset gates every
       handshake output and opens every clock gate.
     - ``core_reset`` (no handshake in reset); four-state simulation
   * - R10
     - A configuration write of a context and a credit return for it in one cycle: the later write wipes out the
       other.
     - medium
     - Configuration accesses are visits in the pipeline, and returned credits stay in their counter until a visit
       folds them.
     - visit model; ``credits``
   * - R11
     - The cell estimate left out hold buffers at the macro inputs, port buffers, scan hold buffers and the credit
       counters.
     - medium
     - The first synthesis and placement report the count with that breakdown, and ``LANES`` is set nearest
       50,000.
     - first synthesis and placement record in the runs folder
   * - R12
     - The north-west region could not hold the poller and the register files' hold buffers.
     - low
     - The poller is placed in the west band below the context pair.
     - placement record with the density map
   * - R13
     - The floorplan table overlapped regions, the trunk ran east on a vertical layer, and the register files' second
       clock pins were missed.
     - low
     - Table corrected, trunk on M7 and M6, 14 macro clock pins.
     - floorplan check in CI; clock check, which counts every sink (runs r04 and r05)
   * - S1
     - A miss outstanding during an invalidation: an answer during the sweep is dropped and nothing asks again, so the
       queue hangs; an answer after the sweep restores the old mapping.
     - high
     - Outstanding requests are marked when a sweep starts; a marked answer is discarded whenever it arrives and the
       request is sent again after the sweep with a new tag.
     - message model; ``sweep``
   * - S2
     - A restarted queue takes the producer index and credits of its previous use from a read still in flight.
     - high
     - An index for an inactive queue is dropped; a queue is rewritten only when its pending bit is clear and its
       credits are all back.
     - message model; ``restart``
   * - S3
     - Port delays taken against the block's own tree pass at 230 ps of insertion and then miss by 120 ps in the NIC,
       where the neighbour launches at 350 ps.
     - medium
     - Port budgets count from the mean arrival at the registers, and the port registers' clock is built within
       320 to 350 ps, close to the 350 ps that the neighbours balance against.
     - clock check on the routed tree: port registers at 323.8 to 347.7 ps, mean 333.3 ps (run r05)
   * - S4
     - A core reset within a configuration packet leaves the source offering a data word, which is then decoded as a
       header.
     - medium
     - ``rst_n`` resets the configuration source and response receiver with the block.
     - ``core_reset``
   * - S5
     - An 8-bit credit counter wraps when 256 credits return between two visits, and the queue never sends again.
     - medium
     - At most 255 credits per queue by rule; a sum that would pass 255 is held there and sets a sticky status bit.
     - ``credits``
   * - A1
     - With the three visit sources of the plan, staging slots and IDs free up at a fixed period that can lock to
       the round-robin lap, so a queue is visited only in cycles in which it cannot fetch and starves.
     - medium
     - The first queue that cannot fetch takes a claim and gets a retry visit when slots and an offer are free;
       index reads come from a poll pointer of their own; a fetch waits for all its slots instead of being cut short.
     - ``workload``; visit model with the claim at 2 and 3 queues, whose fairness check fails without the claim,
       and at 3 queues also without the bar on other queues (traces ``model_visit_three_no_claim`` and
       ``model_visit_three_no_bar``)
   * - A2
     - The park buffer of 16 entries (R6) adds 3,346 flops, about 15% of the cell area and 23% more clock sinks,
       mostly under the translation ways, where the latest sinks of the four-entry tree already stood at 349.8 ps
       against the cap of 350 ps. The floorplan, cell counts and runs describe the four-entry design.
     - medium
     - The floorplan is sized again from synthesis and the level laid out anew; the cost is stated in the
       specification. Ten entries would cover the failing case of R6 at half the cost if the cap could not be held.
     - run r07: 79,698 cells routed, insertion 349.0 ps, skew 37.7 ps, port registers within 320 to 350 ps
   * - A3
     - The 16-way pick of a park entry adds logic levels ahead of the translation and template macros: the way
       address goes from 8 to 12 gates and the way enables from 7 to 12, on paths that had 135 to 224 ps of slack
       in the routed four-entry layout and launch 50 ps later than the macros are clocked.
     - medium
     - One-hot selects (and-or over the pick) instead of indexed ones. A registered pick, one cycle ahead, is the
       fallback if the paths miss.
     - run r07: setup +34.9 ps at SS over every path on the flow's extraction
   * - B1
     - Repair after the tree adds 8,245 hold buffers and the routed layout holds 9,447, about 12 % of its cells,
       with no figures on what they serve. 5,752 sit on shift paths between neighbours in a chain, 5,736 of them
       between flops on different clock leaves, since the chains are stitched before the tree exists.
     - low
     - The hold buffers are classified by endpoint in every layout (``flow/hold_report.tcl``) and the requirement
       before repair is reported at the tree stage. Chains ordered by leaf at the tree stage cut the scan hold
       buffers to 919, but the rebuilt layout lost 11.8 ps of setup and 0.5 ps of insertion margin that the ECO
       needs, so it was not kept and the buffers stand.
     - runs r11 and r12
   * - B2
     - The clock check gives arrivals midway between early and late, the tree without the 5 % derates, without
       saying so, and gives nothing at the fast corner or about the parasitics it read. The insertion delay sits
       1 ps under its cap and the port registers 4.1 ps above their floor.
     - low
     - The check states the midway rule, adds the derated earliest and latest arrivals, runs also at the fast
       corner (reported only), names the extracted parasitics of the layout that it reads, and fails without
       them. The figures stand in the clocking section, and the ECO keeps the tree.
     - run r11 (clock check at SS and FF)
   * - B3
     - The block places at 69,496 cells against the estimate of about 50,000, and no document shows where the
       difference lies.
     - low
     - ``flow/size.tcl`` counts placed and routed cells by what they serve. The specification's size section gives
       the table: 36,006 cells of logic, 9,233 inverters beside the flops, 17,902 flops, 387 clock gates, 1,351
       port buffers and 4,617 of scan enable and repair placed, and 1,165 tree cells and 9,447 hold buffers more
       when routed.
     - run r11 (size report)
   * - B4
     - The visit model checked the claim at 2 queues only, where the bar on other queues during a claim is never
       put to work.
     - medium
     - The cycle model also runs at 3 queues, cut down to finish in about three minutes, and its fairness check
       fails with the bar removed (trace ``model_visit_three_no_bar``). What the cut leaves out is listed in the
       specification.
     - ``make model`` (visit3 and its failing variants)
   * - C1
     - Two receive requests miss on one page of a full set and take ways 1 and 2. The IOMMU answers the first with
       write permission, then makes the page read-only and answers the second without it. The second request's
       lookup again hits both ways, takes the lower one and goes out with status 0 and the first answer's frame.
       The Interface said that each lookup applies the answer given to it.
     - medium
     - The Interface states that the lowest of the ways that hold a page is used, with its frame and permission,
       that entries keep the IOMMU's answers until the next sweep, and that software must write
       ``CONTROL.INVALIDATE`` after the IOMMU withdraws write permission or changes a frame. The RTL already
       selects the lower way.
     - miss: no testbench run changes a page's permission between two fills
   * - C2
     - A permission fault is looked up in cycle t, sets the flag in t + 2, and its descriptor waits for
       ``desc_ready`` until t + 20. A clear that takes effect in t + 5 leaves the flag at 0 while a status-2
       descriptor is still to leave. The rule for a fault in the cycle of a clear was given in cycles that no port
       shows.
     - low
     - The Interface gives the flag's cycle against the lookup and ``desc_valid``, states that a set and a clear in
       one cycle leave it set, and tells software that a clear can take away the flag of a descriptor in flight.
     - ``permission`` (a request in the first cycle after the clear); miss: the bench cannot see which wins when
       the set and the clear meet in one cycle
   * - C3
     - A reader of the configuration decoder's section expects ``STATUS`` bit 3 to read 0 in the ECO revision too.
     - low
     - The section says that bit 3 reads 0 in the base revision and is sticky in the ECO revision.
     - ``permission``
   * - C4
     - The plan hung each new register on the clock leaf net next to it. Where that leaf lies behind the clock
       gate of a configuration register, the sticky flag would be clocked only on writes to that register, and a
       one-cycle event would be lost.
     - low
     - The plan names the nearest leaf of the register's own clock source, the clock port or the clock gate that
       it has in the new netlist, which is what the ECO stage does.
     - run r14 (equivalence of the ECO netlist with the patched RTL)
   * - D1
     - Hold at FF inside the block signs off at +4.3 ps (``u_translation_cache.u_way0.u_ram/wd_in[25]``). In flat
       timing at the top, hold inside a block reads 4 to 6 ps worse, and the top cannot repair paths inside the
       block, so the top would miss hold on the block's own paths.
     - high
     - The block carries a hold goal of 6 ps at FF in every mode. Hold is repaired to 6 ps, with 4 ps more at the
       SRAM data inputs, where sign-off landed below the flow's figure.
     - runs r18 and r22 (sign-off hold +8.6 ps at FF)
   * - D2
     - 9,447 hold buffers stand in the routed base, 5,752 of them on shift paths between flops on different clock
       leaves, since the chains are stitched before the leaves exist. Each one costs area and loads a functional
       output net.
     - medium
     - The tree stage orders each chain again by leaf, with the flops of a leaf from the nearest one on, and the
       hold repair may use the kit's delay cells. The routed base holds 3,767 hold buffers, 1,271 of them on scan
       paths, and 12,355 um2 of cells against the cap of 12,600 um2.
     - runs r17, r18 and r22; scan shift simulation through all 17 chains
   * - D3
     - The latency trim aimed the mean arrival at a fixed 332 ps. With the earliest port register and the latest
       sink 24.5 ps apart (324.2 and 348.7 ps), a trim that lands on its aim can leave the latest sink a fraction of
       a picosecond under the cap of 350 ps.
     - medium
     - The trim times the pin buffer at each size on the routed tree and picks the size that keeps the latest sink
       and the earliest port register furthest inside their limits. Resizing the drivers of late leaves at the tree
       stage gained nothing that held after routing and was dropped.
     - runs r18 (2.9 ps under the cap, 3.1 ps above the floor) and r19
   * - D4
     - The tree stage forecast chains by leaf 16.6 ps better in setup than chains by place, and the routed layout
       came out 11.8 ps worse (run r12). A flow judged at the tree stage would keep the wrong layout.
     - medium
     - Setup, hold and the clock window are judged only on routed and extracted layouts, with the sign-off's slack
       check and the project's clock check. The tree stage serves the hold requirement by class and the buffer
       counts. Run r20 traced r12's figure to the global-route repair that release 1.0's scan hold buffers had
       provoked, not to a slower path.
     - runs r17 to r20
   * - D5
     - One global hold margin high enough to lift the SRAM input to 6 ps at sign-off would also add buffers at
       thousands of scan and input endpoints that already meet it, and spend the area that D2 recovers.
     - low
     - The margin is raised only where sign-off lands short of the flow, the SRAM clock pins, by a larger hold
       uncertainty during the repair alone. ``make signoff`` reports the worst hold of each class in the
       sign-off's timing against the flow's margin.
     - runs r17 and r18; ``hold_landing.rpt`` of run r22
   * - D6
     - The flow's own timing sessions (tree, global route, report, ECO) read the constraints before any
       parasitics, so the port budgets' reference register is picked on arrivals without wires. In run r15 that
       pick was 2.75 ps early, and the hold repair of every input rests on it, since their minimum input delay is 0.
     - medium
     - Every session that repairs or reports timing reads the constraints after the estimate or the extracted SPEF,
       logs its reference register and its distance from the mean arrival, and stops beyond 0.5 ps.
     - runs r17 and r22 (within 0.08 ps at every stage)
   * - D7
     - The integration notes and run r16 said that OpenSTA passes no edge through a clock gate whose test enable is
       held at 1, so that the written shift SDC leaves most registers unclocked. The sign-off's own shift timing of
       the same run clocks 17,914 registers, so the stated cause was wrong and the shift SDC went unread.
     - medium
     - The kit's clock gates carry a condition on their falling arc that, with the test enable at 1, makes OpenSTA
       drop the rising arc. The read-back reads the gates without it, as the sign-off does, and compares both
       modes. The integration notes tell a top to do the same.
     - ``make sdc-check`` (both modes) and its bad case ``tests/cases/sdc_gates_stopped.py``
   * - D8
     - The Interface stated that every input is registered at the boundary, while the ready inputs pass control
       logic first, ``db_ready`` through 16 gates on the worst setup path of release 1.0.
     - low
     - The Interface states exactly which inputs pass logic before their first registers, lists for each valid
       and ready input the registers it steers, its depth and slack, and that no input reaches an output in the
       same cycle.
     - OpenROAD read of release 1.0's hand-off netlist and SPEF (Interface, Valid and ready inputs)
   * - Q1
     - Neighbours clocked 350 ps after the spine's common root would carry each copy's own spine delay as skew, and
       input hold at FF keeps only 9 to 11 ps against a minimum delay of 0, so a spine of a few tens of ps would
       give false misses. Sizing a boundary path from the neighbour's edge would count the 17 ps between the mean
       arrival and 350 ps twice.
     - high
     - Each copy's neighbours are clocked from its own ``clk`` pin net through kit cells, 350 ps after the pin at SS.
       The boundary delays are set from the copy's mean arrival, counted from the late arrival at the pin, at the
       budget for setup and with the shortest wire for hold.
     - ``make flat-timing`` (runs r23 and r24): every boundary path meets setup and hold at SS, TT and FF in both
       modes, on both revisions; the worst is output hold, +18.6 ps at FF
   * - Q2
     - ``rst_n`` drives the eight valid and ready outputs low through the asynchronous clear of ``u_core_reset``.
       OpenSTA does not time through clear arcs by default, so no session timed that path and a flat report of it
       would pass with nothing in it. Setup and hold from a clocked register would misdescribe an asynchronous
       assertion.
     - high
     - The check enables the clear arcs and reports the assertion delay from ``rst_n`` to each of the eight
       outputs, maximum at SS and minimum at FF, failing on a missing path or a maximum above 943 ps. The release
       is timed as recovery and removal and as the clocked path. The Interface gives the delays and the release
       window.
     - ``make reset-check`` alone and flat on both revisions (worst 734.5 ps at SS), and its bad cases
   * - Q3
     - A fixed 1 ps tolerance on the models against flat timing: single setup and hold values could not follow the
       ``clk`` slew, and a top's derates could apply twice or not at all, so a correct model could read 10 to 17 ps
       optimistic or 24 ps pessimistic and hide the 25 ps of a model written with the driving cells.
     - high
     - The models' content was established first: tables over both slews, derates inside the checks and not in the
       clock-to-output arcs. One reading rule applies the top's derates to the arcs alone. The 1 ps bound stays;
       where the written models broke it (early arcs 3.0 ps, reset arcs), ``flow/model_margin.py`` makes them
       pessimistic by stated amounts.
     - ``make model-check`` on both revisions at SS, TT and FF (at most 0.61 ps optimistic), and its bad cases
   * - Q4
     - The ECO bench passed a planted fault in which a clear of ``PERMISSION_FAULT`` wins over a fault in the same
       cycle, and no run puts a page in two ways with different permissions. The bench already has twelve runs,
       may not reach inside the block, and two misses on one page normally take the same way.
     - high
     - Both rules are proved on the ECO revision's RTL with SymbiYosys by k-induction, each with a planted fault
       that fails its proof. The ECO netlist's proved equivalence with the patched RTL carries them to the layout.
     - ``make eco-proofs`` and ``make eco-proof-cases``, in CI and in ``make signoff``
   * - Q5
     - A change of ``scan_en`` timed for setup alone: a change soon after the last shift edge reaches the scan
       enables before that edge reaches the flops, 180 to 230 ps after the pin at FF and 294 to 375 ps at SS.
     - medium
     - Setup and hold are timed at SS and FF with ``scan_en`` free, and the Interface gives the window, from
       300 ps after an edge of ``clk`` at the pin until 400 ps before the next. Hold binds at SS (260.0 ps).
     - ``make scan-enable-check`` on both revisions, and its bad case of a change at the edge
   * - Q6
     - Hold inside a block has read 4 to 6 ps worse in flat timing than alone, and a flat run that reads a copy
       without parasitics on some nets, or with its clock left ideal, would pass with wrong figures. Own sessions
       that read the DEF found 119 nets without parasitics in the synchronizers.
     - high
     - The flat run reads the hand-off netlist and SPEF as a top does, joins the top's own nets at the copies' pins,
       and fails on any driver with a load and no parasitics, on an unpropagated clock, and on an edge at the pin
       slower than the constraints assume. Every net of both copies is annotated. The 119 nets hold the divider
       ``/`` in their names; sessions that read the DEF do not match them to the SPEF, while those that read the
       netlist, as a top does, match them all.
     - ``make flat-timing`` and its bad cases: hold inside each copy equals the block alone (+8.6 ps at FF)
   * - T1
     - The patch finder stops when a base register is missing from the patched netlist, and every spare flop is
       one. The ECO stage also created cells, swept the old cone's dead gates, removed and refilled fill, and ran
       repair commands that add or resize cells, so ``placement``, ``base_layers`` and no cell added would all fail.
     - high
     - ``flow/eco_match.py`` leaves the ``spare_*`` cells out of its register check, cut points and equivalence
       classes. ``flow/9_eco.tcl`` assigns the patch to free spares, leaves dead gates and fill in place, repairs
       only by rewiring spare buffers, and stops if any cell is added, removed, moved or resized.
     - ECO stage in run r25 (0 added, moved, resized), and run r27; bad cases ``tests/cases/eco_no_hit_groups.tcl`` and
       ``tests/cases/eco_spares_beyond_reach.tcl``; sign-off ``frozen`` and goals of ``pcg_eco``
   * - T2
     - The dense groups were to be sized from release 1.0's patch (13 gates, 4 inverters, 2 flops), but the patch on
       today's base is 27 cells with 11 inverters, and its gates are of kinds the groups lack: an AND or a
       three-input gate takes two or three spares.
     - high
     - Each region is sized from a trial match of the patch against the base with spares, counted after mapping
       onto the groups' kinds (50 gates and 2 flops), at twice what its cone took and never below 27 cells. The
       stage stops where the patch cannot be mapped within reach.
     - trial match in ``build/eco/flow/match/match.rpt`` (run r25); ``tests/cases/eco_spares_beyond_reach.tcl``
   * - T3
     - A scan flop in every group of the field puts sinks where no register stands. The port registers and the
       latest sink use 24 of the 30 ps window, and outlying flops also add shift links across leaves and their hold
       buffers, out of about 245 um2 of area room.
     - medium
     - Spare flops stand only in the dense groups (six), and the tree stage fails if a spare flop is the latest sink
       or lies outside the other registers' arrivals. The own clock check judges the same on the routed layout.
     - ``flow/6_cts.tcl`` and ``make layout-checks`` in runs r25 and r26; bad case
       ``tests/cases/clock_spare_latest.tcl``; size table (spares row)
   * - T4
     - Keeping spares out of the channels that carry the 512-bit path would empty the 41.6 um band between the
       translation ways and the templates, where run r21's patch put most of its cells; with the change routed on
       M2 to M4, which the macros block, groups outside the band are out of reach.
     - medium
     - Keep-out is set by a trial global route's use of M2 to M4 per gcell (at most 70 %), not by region, and the
       hit group stands in the band's rows under that figure, within the reach of 40 um.
     - ``make spare-report`` (largest distance 45.9 um within 46 um) in runs r25 and r26; Floorplan, section Spare
       cells
   * - T5
     - A ``[frozen]`` item that misses fails the sign-off, so holding M5 to M7 cannot be a best-effort figure; the
       router moves other nets and the clock trunk whatever their wire type, and the extraction and views would be
       made from the database rather than the spliced DEF.
     - high
     - The change is routed in a scratch session from the DEF with every other net held as special wiring, on M1 to
       M4 alone, and spliced into the patched DEF (``flow/eco_route.tcl``, ``flow/def_splice.py``). The database is
       read again from the spliced DEF (``flow/9_eco_final.tcl``) before extraction, views, checks and pictures.
       ``layers`` is frozen from the start.
     - sign-off ``frozen`` of ``pcg_eco`` with ``placement``, ``base_layers`` and ``layers`` (run r25, partial; run r27)
   * - U1
     - The spare plan: which kinds, how many and where, so that a change lands within reach anywhere and densely
       where it is known.
     - high
     - A field of 68 groups on a 25 um grid with holes filled to 45 um, dense groups ``hit``, ``status``,
       ``read`` and ``descriptor``, taps on the four stored write-permission bits; 917 cells, 79.56 um2.
     - Floorplan, section Spare cells; ``make spare-report`` and ``make spare-report-case`` (a floating input, a
       region left out), in CI and runs r25 and r26
   * - U2
     - The base with spares must keep every target and goal of release 1.2, with spares and repairs sharing about
       240 um2 of area room.
     - high
     - The trim stage's last hold repair on extracted wires; the tree stage's latency trim adds no trim buffer that
       takes the estimate past its aim, since the routed tree no longer comes out earlier than the estimate.
     - sign-off of ``pcg`` and own clock, cell and floorplan checks (runs r25 and r26)
   * - U3
     - The metal-only change: each gate of the patch on a spare of its kind, each register on a spare flop, chosen
       by distance and slack, with setup repaired by spare buffers alone.
     - high
     - Mapping onto the spare kinds, assignment by slack order, wire-length refinement, spare ``BUFx4`` on new nets
       over 20 um, the copy of a buffered base signal that reaches the spare first, and a dense group with two flops
       at the end of the
       fault event's cone. Three earlier attempts missed setup by 55 to 124 ps.
     - ECO stage and partial sign-off of ``pcg_eco`` (run r25: setup +17.4 ps, hold +7.4 ps); run r27
   * - U4
     - The held layers: the change may need new masks for M1 to M4 and their vias alone.
     - high
     - ``[frozen]`` keeps ``base_layers`` and ``layers`` M5, M6, M7, V4, V5 and V6; the splice fails on wiring
       above M4.
     - sign-off ``frozen`` of ``pcg_eco`` (run r25, 13 of 13 items; run r27)
   * - U5
     - The rerouted nets: a net other than the patch's own may only change for a stated reason.
     - medium
     - The stage lists every routed net with its reason (new, gained a branch, tie net that lost inputs, freed in
       the way of the change); ``make signoff`` prints ``nets_rerouted``. A branch whose tap meets another net's
       wire tries the next tap instead of being excused.
     - ``build/eco/flow/reports/9_eco_spares.rpt`` and ``9_eco.rpt`` (run r25: 106 nets, none freed)
   * - U6
     - Flat timing read an input's slack at its driver pin without common path pessimism removal and added the
       copy's credit at its spine tap as one figure.
     - medium
     - The boundary figures come from path reports, the worst paths of each interface and side at each corner;
       the pin reading with the added credit agrees with them within 0.003 ps.
     - ``make flat-timing`` and its bad cases ``tests/cases/flat_paths_missing.py`` and
       ``tests/cases/flat_paths_unparsed.py`` (run r25; run r27)
   * - U7
     - The window of ``scan_en`` rested on the edges of ``ref_clk`` and ``clk`` coinciding in shift.
     - medium
     - Each flop and clock gate is timed against its own clock's edges at that clock's pin; the Interface gives
       the window against each clock.
     - ``make scan-enable-check`` and ``tests/cases/scan_enable_ref_clk_short.tcl`` (run r25; run r27)
   * - U8
     - The models read 5.55 and 5.16 ps pessimistic in hold at ``desc_credit_valid`` and ``iommu_rsp_valid`` at
       SS, with no cause traced.
     - low
     - Traced to constants in the layout tool's written hold tables at those pins (+5.76/+6.08 and +5.14/+4.90 ps);
       kept listed as pessimism, not repaired.
     - ``make model-check`` (run r25; run r27); Integration, section Open items
   * - V1
     - A ring base that is a multiple of 64 but not of 4 KB (0x0000_6000_0000_0FC0, ``RING_SHIFT`` 12, a ring of
       128): eight requests were fetched in one AR of four beats across 0x0000_6000_0000_1000, since the fetch was
       bounded by an aligned block of ring offsets and the ring base was added afterwards.
     - high
     - A fetch ends at the ring's end and at the last request before a 4 KB boundary of the bus address; the
       poller registers the ring's start within its page in the visit's first cycle.
     - ``fetch_boundary`` and the AXI model's 4 KB check in every run
   * - V2
     - ``RING_SHIFT`` 5 puts an odd queue's ring 32 bytes into a line: the first request was taken from bytes 31 to
       0 of the beat, because the half and the beat count followed bit 0 of the fetch index.
     - high
     - The half and the beat count follow bit 5 of the first request's bus address.
     - ``packed_rings``
   * - V3
     - ``POLL_INTERVAL`` 255 with 256 active queues: the 8-bit stamp compare wrapped every 4,096 cycles, so a
       queue was due only in the last unit of each lap and the last queue waited 262,144 cycles for its index read.
     - medium
     - A 16-bit stamp, whose upper byte is kept in context bits 63 to 56, which read 0 and ignore writes.
     - ``poll_interval`` (every queue within two intervals)
   * - V4
     - On the base laid out again with V1 to V3, the ECO stage missed setup by 49.0 ps at the STATUS read of bit
       3: the cone's last gate stood 27 um from its register, averaged with its inputs, and the nearest free spare
       buffer stood 31 um off the path. Branches on the reset synchronizer's output left the reset outputs 11.7 ps
       short.
     - high
     - The last gate of a cone aims at the registers it feeds, a spare buffer is chosen by the wire through it and
       skipped above 10 um of detour, and no base signal is tapped on a register's output or on a copy without
       slack for the branch.
     - ECO stage and sign-off of ``pcg_eco`` (run r28)
   * - V5
     - The mended netlist, 51 um2 larger, made the die 270.81 x 170.10 um at 52 %, over the 46,000 um2 of the
       targets, and the pin placer moved 1,316 of the 1,442 signal pins that the NIC's top is drawn against.
     - high
     - The outline is held by the rows and sites of the first freeze, and every signal pin is placed at its shape
       in release 1.2's abstract.
     - floorplan check (52.10 %), sign-off goals, abstract compare of both revisions (run r28)
