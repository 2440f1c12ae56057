queue_poller
------------

``queue_poller`` makes one visit per cycle to one queue context. A visit is a read-modify-write of the 64-bit
context: the context is read at the end of the select cycle, modified in the next cycle and written back in the
cycle after. Even queues live in ``u_context_bank0`` and odd queues in ``u_context_bank1``, at row ``queue / 2``.
The poller also keeps the returned credits of every queue in flops, decides every request fetch and producer index
read, and applies returned producer indices.

Visit pipeline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Action
   * - 0
     - select
     - picks the visit, presents the queue to its bank (read at the end of the cycle), reads and clears the
       queue's credit counter, and registers the bypass choice
   * - 1
     - modify
     - takes the context from the bank or from the bypass, adds the credits, decides a fetch or an index read,
       applies an index result, and registers the new context and any offer
   * - 2
     - write
     - writes the context at the end of the cycle; a configuration access gets ``ctx_rsp_valid`` with the new
       context on ``ctx_rsp_rdata``

A fetch or index read decided in cycle 1 is offered from a register (``fetch_valid``, ``index_read_valid``) from
cycle 2 until the read master takes it. The read master raises ``m_axi_arvalid`` for a fetch no earlier than cycle 4
of the visit.

A visit in cycle 1 takes its context from the write register when the visit one cycle ahead was to the same queue,
else from the last-written register when the visit two cycles ahead was to the same queue (that write and this read
met at one edge, and the register file returned the old word), else from the bank. Both choices are made in cycle 0
from registered queue numbers, so cycle 1 only selects.

Visits
~~~~~~

Each cycle at most one visit starts, from the first source in this list that has one.

.. list-table::
   :header-rows: 1

   * - Source
     - When
     - What the visit does
   * - configuration access
     - ``ctx_req_valid``; ``ctx_req_ready`` is always 1
     - a read adds the returned credits and returns the sum; a write replaces the whole context, reads nothing
       and leaves the credit counter alone
   * - index result
     - a producer index waits in the 4-entry result queue
     - adds the returned credits, clears the pending bit, and takes the index if the queue is active and
       ``(index - fetch index) mod 2^16`` is at most ``2^RING_LOG2``
   * - retry
     - the fetch claimant, once the offer register is free and enough slots are free
     - as a round-robin visit
   * - poll
     - the poll pointer, while an index read can be offered and the previous visit was not a poll visit
     - adds the returned credits and may issue an index read
   * - round-robin
     - the round-robin pointer, while no fetch claim is held
     - adds the returned credits and may issue a fetch

Retry, poll and round-robin visits need ``ENABLE`` = 1 and ``DRAIN`` = 0. Configuration accesses and index results
are always visited, so the pending bit of a stopped or drained queue still clears.

The round-robin and poll pointers each hold the next queue to visit, found one cycle ahead by a search over the
active bitmap. The search takes the live bits of the pointer's own group of 16 queues and registered summaries of
all 16 groups (which group has an active queue, and its first one), so a change of ``active`` reaches the search
within two cycles. Every visit checks the queue's active bit again in cycle 1, and a queue that is no longer active
only has its credits folded.

Fetch decision
~~~~~~~~~~~~~~

A round-robin or retry visit of an active queue fetches ``n = min(8, known, credits, left in block)`` requests, where
``known`` is the producer index minus the fetch index, ``credits`` is the context's credits plus the folded
counter, and ``left in block`` is the smaller of the requests left up to the end of the ring and those left up to
the next 4 KB boundary of the bus address. The visit's first cycle adds bits 11 to 5 of ``RING_BASE`` and of
``queue << RING_SHIFT`` and registers the sum, the ring's start within its 4 KB page in requests. The next cycle
adds the fetch index's ring offset to it, so the page limit costs one 7-bit adder in the fetch decision.
It fetches only when ``n`` is at least 1, the fetch offer register is free in the next cycle, no other
queue holds the fetch claim, and the staging buffer has at least ``n`` free slots after any offer taken in this
cycle. A fetch is never shortened to fit the free slots, because every read holds one of the 16 IDs for the whole
read latency. The write-back deducts ``n`` credits and advances the fetch index by ``n``.

The first round-robin visit that wants a fetch but cannot make one takes the fetch claim with its queue and ``n``.
The round-robin pointer then returns to the claimant and stops. The claimant gets a retry visit as soon as the
offer register is free and ``n`` slots are free, but never in the cycle right after another retry visit, and no
other queue fetches meanwhile. Every visit of the claimant stores its ``n`` again, so a credit fold or an index
result can raise it, and a retry can then find too few slots and wait again. The claim ends when a visit of
the claimant fetches or wants nothing, when the claimant leaves the active bitmap, or when ``ENABLE`` falls or
``DRAIN`` rises. Round-robin visits then go on with the queue after the claimant, so waiting queues are served in
queue order whatever the timing of the resources.

