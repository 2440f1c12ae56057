Sadachbia-PCG specification
===========================

The proxy command generator (``pcg``) is the block of the scale-out AI NIC that turns work requests written by GPU
threads into transport descriptors. GPU threads write 32-byte work requests into 256 rings in GPU memory. The block
polls the rings, fetches the requests over an AXI4 read master, translates each request's buffer address to a bus
address, and builds a 64-byte descriptor from a per-queue template, the request and the bus address. Descriptors go
to the transport engine, which returns credits, and doorbells follow on a link of their own.

The NIC holds two copies, one per 400G port. Each is hardened as one flat block in ASAP7 with twelve SRAM macros and
runs at 1.06 GHz (943 ps). Ports, formats, registers and the outcome of requests that meet are given in the
Interface document, which is part of this specification.

Data flow
---------

A request travels from west to east through these steps.

#. The queue poller makes one visit per cycle to one queue context. A visit is a read-modify-write of the context.
   The slot goes to a configuration access first, then to a returning producer index, then to a retry of the queue
   that holds the fetch claim, then to a poll visit, and otherwise to the next active queue in round-robin order.
#. A visit that finds known, unfetched requests and credits issues one request fetch of up to 8 requests once that
   many staging slots are free. It deducts the credits and advances the fetch index in the same read-modify-write.
   The first queue that cannot fetch for want of slots or a free offer takes the claim, and gets a retry visit as
   soon as they are free, so that no queue starves. Poll visits walk the queues in order and issue an index read
   for a queue that has no known requests, no index read in flight and whose poll interval has passed.
#. The read master issues AXI4 reads on 16 IDs, one read per ID at a time. Request fetches have priority on AR, and
   index reads take at most one AR transfer in four while fetches wait. An index beat goes straight to the poller.
#. Each request has a staging slot of its own. The 128 slots are allocated in issue order and freed in dispatch
   order. Slot ``s`` lies in staging macro ``s mod 2``, so a request costs one write and one read on one macro, and a
   512-bit beat writes its two requests to two slots through a half swap.
#. The dispatcher takes requests in allocation order. When the next request's beat arrives while the dispatcher
   waits, the request is taken from the R register in the cycle it arrives (cut-through).
#. The translation cache looks each request up. A miss parks the request, holds the later requests of the same
   queue behind it and sends a tagged request to the IOMMU. Other queues pass. The fill writes one way, and the
   parked requests are looked up again in order.
#. An expander lane takes the request, the queue's template and the bus address and places them byte by byte into
   a 64-byte descriptor, over two cycles.
#. The descriptor link merges the lanes in dispatch order and sends at most one descriptor per cycle. The transport
   engine returns credits per queue on the same link. Returns are added to a per-queue counter in flops, and the
   queue's next visit folds the counter into its context.
#. The doorbell batcher counts descriptors per queue and sends a doorbell when a queue reaches its count threshold
   or its timeout expires. The timeout is counted in periods of the 100 MHz reference clock.

Descriptors of one queue leave in ring order, one for each request. The order between queues is free.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Macros
   * - ``cfg_decoder``
     - packet decoder, register file, responses, drain control and idle status
     - none
   * - ``queue_poller``
     - active bitmap, visit arbitration, context read-modify-write with bypass, credit return counters
       (256 x 8 bits)
     - 2 context register files
   * - ``axi_read_master``
     - AR issue on 16 IDs, fetch priority, producer index routing, R receive
     - none
   * - ``staging_buffer``
     - 128 slots, half swap, allocation and release, dispatch with cut-through
     - 2 staging
   * - ``translation_cache``
     - 4-way lookup with tag compare and way select in the read cycle, replacement, fill, invalidation sweep, miss
       parking
     - 4 translation
   * - ``iommu_port``
     - tagged miss requests and fill responses
     - none
   * - ``template_store``
     - 256 templates of 64 bytes, one 512-bit read per cycle
     - 4 template
   * - ``expander_lane`` (``LANES`` copies)
     - byte placement, one descriptor every two cycles
     - none
   * - ``descriptor_link``
     - lane rotation and in-order merge, output skid buffer, credit input
     - none
   * - ``doorbell_batcher``
     - per-queue counts, flush on count or timeout
     - none
   * - ``batch_timer``
     - reference clock tick, toggle crossing into the core clock
     - none

