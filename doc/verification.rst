Verification
============

The block is verified at its ports by one self-checking testbench, ``pcg_tb`` (``tb/pcg_tb.sv``), written from the
specification and the Interface document without reference to the RTL. The design stands once in it as ``dut`` with
its default parameters. Partner models stand on every edge: an AXI memory of rings and producer indices
(``tb/axi_memory_model.sv``), an IOMMU (``tb/iommu_model.sv``), a transport engine that takes descriptors and
doorbells and returns credits (``tb/transport_model.sv``) and a configuration source and response sink
(``tb/cfg_master.sv``). A GPU process in the top writes requests into the rings and advances the producer indices.

Every descriptor, doorbell and configuration response is compared with the transaction model ``pcg_model``
(``tb/pcg_model.sv``). The model holds the registers, contexts and templates as software wrote them, the rings and
producer indices in GPU memory, the IOMMU's page table, and the byte map rules. It gives the expected descriptor of
any request. A scoreboard (``tb/pcg_bench_pkg.sv``) keeps for each queue the next request expected, the range in
which the block's fetch index must lie, the producer index the block has taken, its credits, and the descriptors not
yet counted by a doorbell.

Running the bench
-----------------

The sign-off command builds the bench in Verilator (``--binary --timing``) with ``rtl/*.v`` and ``models/*.v`` and runs
it once for each plusargs entry of ``design.json``, adding ``+period_ns=0.943``. That value sets the ``clk`` period.
``ref_clk`` runs at 10 ns. A run passes when its last line is ``BENCH PASS``. Every broken rule prints a line
starting with ``BENCH FAIL`` and the run ends with ``BENCH FAIL`` as its last line. A rule broken many times is
printed twice and counted. A watchdog ends a run that stops making progress. ``+watch=Q`` prints every index read,
fetch, descriptor and doorbell of queue ``Q``, and ``+watch_iommu`` every IOMMU request and answer.

The bench writes no file and reads none. All stimulus comes from a fixed seed, so a run repeats exactly. It drives
``rst_n`` high at time zero and low 1 ns later, and judges no output before that edge, so runs from random
register states behave the same.

Checks made in every run
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Check
   * - Descriptors
     - Each descriptor equals the model's descriptor of the next request of some queue, all 64 bytes. Descriptors
       of one queue leave in ring order, each request once. A descriptor for a request that was never fetched fails.
       Faulting pages give status 1 with the bus address bytes zero.
   * - Fetches
     - Each fetch starts at the block's fetch index, carries 1 to 8 requests, passes neither the end of its ring,
       the last request before a 4 KB boundary of the bus address, the producer index taken nor the credits left,
       and reads only its ring. Its queue is found from its address, and its first half from bit 5 of the first
       request's bus address. The beat count fixes the request count to within one, and the next fetch or
       descriptor fixes the rest.
   * - Index reads
     - At most one index read in flight per queue and four in all, none while the queue has known requests that are
       not fetched, none for an inactive queue, and none closer than ``16 * POLL_INTERVAL`` cycles while that check is
       armed. Index values are taken by the rule ``(p - fetch index) mod 2^16 <= 2^RING_LOG2``.
   * - AXI, IOMMU
     - AR words are 64-byte aligned, size 6, burst INCR, length at most 4, with an ID that is free, and no burst
       crosses a 4 KB boundary. No AR while
       ``CONTROL.DRAIN`` is set or ``CONTROL.ENABLE`` is clear, after 16 cycles of grace. IOMMU requests have zero
       upper bits and a tag that is not open. At most 16 requests are open outside an invalidation. Where a run
       marks pages as held by their set, an IOMMU request for one of them fails.
   * - Credits
     - Descriptors out on a queue never exceed its configured credits plus the credits returned.
   * - Doorbells
     - Upper bits zero, a count of 1 or more and no more than the descriptors not yet counted. A count doorbell
       carries exactly ``DB_THRESHOLD`` (0 taken as 1). A timeout doorbell carries fewer, only with timeouts on, and
       only once its first counted descriptor is ``DB_TIMEOUT - 1`` ticks old and has spent ``DB_TIMEOUT`` periods
       of ``ref_clk`` outside the reference reset. A descriptor not covered by a doorbell ``2 * DB_TIMEOUT + 2``
       ticks and 611 cycles after it left fails; cycles of ``db_ready`` low add to the limit.
   * - Configuration
     - Exactly one response per packet, in order, repeating the opcode and address, with the expected status and
       number of words and the model's data.
   * - Handshakes
     - From the cycle ``rst_n`` falls until its release, every ready and valid output is low. Outside reset a
       valid word on AR, IOMMU request, descriptor, doorbell and response ports is held unchanged until taken.
   * - End of run
     - Every published request is delivered, all credits are back, doorbells are complete (or fewer than the
       threshold remain with timeouts off), ``STATUS`` reads exactly ``IDLE`` with the sticky bits the model expects
       under ``CONTROL.DRAIN``, and every context reads back exactly apart from the time of the last index read.

Ticks are the rising edges of ``ref_clk`` after the bench's own copy of the reference reset synchronizer has
released. The age bounds count them, so the ticks lost in a reference reset are not counted, and one tick is allowed
for the crossing at the lower bound. The time bound counts the time in which that copy is released, from three
cycles before the descriptor was first offered on ``desc_valid`` to the doorbell's transfer.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 50 18 18

   * - Run (``+test=``)
     - Stimulus and checks of its own
     - Figures
     - Covers
   * - ``workload``
     - 16 active queues over both context banks (rings of 32 to 1,024 requests), read latency 100 cycles, R beats
       of different IDs interleaved, ``arready``, ``desc_ready`` and ``db_ready`` always high, batches of 8 to 40
       requests, credits back within 8 cycles, 48 pages in 48 sets. The rate is measured over the 5,000 cycles
       after a warm-up of 2,000, in which an IOMMU request for a page that a descriptor has already carried fails.
       Its activity is used for power.
     - ``descriptors_per_kcycle``, ``workload_iommu_requests_in_window``
     - Throughput; R3, R4
   * - ``single``
     - 32 queues with one credit each, so that every fetch carries one request, producers advanced one request at
       a time, latency 100 cycles. Fails if a fetch takes more than one beat.
     - ``single_fetch_descriptors_per_kcycle``, ``single_fetch_bound_per_kcycle`` (``16 / L``)
     - R3
   * - ``long_latency``
     - The workload at a read latency of 300 cycles.
     - ``long_latency_descriptors_per_kcycle``, ``long_latency_bound_per_kcycle`` (``128 / L``)
     - R4
   * - ``latency``
     - Eight lone requests on two queues with warm pages; each must reach ``desc_valid`` at most 8 cycles after its
       beat is accepted. Then four requests in one fetch.
     - ``lone_request_latency_cycles``, ``burst_first_latency_cycles``, ``burst_fourth_latency_cycles``
     - Specification, section Pipeline and latency; R5
   * - ``core_reset``
     - ``rst_n`` at a random phase in mid-traffic, with reads and a miss open; every partner is reset with the
       block. Credit returns driven in reset must be ignored. In the first cycle after release a read of ``ID`` and a
       credit return are offered. ``STATUS`` reads 0x2 in the sweep and 0x1 after it, every register reads its reset
       value, a context and template of an idle queue keep their contents, and every page must miss before its first
       descriptor. A second reset falls inside a register write packet, which must leave no trace.
     - ``reads_open_at_reset``, ``misses_open_at_reset``
     - Interface, section Resets; R7, R8, R9, S4
   * - ``ref_reset``
     - Every queue first: all 256 queues get a context with four credits and a ring of 8 to 128 requests, pages
       from a pool of 32 and a byte map without template bytes, with a threshold of 4, ``DB_TIMEOUT`` 1 and
       ``iommu_req_ready`` high in 30% of cycles. A bitmap with six queues of every group of 16 left out (positions
       0, 4, 5, 6, 12 and 13) is served first, then the full bitmap, four requests a queue. Then two more requests
       a queue, which need returned credits and must end in a timeout doorbell of each queue, while eight reference
       resets of 30 to 51 ns fall. Every context must then read back with its four credits. Then doorbell timing:
       a threshold of 2 and ``DB_TIMEOUT`` 6, a lone descriptor's timeout as the time base,
       and a second descriptor released from 3 cycles after a first one's expected timeout to 12 cycles ahead of
       it, one cycle further in each of 16 attempts. Then ``ref_rst_n`` alone for 3 us in mid-traffic: count
       doorbells must go on, timeouts must wait for ticks, and a configuration read is offered in the first cycle
       after release. Timeouts must resume.
     - ``every_queue_count_doorbells``, ``every_queue_timeout_doorbells``,
       ``meet_timeout_after_time_base_cycles``, ``meet_attempts``, ``meet_count_cause``,
       ``count_doorbells_in_ref_reset``, ``timeout_doorbells_in_ref_reset``, ``timeout_doorbells_after_ref_reset``
     - Interface, sections Doorbell, Meeting requests (count flush and timeout) and Resets
   * - ``index_race``
     - One queue polled back to back, a ring of 32 across the 16-bit wrap, read latency 3 to 60 cycles so that
       beats reorder across IDs, and 30% of index beats replaced by stale values behind the fetch index or more
       than a ring ahead. Then ``POLL_INTERVAL`` 4 on eight idle queues with the interval check armed. Then two
       heavy queues with ``arready`` high one cycle in 24 and twelve queues polling: two index reads within four AR
       transfers while a fetch waits fail.
     - ``index_reads_single_queue``, ``stale_index_beats``, ``index_reads_poll_interval_4``,
       ``ar_transfers_while_fetch_waits``, ``index_share_while_fetch_waits_percent``
     - R1
   * - ``credits``
     - 16 even-bank queues with 3 to 6 credits and a credit return in every cycle, rotated over the even queues.
       Whole-context writes to three active queues in mid-traffic, each followed by exactly as many descriptors as
       the new credits while returns are held. Returns every second cycle to an inactive queue across a write of
       its context, which must all be kept. A credit sum past 255 held at 255 with ``STATUS.CREDIT_OVERFLOW``.
       A template and a byte of the map rewritten in use.
     - none
     - R2, R10, S5; Interface, section Meeting requests
   * - ``miss``
     - A miss on one queue with ten requests held behind it while seven queues hit; the others must send at least
       100 descriptors while the miss waits and the held queue none. A response with a tag that is not open is
       dropped. Then six queues miss in turn, each once the previous queue's requests are fetched and its miss is
       sent, so the order of parking is fixed. Four misses with 3, 3, 3 and 2 requests behind them park 15
       requests and a lone miss parks the 16th, so five misses must be open. The sixth miss must not be sent, and
       no descriptor may leave, until 400 cycles after its request is fetched. Two misses on one page. A faulting
       page gives error descriptors in ring order and ``STATUS.IOMMU_FAULT``.
     - ``other_queues_descriptors_during_miss``, ``misses_open_at_parking_limit``
     - R6, R7
   * - ``sweep``
     - ``CONTROL.INVALIDATE`` while a miss is open and the page has been remapped: answered in the sweep (while
       ``STATUS.SWEEP_BUSY`` reads 1), answered after the sweep ahead of the resent request, and answered after the
       resent request's answer. The request must be sent again no sooner than 254 cycles after the packet, no
       descriptor may carry the old frame, and every page must miss after the sweep. Then four new pages of one
       empty set are translated one after another, and 64 requests on them must send no IOMMU request.
     - ``iommu_requests``, ``full_set_iommu_requests``
     - Interface, section Invalidation; S1
   * - ``restart``
     - A queue stopped with its index read held in flight; its context must show the pending bit until the read
       returns, and the returning index (two requests ahead) must be dropped. The queue is restarted with a new
       context two requests on and five credits, and must send exactly five descriptors while returns are held.
     - none
     - Interface, section Meeting requests (stopping and restarting); S2
   * - ``config``
     - Reset values read during the first sweep, every writable field with four patterns, unlisted registers,
       contexts and templates of queues 0, 1, 128, 254 and 255, unknown opcodes, packets one word short or long,
       context and template addresses out of range (each must change nothing and set ``STATUS.CONFIG_ERROR``), 24
       packets back to back with a slow response side, ``CONTROL.DRAIN`` to ``STATUS.IDLE`` with nothing left in
       flight, ``CONTROL.ENABLE`` clear, and AXI error responses, whose beats are used as returned.
     - ``axi_error_beats``
     - Interface, sections Configuration packets and Registers

   * - ``fetch_boundary``
     - Ring base 0x0000_6000_0000_0FC0 with ``RING_SHIFT`` 12, 14 queues with rings of 2 to 128 requests whose
       fetch indices start 0 to 8 requests short of a 4 KB boundary of the bus address, bursts of 8 and 5 and then
       random traffic; after a core reset the same with ring base 0x0000_6000_0123_4E40 and ``RING_SHIFT`` 13 on
       8 queues with rings of 16 to 256 requests. At least 40 fetches must end at a 4 KB boundary.
     - ``boundary_page_ends_0fc0``, ``boundary_page_ends``
     - Interface, section Reads on the AXI port
   * - ``packed_rings``
     - ``RING_SHIFT`` 5, ring base 0x0000_8000_0000_0000, 12 odd and 4 even queues with rings of 2 to 64 requests,
       queue 1 first with one request in bytes 63 to 32 of the line at the ring base, then bursts of 1 to 8 and
       random traffic. Two rings cross a 4 KB boundary. At least 40 fetches must start in each half of a beat.
     - ``packed_upper_half_starts``, ``packed_lower_half_starts``
     - Interface, sections Rings and work requests and Reads on the AXI port
   * - ``poll_interval``
     - ``POLL_INTERVAL`` 255 with the interval check armed, all 256 queues active with rings of 8 and fetch index
       equal to the producer index, odd queues written with ones in context bits 63 to 56 (which must read 0) and
       two with ones in bits 47 to 45 (kept as written). From cycle 3,000 one request a queue, one every 16
       cycles; each queue's next index read must come within 8,160 cycles (two intervals: one since its last read
       and one for a round of the poll pointer over 256 queues).
     - ``poll_longest_wait_cycles``, ``poll_index_reads``
     - Interface, sections Reads on the AXI port and Queue context

Every run also prints ``FIGURE cycles``. ``design.json`` lists twelve runs, the most that the sign-off command
takes, so three of them join a second test: ``latency,fetch_boundary``, ``sweep,poll_interval`` and
``restart,packed_rings`` (section The joined run).

Model counterexamples
---------------------

Each trace by which the protocol models rejected a variant of the design (``tests/cases/model_*.txt``) is a case of
a testbench run, which would fail on that variant through the checks made in every run.

.. list-table::
   :header-rows: 1

   * - Trace
     - Variant
     - Run
   * - ``model_miss_order``
     - a request looked up while an earlier request of its queue is parked
     - ``miss``
   * - ``model_restart_pending_read``
     - a queue rewritten while its index read is in flight
     - ``restart``
   * - ``model_slot_reuse``
     - staging slots counted instead of tested at the pointer
     - ``workload``, ``long_latency``
   * - ``model_stopped_queue_beat``
     - an index beat for a stopped queue dropped with its pending bit set
     - ``restart``
   * - ``model_sweep_marked_fill``
     - a marked answer fills the cache
     - ``sweep``
   * - ``model_sweep_resend``
     - a marked miss sent again while its answer is owed
     - ``sweep``
   * - ``model_visit_bypass``
     - no bypass between back-to-back visits of one queue
     - ``index_race``, ``credits``
   * - ``model_visit_fold_return``
     - a return lost in the cycle of its fold
     - ``credits``
   * - ``model_visit_inactive_beat``
     - an index beat for an inactive queue leaves the pending bit set
     - ``restart``
   * - ``model_visit_index_before_fetch``
     - an index read issued while a fetch of its queue waits
     - ``index_race``
   * - ``model_visit_index_table``
     - a second index read after a configuration write clears the pending bit
     - ``restart``, ``config``
   * - ``model_visit_no_claim``
     - no fetch claim, so a queue can be overtaken without end
     - ``workload``, ``ref_reset`` (every queue active)
   * - ``model_visit_three_no_claim``
     - no fetch claim at 3 queues, a waiting queue passed by both others and then again
     - ``workload``
   * - ``model_visit_three_no_bar``
     - another queue fetches while a claim is held (3 queues)
     - none; no testbench run is known to reach the pattern, which rests on the model

Reading of the documents
------------------------

Where the documents leave a choice, the bench takes these readings.

- A doorbell's age is counted in ``ref_clk`` edges after the descriptor left. The lower bound allows one edge for the
  crossing into the core clock. The upper bound is taken at the ``2 * DB_TIMEOUT + 2``-th edge plus 611 cycles, that
  is the 600 cycles of the Interface document and one tick.
- A fetch waits, for the AR share check, while a heavy queue has had a producer index above its fetch index for 32
  cycles and credits for a full fetch.
- A template or byte map change is checked per queue: either value is accepted for requests fetched before the
  write was answered, and once a queue has shown the new value it must keep it.
- Requests held behind a miss are parked and count toward the 16, since the parked requests of a queue are looked
  up again in order.
- The template read back after a core reset and the time field of a context read are as software wrote them for a
  queue that was never active. The time field is masked for queues that have run.
- A translated page stays in the cache until a sweep or a miss in its own set evicts it. Four pages of one set that
  miss one after another take the four ways, since a fill goes to the lowest invalid way (specification, section
  translation_cache), and a hit sends no IOMMU request.
- A descriptor is counted by the doorbell batcher no earlier than three cycles before it is first offered on
  ``desc_valid``. Time spent in a reference reset does not age a count, because no tick reaches the core then,
  while the tick of the period that ends at the reset's first edge may still arrive.

Results
-------

On the RTL of commit 371cc03, all twelve runs pass in Verilator 5.046, in about 7 s of simulation together. The
three tests added with it fail on the RTL before it: ``fetch_boundary`` with ``AR at 0000600000003fc0 with 5 beats
crosses a 4 KB boundary``, ``packed_rings`` with a descriptor built from the wrong half of a beat (``descriptor
matches no queue; nearest is queue 1 request 0``), and ``poll_interval`` with ``no index read of queue 13 within
8160 cycles of its request at cycle 6224``. The figures of the other runs below were measured on that earlier RTL
and its cycles and figures are the same on commit 371cc03. An RTL with four park entries fails ``miss`` on its first part (design review, R6) and reaches only one
open miss at the parking limit, because the first queue fills the buffer.

.. list-table::
   :header-rows: 1

   * - Run
     - Time (s)
     - Cycles
     - Figures
   * - ``workload``
     - 0.82
     - 12,869
     - 500 descriptors per 1,000 cycles; no IOMMU request in the window
   * - ``single``
     - 0.46
     - 10,178
     - 137 per 1,000 cycles against the ID bound of 160
   * - ``long_latency``
     - 1.06
     - 15,841
     - 392 per 1,000 cycles against ``128 / L`` = 426
   * - ``latency``
     - 0.13
     - 2,686
     - lone request 7 cycles; burst of four 7 and 12 cycles
   * - ``core_reset``
     - 0.63
     - 13,358
     - 3 reads and 1 miss open at the reset
   * - ``ref_reset``
     - 1.78
     - 33,988
     - 256 count and 257 timeout doorbells over all queues; 7 of 16 attempts flushed on count; 94 count
       doorbells in the reference reset; 13 timeouts after it
   * - ``index_race``
     - 0.56
     - 10,706
     - 25 stale index beats ignored; 26% index share while fetches wait, never two in four transfers
   * - ``credits``
     - 1.21
     - 18,947
     -
   * - ``miss``
     - 0.53
     - 8,879
     - 189 descriptors of other queues while the miss waits; 5 misses open at the parking limit
   * - ``sweep``
     - 0.29
     - 5,388
     - 18 IOMMU requests; none for the full set
   * - ``restart``
     - 0.24
     - 4,477
     -
   * - ``config``
     - 0.46
     - 8,842
     - 19 error beats
   * - ``fetch_boundary``
     -
     - 9,798
     - 86 fetches end at a 4 KB boundary
   * - ``packed_rings``
     -
     - 5,778
     - 182 fetches start in the upper half of a beat, 143 in the lower
   * - ``poll_interval``
     -
     - 17,176
     - longest wait for an index read 4,333 cycles; 766 index reads

With one lane the workload's goal is 450 descriptors per 1,000 cycles (specification, section Throughput). The bench
does not judge the figure; sign-off compares it with the goal. The single-request and long-latency rates are
reported, not judged.

The sign-off's coverage check gave 99.4 % of lines and 98.2 % of branches over these runs on commit 6faa9cc, and
the same over the twelve runs of commit 834f216 (run r28).

Spare cells in the netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.0 the routed netlists hold 917 spare cells (Floorplan, section Spare cells), which the bench, run on
the RTL, never sees. They are in every check that runs on the netlists after global placement:

- the equivalence proof of the netlist of global placement against the RTL (``make equivalence``), which holds
  the spares and their tie cells, and the sign-off's own equivalence of the routed netlist;
- the four-state reset simulation of the routed netlist of each revision (``make fourstate-final`` and
  ``make eco-fourstate-final``), beside those of the RTL and the synthesized netlist: spare inputs sit on tie
  cells, so none carries an unknown into the design;
- the scan shift simulation of the routed netlist, whose chains take the six spare flops (``make scan-shift``);
- the floorplan and scan check, which holds every scan flop, spares among them, to its chain.

In the ECO revision two spare flops stand for the new registers. The equivalence proof of its routed netlist against
the patched RTL gives each of them its register's name in its own copy of the netlist, so that the checker pairs
them by name (tools README, section Equivalence).

Not checked
-----------

- The exact cycle at which a count flush meets a timeout cannot be seen at the ports. The ``ref_reset`` run moves the
  second descriptor one cycle at a time across the expected timeout, so one attempt meets it, and every outcome is
  held to the doorbell rules.
- Whether a fetch waited when an index read took an AR transfer is estimated from the producer index and credits, as
  above.
- Permission bits are given random values and not judged, since the base revision does not read them.
- Under the sign-off's mutant check the runs catch 28 of the 30 mutants drawn over all modules and all 20 drawn in
  control logic (run r28, as before). Two survive. The read enable of the odd context bank held high was not found to change any port.
  The tick synchronizer's output inverted adds one tick right after a core reset, which only moves the phase of the
  epochs, because no descriptor can be counted before the first sweep ends.

ECO revision
------------

The bench of the ECO revision is the base bench with ``eco/tb.patch`` applied to a copy, next to the RTL patch
(``make eco-sources``). The bench in ``tb/`` stays the bench of the base revision.

Write permission in the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model gives status 2 to a receive request (byte 13, bit 0) on a page whose IOMMU answer has no write permission,
with the bus address bytes of a translated request. A page that faults gives status 1 whatever its permission bits,
and the read permission is not used. The IOMMU's answer is fixed when its request is sent, so the model's page table
holds the bits of the entry for first lookups and for lookups again after a fill alike. Pages keep their random
permission bits (read 80 %, write 50 %) and requests their random direction, so that every run sends status-2
descriptors, from 7 in ``latency`` to 1,974 in ``credits``, each compared with the model in all 64 bytes (figure
``permission_fault_descriptors``).

Checked reads of ``STATUS`` judge ``PERMISSION_FAULT`` from the descriptors and the clears seen. A clear is a
``STATUS`` write with bit 3 set, and a core reset counts as one. The bit must read 1 when a status-2 descriptor was offered before the read's header was taken
and the beat of its request came after the response to the last clear. It must read 0 when no status-2 descriptor
has been offered since the last clear's header was taken and no fetched request that will fault is still in flight.
Otherwise the read does not judge the bit. This reads the interface as follows: the flag is set between the lookup
and the first cycle of the descriptor on ``desc_valid``, and a register write takes effect between the cycle its
header is taken and the cycle of its response. The end-of-run check judges the bit in every run, and the figures
``permission_status_reads_judged`` and ``permission_status_reads_open`` count the reads.

The permission run
~~~~~~~~~~~~~~~~~~

``+test=permission`` puts the rule to work in mid-traffic and around the clear. Eight queues run for 1,400 cycles,
each with four pages of read and write permission 00, 01, 10 and 11, at a ``desc_ready`` of 85 %, with ``STATUS``
reads and a clear in the traffic. Each of the eight classes of direction, read and write permission must occur at
least three times. Then the following steps are checked, each by a read of ``STATUS`` that the test judges itself.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Check
   * - Sticky flag
     - The flag reads 1 after the traffic and after a write of 1 to the other sticky bits (0x74). A write of 0x8
       clears it, and a read offered in the cycle after the write's last word reads 0.
   * - Fill without write permission
     - A receive request misses on a page without write permission, with a send on that page, receives on cached
       pages with and without write permission, a second receive on the page and a send parked behind it. While the
       answer is held, no descriptor of the queue leaves and the flag reads 0. After the fill exactly three
       descriptors have status 2 and the flag reads 1.
   * - IOMMU fault first
     - Receive and send requests on faulting pages with read 1 and write 0, and with read 0 and write 1, give status
       1. ``IOMMU_FAULT`` is set and ``PERMISSION_FAULT`` stays 0.
   * - Faults around a clear
     - A receive request misses on a new page without write permission, and its answer is released one cycle
       later in each attempt relative to a clear, from a fault offered 2 cycles before the clear's header is taken
       to an answer 2 cycles after the clear's response. A first attempt, 40 cycles after the clear, gives the span.
       A fault offered before the header was taken must leave the flag clear, and one answered after the response
       must set it. Between the two either outcome is accepted, but the attempts must end with the flag set in some
       and clear in others. The span holds the fault set in the cycle of the clear and in the cycle after it.
   * - Traffic again
     - Traffic with a clear in its midst, a ``STATUS`` read, and the end-of-run checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``permission_faults_in_traffic``
     - 356
   * - ``permission_answer_to_offer_cycles`` (IOMMU answer to the fault on ``desc_valid``)
     - 8
   * - ``permission_clear_packet_cycles`` (header of the clear taken to its response)
     - 5
   * - ``permission_meet_attempts``, ``permission_meet_flag_set``, ``permission_meet_undecided``
     - 18, 10, 14

On the ECO RTL the flag ends clear while the answer comes up to 3 cycles before the clear's header is taken, and set
from 2 cycles before it on.

The joined run
~~~~~~~~~~~~~~

The sign-off command takes twelve runs of a bench, so in the ECO revision ``single`` and ``long_latency`` also
share the run ``+test=single,long_latency``. A comma list runs its tests one after the other. Before the second test the block and
its partners are held in reset, and the model, the scoreboard, the partners' state and every random seed return to
their values at time zero. The test starts at the next multiple of 9.43 us, the common period of ``clk`` (943 ps) and
``ref_clk`` (10 ns), where both clocks have their phase of time zero, so that each test runs cycle for cycle as it
does alone. Each test is judged as in the base, and the run passes only if both do. Its figures carry the test name
as a prefix (``single_cycles``, ``long_latency_cycles``), and ``FIGURE cycles`` is their sum.

Results
~~~~~~~

The figures below come from the sign-off's function checks on the ECO revision (``signoff run signoff/pcg_eco.toml
-D build=build/eco_bench --only lock,design,bench,coverage,mutants -j 4``), on commit ffaebea with ``eco/tb.patch``
as described here, before it was committed. All twelve runs pass in Verilator 5.046, in 10.0 s of processor time
together.

.. list-table::
   :header-rows: 1

   * - Run
     - Time (s)
     - Cycles
     - Status-2 descriptors
     - Figures
   * - ``workload``
     - 0.82
     - 12,869
     - 1,210
     - 500 descriptors per 1,000 cycles
   * - ``single,long_latency``
     - 2.07
     - 10,178 and 15,841
     - 314 and 1,386
     - 137 and 392 per 1,000 cycles, as in the separate runs of the base
   * - ``latency``
     - 0.15
     - 2,686
     - 7
     - lone request 7 cycles
   * - ``core_reset``
     - 0.74
     - 13,358
     - 915
     -
   * - ``ref_reset``
     - 2.41
     - 33,988
     - 1,303
     -
   * - ``index_race``
     - 0.58
     - 10,706
     - 515
     -
   * - ``credits``
     - 1.15
     - 18,947
     - 1,974
     -
   * - ``miss``
     - 0.46
     - 8,879
     - 820
     - 5 misses open at the parking limit
   * - ``sweep``
     - 0.28
     - 5,388
     - 343
     -
   * - ``restart``
     - 0.24
     - 4,477
     - 417
     -
   * - ``config``
     - 0.44
     - 8,842
     - 347
     -
   * - ``permission``
     - 0.62
     - 12,722
     - 726
     - as above

Coverage reached 99.4 % of lines (998 of 1,004) and 98.2 % of branches (500 of 509). The mutant check caught 28 of
30 mutants over all modules and 20 of 20 in control logic. The two survivors are those of the base revision (the read
enable of the odd context bank held high, and the tick synchronizer's output inverted), and no mutant of that draw
fell in the permission logic.

The bench was also run outside the sign-off on variants of the RTL, each built in Verilator with the bench as above.

.. list-table::
   :header-rows: 1

   * - RTL
     - Outcome
   * - Base revision (no permission rule)
     - All twelve runs fail, ``permission`` among them, on descriptors with status 0 where 2 is expected.
   * - ECO RTL with the flag never cleared
     - ``permission`` fails with 27 errors, among them the read right after the clear; the other runs pass.
   * - ECO RTL with the rule taking the read permission bit of the entry
     - ``workload``, ``latency``, ``miss`` and ``permission`` fail, each on the descriptors' status; the others were
       not run.
   * - ECO RTL in which a clear wins over a fault in the same cycle
     - All twelve runs pass. The flag in the attempts around the clear turns from clear to set one attempt later,
       which the bench cannot tell from a longer path to the flag.

Proofs of the two rules
~~~~~~~~~~~~~~~~~~~~~~~

The ports cannot show two rules of the Interface (section Write permission): that a fault and a clear of
``PERMISSION_FAULT`` in the same cycle leave the flag set, and that a page standing in two ways of its set with
different write permission bits is judged by the lower way. Both are proved on the ECO revision's RTL with SymbiYosys
(``make eco-proofs``, ``checks/eco_rules/``), and each proof fails on a planted fault (``make eco-proof-cases``). A
proof passes only on the tool's PASS for every property, counted against the rules file; an unknown result, a time-out
of 120 s or a missing status fails. The ECO revision's routed netlist is proved equal to the patched RTL
(``make eco-equivalence``), so the rules hold in the layout as well.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Rule
     - Properties, each proved by k-induction
     - Planted fault, and the property that fails
   * - Sticky flag, in ``cfg_decoder``
     - A fault event and a clear (a ``STATUS`` write with bit 3 set) in one cycle leave the flag set; a clear alone
       clears it, a fault alone sets it, and otherwise it holds; reset clears it. ``STATUS`` bit 3 reads the flag,
       and a ``STATUS`` read response carries it. Three covers reach a fault beside a clear, a clear alone and a read
       of the set flag from reset through whole packets. Depth 10, ``scan_en`` at 0, reset in the first cycle.
     - ``tests/cases/eco_rule_clear_wins.patch``: the clear wins; ``set_and_clear_sets`` fails at step 6 of a
       trace from reset
   * - Lower way, in ``translation_cache``
     - With the four ways' SRAM words free in every cycle, a lookup faults exactly when it hits, is a receive
       request and the lowest hitting way has write permission 0; a hit takes the lowest hitting way's page frame;
       the fault event follows the dispatched lookup by one cycle. Two covers reach two hitting ways that differ in
       write permission, with the lower one writable and not. Depth 2, any start state.
     - ``tests/cases/eco_rule_highest_way.patch``: the highest hitting way decides; ``fault_from_lowest_way``
       fails with ways 2 and 3 hitting

Each proof took 2 to 3 s. The proof of the flag covers the register and its read path in the configuration decoder,
not the output buffer from the response word to ``cfg_out_data``. A cover of two hitting ways from reset was not
reached within 10 minutes, since the 256-cycle sweep comes first, so those covers start from any state.

Not checked
~~~~~~~~~~~

- Which cycle of the block a clear takes effect in, and in which cycle a fault sets the flag, cannot be seen at the
  ports. The attempts around the clear hold the meeting, but a clear that wins over a fault in its own cycle is not
  found by the bench. The proof of the sticky flag above covers that case.
- The flag is not judged in ``STATUS`` reads made while a fault may be in flight or may have met a clear. In the twelve
  runs no checked read was left unjudged (``permission_status_reads_open`` is 0), because before each of them either a
  fault had been offered since the last clear or none could have been set.
- The model fixes each page's answer when its request is sent and never changes it, so no run puts a page in two
  ways of a set with different permission bits, and the bench does not check the use of the lower way (Interface,
  section Write permission). The proof of the lower way above covers it.