Index reads
~~~~~~~~~~~

Index reads come only from poll visits. A poll visit issues one when the queue is active, its pending bit is 0, no
counted index read belongs to the queue, the fetch offer register holds no fetch of the queue, the producer index
equals the fetch index, and ``(time - stamp) mod 2^16`` is at least ``POLL_INTERVAL``. The write-back
sets the pending bit and stores ``time + 1`` in the stamp. The time is a 20-bit free-running cycle count whose
upper 16 bits count units of 16 cycles, so two index reads of one queue are always more than
``POLL_INTERVAL * 16`` cycles apart. The stamp has 16 bits: its lower byte is the context's stamp field and its
upper byte is kept in context bits 63 to 56, which a context read returns as 0. A context write stores the upper
byte that makes the stamp the latest time, up to now, with the written lower byte, so the written stamp's age
starts below 256 units as the lower byte alone gives it. After ``2^20`` cycles the time wraps, and a queue whose
stamp is that old may wait up to one more interval.

Poll visits happen only while fewer than 4 index reads are counted and the index offer register is free in the next
cycle, so no poll visit is lost for want of an offer register, and the poll pointer serves the queues in order. An
index read is counted from its offer until the visit of its result. This count enforces the limit of 4 outstanding
index reads for the whole block and bounds the result queue, so index beats never wait.

The queues of the counted index reads are kept in four entries. An entry is loaded from the index offer register in
the cycle after the decision, which is early enough because poll visits never come back to back, and it is cleared
when the result visit is selected. A poll decision in that cycle still sees the entry, because the decision reads
the entries as they stood at the start of the cycle. The entries keep the limit of one index read in flight for each queue when a
configuration write clears the pending bit of a read that is still out. A fetch of the queue that still waits in the
fetch offer register also holds the index read back, since the index read could otherwise reach AR first. In both
cases the queue is polled again on the next round of the poll pointer.

Credit counters
~~~~~~~~~~~~~~~

``credit_valid``, ``credit_queue`` and ``credit_count`` are registered on entry, because the descriptor link sits at
the far edge of the block. In the next cycle the queue's counter is read, the count is added with saturation at 255,
and the sum goes into a one-entry write buffer. The buffer is written into the counter one cycle later. A counter
read in between (for a fold or for a further return) takes the buffer when it holds the same queue.

A visit in cycle 0 reads and clears its queue's counter, including a value in the write buffer. A return that is
added in the same cycle for the same queue starts from zero, so it stays in the counter for the next visit and no
credit is lost. The 256 counters are reset to 0 and are clocked in 16 groups of 16 behind ``clock_gate``.

``credit_overflow_event`` is a one-cycle pulse, one cycle after a counter sum or a fold would pass 255. The value is
held at 255.

Interfaces
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Rule
   * - ``ctx_rsp_valid``
     - exactly 2 cycles after the cycle in which ``ctx_req_valid`` is high, for reads and writes
   * - ``fetch_valid``, ``index_read_valid``
     - from registers; held with their fields until taken; a new offer is made only into a free register
   * - ``fetch_ready``, ``index_read_ready``
     - may rise in the cycle the read master takes its waiting request; the poller counts the slots of an offer
       taken in that cycle against ``free_slots``
   * - ``busy``
     - an index read is counted (offered and its result not yet visited)

Contexts are not reset. A configuration read of a context that was never written returns an unknown word in
simulation, and so does the credit overflow flag of that visit.

Hazards
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Resolution
   * - visits of one queue in consecutive cycles
     - bypass from the write register
   * - a read at the edge at which the same context is written
     - bypass from the last-written register
   * - a credit return in the cycle of the fold
     - the fold takes the counter and the write buffer; the return starts the counter again
   * - a configuration write between a visit's read and write-back
     - visits are in order in the pipeline, so the later visit sees the written context by bypass
   * - an index result after a configuration write
     - the stale check uses the written fetch index, and the active bit is checked in cycle 1
   * - a configuration write while an index read of the queue is out
     - the written pending bit may be 0, but the queue gets no new index read until the old result is visited
   * - a poll visit while a fetch of the same queue waits in the offer register
     - no index read, so the fetch reaches AR first
   * - a shared resource that frees at a fixed period
     - fetches go through the claim and index reads through the poll pointer, so no queue can be locked out