SRAMs, clock gates and synchronizers stand behind wrappers (``sram_context``, ``sram_template``,
``sram_translation``, ``sram_staging``, ``clock_gate``, ``sync_bit``, ``sync_reset``).

``LANES`` sets the size of the block. Two lanes are planned and one to three are accepted. A lane yields one
descriptor every two cycles and the link takes at most one per cycle, so the descriptor rate is limited to
``min(LANES / 2, 1)`` per cycle. The value is chosen after the first synthesis and placement as the one whose placed
cell count comes nearest to 50,000. Placed with scan flops, before the clock tree, one lane gave 63,783 cells and two
gave 72,467, so ``LANES`` is 1 (the record of that run is in the runs folder). The descriptor rate is then limited to
0.5 per cycle, and the throughput goal becomes 450 descriptors per 1,000 cycles.

The translation cache's park buffer was later raised from 4 to 16 entries (design review, R6). It costs 3,346
flops and about 15 % of the cell area, and the level then placed at 69,496 cells and routed at 79,698 (run r07).
One lane stays the count nearest 50,000.

Size
~~~~

The planned size of the block is about 70,000 placed cells, against the first estimate of about 50,000. The
difference lies in the flops and what ASAP7 adds around them: the 16-entry park buffer, an inverter beside most
flops (the scan flops have only an inverting output, and synthesis keeps each register's polarity), the ports'
buffers, and after placement the clock tree and about 3,800 hold buffers. The table counts the cells of the frozen
netlist's layout in release 1.1 (runs r18, r21 and r22, the same layout) by ``flow/size.tcl``, placed after detailed
placement and routed after filling. Taps include the end cells of the rows, and neither count includes taps, fill
or macros. The routed cells cover 12,355 um2. Release 1.0 routed the same placement to 79,698 cells and 12,798 um2,
with 9,447 hold buffers, 5,752 of them on scan paths between clock leaves.

.. list-table::
   :header-rows: 1

   * - Cells
     - Placed
     - Routed
     - What they are
   * - logic
     - 36,006
     - 34,859
     - combinational cells of synthesis, tie cells included
   * - inverters beside the flops
     - 9,233
     - 9,120
     - inverters at a flop's QN output or at its D input
   * - scan flops
     - 17,896
     - 17,896
     - every register but the synchronizers
   * - other flops
     - 6
     - 6
     - the synchronizers, out of the chains
   * - clock gates
     - 387
     - 387
     - ICG cells, their test enable on ``scan_en``
   * - clock tree
     - 0
     - 1,165
     - trunk, trim, tree and macro clock buffers
   * - hold buffers
     - 0
     - 3,767
     - buffers and delay cells of the hold repair after the tree and after global routing
   * - port buffers
     - 1,351
     - 1,351
     - one at each port in use
   * - scan enable tree
     - 1,028
     - 751
     - buffers and inverters that carry ``scan_en`` to 17,896 flops and 387 clock gates
   * - timing repair
     - 3,589
     - 4,934
     - buffers, inverters and split cells of setup and slew repair
   * - all
     - 69,496
     - 74,236
     -
   * - taps and end cells (not counted)
     - 6,396
     - 6,396
     -

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Count
     - Size (um)
     - Organization
   * - queue contexts
     - ``fakeregfile_128x64`` (1R1W)
     - 2
     - 8.36 x 33.60
     - even and odd queues, 64 bits a queue
   * - templates
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.00
     - split by width, one template a row
   * - translation entries
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.00
     - one way a macro, 256 sets
   * - staging
     - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.80
     - one 32-byte slot a row, slots interleaved

The macros cover 12,101 um2. They have a typical view only (0.7 V, 25 C), with a clock-to-output of 218 ps and a
setup and hold of 50 ps. Sign-off derates them by 10%, so 240 ps is used at every corner, and every figure that
rests on them is an estimate. All signal pins lie on M4 along the macro's west edge. The register files have a read
and a write clock pin each, so the clock tree has 14 macro clock pins.

A translation entry holds a valid bit, read and write permission, a 24-bit tag and a 32-bit page frame (48-bit
addresses, 64 KB pages). The write permission is stored from the first revision although only the functional ECO
reads it.

No SRAM is reset. After every core reset, and when software asks for it, the translation cache writes ``valid = 0``
to all 256 sets of the four ways in parallel. Lookups wait for the 256 cycles of this sweep, and IOMMU answers to
requests that were outstanding when it started are discarded and asked again after it (see Interface, section
Invalidation). Contexts and templates are written by configuration before a queue is made active, and the active
bitmap resets to empty.

Pipeline and latency
--------------------

The translation hit is fixed to the macro's read cycle: tag compare and way select follow the macro output in the
same cycle and end in a register. The compare path has about 595 ps after the macro's 240 ps, the 28 ps of
uncertainty, the setup time and the 5% derate.

.. list-table:: Cycles of a lone request
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - beat accepted on ``m_axi_rdata``
   * - 1
     - beat in the R register; the dispatcher takes the request by cut-through into the dispatch register
   * - 2
     - translation and template macros addressed from the dispatch register
   * - 3
     - macro outputs, tag compare and way select; the lane's operand register is loaded
   * - 4
     - lane places descriptor bytes 0 to 31
   * - 5
     - lane places descriptor bytes 32 to 63
   * - 6
     - descriptor link register
   * - 7
     - ``desc_valid`` high at the port

A request that meets no other request at a shared resource reaches ``desc_valid`` at most 8 cycles after its beat
is accepted. The requests of one burst queue for the single lookup port, so the fourth request of a four-request
fetch can take longer, and the testbench reports that case. The unit sections below give the cycle of every stage.

The context is read in one cycle and written back in the next. A visit to the same queue in the next cycle, and a
read at the edge at which the same context is written, are served by bypass from the write-back. Credit returns
never use the context ports.

Throughput
----------

Staging, translation and templates are single-port macros, and each is needed about once per descriptor. At one
descriptor per cycle they would be busy in every cycle, so fills, template writes and write-read arbitration cost
throughput. A staging slot is held from AR issue to dispatch, so with a read latency of ``L`` cycles the sustained
rate is at most ``128 / L`` descriptors per cycle. At ``L`` = 100 the bound is 1.28, above the link's 1.0. At 300
cycles it is 0.43.

The 16 IDs bound the rate too. A fetch holds its ID from AR to its last beat, so with fetches of ``n`` requests the
rate is at most ``16 n / L``. Single-request fetches at ``L`` = 100 are limited to 0.16 descriptors per cycle.

The goal is 90% of the lane limit ``min(LANES / 2, 1)``, measured by the testbench's workload run: 16 active queues
spread over both context banks, a read latency of 100 cycles, all translations hitting after a warm-up, requests
written in batches, and links that never stall. With two lanes it is 900 descriptors per 1,000 cycles. With the one
lane of this revision it is 450. The testbench also reports the rate with single-request fetches and at a read latency of 300
cycles.

Credits and queues
------------------

A fetch of ``n`` requests takes ``n`` credits from the context. Credit returns go to a counter of 8 bits for each
queue, held in flops, and the queue's next visit adds the counter to the context's credits and clears it. A return
that arrives in the cycle of the fold starts the counter again, so no return is lost. The credits configured for a
queue plus those not yet spent never exceed 255, by rule for software and the transport engine, so neither the
counter nor the sum can wrap. A sum that would pass 255 is held at 255 and sets ``STATUS.CREDIT_OVERFLOW``.

A queue is stopped by clearing its active bit. Its index read may still be in flight, and the index, when it
returns, is dropped and clears the pending bit. Software waits until the pending bit is clear and the context's
credits equal the configured number, which shows that every fetched request has left as a descriptor and the
transport engine has returned its credits. Only then may the context be written again and the queue restarted.

Doorbells
---------

The batcher counts the descriptors of each queue as they leave. A count flush sends exactly ``DB_THRESHOLD``, and a
timeout flush sends whatever has been counted. Timeouts are kept with an epoch pulse every ``DB_TIMEOUT`` ticks and
a 2-bit age for each queue, which gives the window stated in the Interface document. The batcher holds the
descriptor link when it cannot record a count, so no count is lost.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 943 ps (func), 10 ns (shift)
     - everything but the timer's toggle
   * - ``ref_clk``
     - ``ref_clk``
     - 10 ns
     - the toggle flop of ``batch_timer``

The two clocks are asynchronous. Only the timer's toggle crosses, through a two-flop synchronizer, under a
``set_max_delay`` of one core period. Uncertainty is 28 ps for setup and 8 ps for hold on both clocks.

Each domain has its own reset, ``rst_n`` and ``ref_rst_n``, active low. ``rst_n`` resets the block together with its
AXI, IOMMU, transport and configuration partners, as the AXI reset does for both ends of an interface, so no
transaction survives it on either side. The configuration source is reset with the block because a source that
kept a packet's data word through the reset would have that word decoded as a header afterwards. Each reset passes
a synchronizer that asserts asynchronously and releases on the clock, built from non-scan flops with an
asynchronous clear that are kept out of the scan chains. The logic behind it resets synchronously, since ASAP7's
scan flops have no asynchronous reset. The synchronized reset gates every handshake output and the credit input, so
no port accepts a transfer from the cycle in which the reset is asserted, and it opens every clock gate, so that
gated registers see it. A ``ref_rst_n`` alone stops the ticks, and doorbells then flush on count only until it
ends. The drain bit stops new fetches and index reads, and the idle bit shows when nothing is outstanding, so that
software can quiesce the block before a reset.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both clocks run at 10 ns. Clock gates are
ICG cells whose test enable is ``scan_en``. Scan flops are swapped in after the floorplan, and chains are stitched by
location after the first global placement: 16 chains in ``clk`` and one in ``ref_clk``, none starting or ending on a
synchronizer. The tree stage orders each chain again by clock leaf, with the same flops and ends (Floorplan). The
scan ports stand in the RTL, with ``scan_out`` tied low until the chains are stitched.

Outputs come from registers, and data inputs enter the boundary registers of their port, with skid buffers on
the valid/ready pairs, because the port budgets (375 to 500 ps outside) leave 415 to 540 ps inside the block. The
valid and ready inputs pass control logic before their first registers within that time, and no input reaches an
output in the same cycle (Interface, Valid and ready inputs). Ports are driven by a ``BUFx4_ASAP7_75t_R`` and loaded
with 4 fF. The neighbours balance against a clock insertion delay of 350 ps, so the port registers' clock is built
close to that figure (see Floorplan).

Protocol models
---------------

The protocol between the poller, the read master, the staging slots, the translation misses and the credits was
model-checked in Murphi before the RTL of those units was written. The message model (``model/messages.m``) lets
every unit take its steps in any order at 2 queues, 2 AXI IDs, 2 slots, 2 credits per queue and one miss, and adds
the invalidation sweep and the stop and restart of a queue. The cycle model (``model/visit.m``) follows the visit
pipeline clock by clock, with the configuration, index result, retry, poll and round-robin visits, the fetch claim,
bypass and the credit fold. Both check that every request becomes exactly one descriptor in ring order, that credits
are conserved and never negative, that no slot is reused while owned, and that from every state all work can
finish. The cycle model also checks that while a queue has known requests and a credit, fetches of other queues
pass it at most once per other queue, which fails without the claim. It runs at 2 queues and again at 3 queues, cut
down as below. ``make model`` runs them, and the broken variants that must fail, in about nine minutes on four
threads (the message model 2.0 million states, the cycle model 4.1 million at 2 queues and 3.2 million at 3 queues,
about three minutes). The model folder's README gives their contents.

Both use a ring of 2 entries with 2-bit indices, since a ring of 4 did not finish in five minutes. They leave out
resets, the poll interval, cut-through, the lanes, the descriptor link, doorbells, the contents of the translation
cache (every lookup may hit or miss), the split of a fetch at the end of its block, and in the cycle model the odd
context bank and a producer. In the cycle model configuration accesses go to queue 0 alone, the modify and write
stages are merged, and ``ENABLE``, ``DRAIN``, the poll time stamp and the limit of 4 counted index reads are left
out. At 2 queues the rule that no other queue fetches while the claim is held is never put to work, since the
stopped round robin already protects the claimant. It is checked at 3 queues. With the rule removed, a round-robin
visit selected in the cycle in which the claim is taken fetches while a drained third queue's index read fills the
index offer register, and the fairness check fails. To finish within five minutes, the 3-queue run gives queues 1 and
2 one credit each, switches only queue 0 off and on, and has no configuration access but writes that clear queue
0's pending bit while its read is out. Reads and field writes of a context are checked at 2 queues only.

Writing the models fixed these rules, which the RTL follows:

- A visit folds the return counter, then issues one request fetch or one index read, never both.
- An index read is issued only when the known index equals the fetch index and no index read is pending. The
  pending bit is set at issue and cleared by the visit of the returned index, stale or not, active or not.
- An index beat for an inactive queue changes nothing but the pending bit. A queue is rewritten only once its
  pending bit is clear and its credits are all back. Rewriting earlier is unsafe even with the stale check, because
  the old index can land ahead of the new fetch index.
- Every kind of visit, configuration included, is bypassed from the write-back, and a register file read at the
  edge of a write to the same row returns the old word.
- A return that arrives in the cycle of a fold stays in the counter.
- A sweep marks every outstanding miss. A marked miss keeps its tag until its answer comes, that answer is
  discarded, and the miss is sent again only after the sweep. A miss is never sent twice with one tag outstanding.
- An IOMMU fault sends the request as an error descriptor in its place in ring order, and it spends and gets back a
  credit like any other descriptor.

The models differ from the RTL in two places, both on the safe side. In the message model a parked request keeps
its staging slot, so slots are freed out of order and allocation must wait for the slot at the pointer. In the RTL a
request leaves staging when it enters the lookup and a parked one waits in the translation cache's park buffer, so
slots are freed in allocation order and a count of free slots is exact. In the models a configuration write of the
credits also clears the return counter. In the RTL it leaves the counter alone, as the Interface document says, and
the stop rule makes the two agree because the counter is folded by the reads that software makes before it writes.

Each counterexample found on a deliberately broken variant of the models is kept as a trace in ``tests/cases``
(``model_*.txt``), and each is a testbench run against the RTL, as the verification plan lists.

RTL freeze
----------

The RTL of the base revision was first frozen at commit 1688712. At that point the outline joined the targets: the
die may not grow beyond 46,000 um2, the 270.27 x 170.10 um that 52 % starting utilization and 1.6 : 1 give for the
frozen netlist. The RTL is now frozen at commit 371cc03, which mends three faults that failing testbench runs
showed (design review, V1 to V3): a fetch is laid out from the bus address rather than the ring offset, and the
poll stamp has 16 bits. Its layout keeps the outline of the first freeze (Floorplan, section Core and die). Before the first freeze, the
last two changes were the park buffer of 16 entries (design review, R6, with the failing testbench run ``miss``)
and an equivalent rewrite of one register write in the poller, whose model the mutant check simulated wrongly (run
r08). A later change of the RTL needs a reason from a
sign-off report, a review row or a failing test, and is recorded in the runs folder.

Functional ECO
--------------

After netlist freeze, a hit on an entry without write permission, for a receive request, becomes a fault. The
request goes out as an error descriptor with status 2, and ``STATUS.PERMISSION_FAULT`` is set (Interface, section
Write permission, which also settles that an IOMMU fault wins). The base revision already sends error descriptors
for faults that the IOMMU reports, with a sticky status bit, so the change adds a second cause to an existing path
in the hit logic of cycle 3: the write permission of the selected way, the request's direction, and two registers,
the fault event (``u_translation_cache.permission_fault_event``) and the sticky flag
(``u_cfg_decoder.status_permission_fault``). The status byte leaves the hit logic without a register, so no
pipeline stage is added.

The base revision's RTL, bench and scripts stay as they are, so that make rebuilds the base database. The RTL and
bench changes are ``eco/rtl.patch`` and ``eco/tb.patch``, which make applies to a copy in the build folder.

From release 2.0 the change is made in metal alone. The base carries spare cells, which serve changes of function
after its base-layer masks are made: a field of gate groups over the whole core, denser groups where this change
lands, spare flops on existing clock leaves and in the scan chains, and tap buffers on the stored write-permission
bits, which the base reads nowhere (Floorplan, section Spare cells). A spare has no function in the base: its
inputs are tied low and its outputs are open. The ECO is a scripted stage on the base's routed database:

#. The patched RTL is synthesized with the base's script and settings.
#. ``flow/eco_match.py`` cuts both netlists at registers, macros and ports, which match by name, leaves the spare
   cells out, and proves by SAT which nets of the new netlist equal (or are the inverse of) a net of the routed
   base. The cells between those nets and the changed register inputs are copied and then mapped again, gate by
   gate, onto the kinds of the spare groups.
#. ``flow/9_eco.tcl`` gives each mapped gate a free spare of its kind and each new register a spare flop, nearest
   the place that its nets pull it to (for the last gate of a cone, the registers that it feeds) and in order of
   the slack of the base nets that it reads, registers first so that the gates settle around their flops, and
   improves the choice by the length of its wires, leaving the last gate of each cone by its registers. It takes each base
   signal that a spare reads from the copy of it that reaches the spare first (such as one net of a buffer tree),
   but not from a register's output or from a copy whose slack a branch could use up. It puts a spare buffer on
   each new net that spans more than 20 um, the free one with the least wire through it and none that adds more
   than 10 um or half the net's span, and rewires them. No cell is created, removed, resized or moved, and the old cone's dead gates stay
   where they are.
#. ``flow/eco_route.tcl`` routes the changed nets on M2 to M4 in a session of its own, which holds every other net's
   wiring as special wiring. A base net that gains pins keeps its wiring and gets a branch from the nearest point
   where its vias land. ``flow/def_splice.py`` splices that wiring into the patched layout, and
   ``flow/9_eco_final.tcl`` reads the database again from the spliced DEF before extraction, the views and the
   checks.

Clock tree, macros, pins, power grid, outline, the placement of every cell, the base layers and M5 to M7 with the
vias above M4 stay frozen. The ECO revision has its own sign-off configuration, ``signoff/pcg_eco.toml``, with the
same locked limits, a ``[frozen]`` table against the base's routed layout and its own goals of no cell added and
none moved. The project's floorplan check compares its macros and supply shapes with the base.

.. include:: units/pcg.rst
.. include:: units/cfg_decoder.rst
.. include:: units/queue_poller.rst
.. include:: units/axi_read_master.rst
.. include:: units/staging_buffer.rst
.. include:: units/translation_cache.rst
.. include:: units/iommu_port.rst
.. include:: units/template_store.rst
.. include:: units/expander_lane.rst
.. include:: units/descriptor_link.rst
.. include:: units/doorbell_batcher.rst
.. include:: units/batch_timer.rst
.. include:: units/sync_reset.rst
.. include:: units/sync_bit.rst
.. include:: units/clock_gate.rst
.. include:: units/sram_context.rst
.. include:: units/sram_staging.rst
.. include:: units/sram_translation.rst
.. include:: units/sram_template.rst
