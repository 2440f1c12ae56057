translation_cache
-----------------

``translation_cache`` translates the buffer address of every dispatched request, parks the requests that miss,
asks the IOMMU for their page, and hands each translated request to the next expander lane. The cache has 256 sets
of 4 ways. Way ``w`` is the macro ``u_way<w>`` (``sram_translation`` around ``fakeram_256x64``), and all four are
read together at the set, so that tag compare and way select follow the macro outputs in the same cycle.

.. list-table:: Entry word
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 1
     - read permission
   * - 2
     - write permission
   * - 26 to 3
     - tag, address bits 47 to 24
   * - 58 to 27
     - page frame, bus address bits 47 to 16
   * - 63 to 59
     - zero

Pipeline
~~~~~~~~

One operation enters the pipeline per cycle. Cycles are counted from the acceptance of the request's beat on
``m_axi_rdata`` (cycle 0), as in the specification, section Pipeline and latency.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Action
   * - 2
     - issue
     - the dispatch register (or a park entry) gives the set, bits 23 to 16; the four ways and the template slices
       are read at the end of the cycle; the request and queue are copied into the stage register
   * - 3
     - hit
     - macro outputs at 240 ps, 24-bit tag compare in each way, way select, page frame select; the result drives
       ``xl_*`` and ends in the operand register of the lane, together with the template word on ``tpl_data``
   * - 4 and 5
     - lane
     - bytes 0 to 31, then 32 to 63 (see ``expander_lane``)
   * - 6
     - link
     - the descriptor link takes the lane's descriptor into the port register
   * - 7
     - port
     - ``desc_valid`` is high

A lone hit therefore reaches ``desc_valid`` 7 cycles after its beat, one cycle inside the bound of 8.

The set address, the enables of the ways and ``tpl_lookup_valid`` come from flops through the park entry pick, up
to 12 gates for the address and the enables and 7 for ``tpl_lookup_valid``. The macros are read for every
candidate operation, whether or not it issues. Only the decision to issue looks at the lane
credits, and it drives the stage register, the park entry states, the credit count and ``disp_ready``.

``xl_valid`` is high in cycle 3 for a hit whose queue has no parked request, and for an error descriptor. A miss, or
a request held behind its queue, gives no ``xl_valid``. When two ways of a set hold the same tag, the lower way is
selected. ``xl_bus_addr`` is the selected page frame above address bits 15 to 0.

Issue
~~~~~

The issue stage takes, in this order of priority:

#. the invalidation sweep, which owns the macros for 256 cycles, and the cycle of the ``invalidate`` pulse;
#. a fill write, which owns the macros for one cycle;
#. a park entry that needs service: a replay lookup of an entry in state ready, or the error descriptor of an
   entry in state fault (no translation read);
#. the request in the dispatch register.

A replay or error descriptor needs a lane credit and the template macros (``tpl_lookup_ready``). A dispatch lookup
also needs a free park entry, which it reserves until its result is known. ``disp_ready`` is high when all of these
hold and no park entry waits for service. It does not depend on ``disp_valid``.

Lane credits
~~~~~~~~~~~~

The cache holds one credit for each lane operand register, ``LANES`` after reset. An issue takes a credit, a pulse
on ``lane_release`` returns one in the same cycle, and an operation that gives no ``xl_valid`` returns its credit
at the end of cycle 3. Lanes are loaded and release their operand registers in the same rotation, so a credit
always stands for the lane that the descriptor link loads next.

``lane_release`` enters the issue decision without a register, because a lane releases in its first build cycle
and can take a new result at the end of the following cycle. Registering it would cost a cycle per descriptor in
each lane. The path runs from the lane state flops through ``disp_ready`` into the staging buffer.

Park entries
~~~~~~~~~~~~

The park buffer has 16 entries (``PARK_ENTRIES``, 4-bit entry numbers). They hold the requests that miss and the
requests held behind them. Each entry holds the queue, the whole request (256 bits, behind a clock gate), the IOMMU
tag, the victim way and a link to the next entry of its queue. The entries of one queue form a list in dispatch
order. Only the head of a list is ever looked up or sent to the IOMMU. Where several entries qualify for the same
step (service, IOMMU request, reservation), the lowest-numbered entry is taken.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Leaves on
   * - free
     - unused
     - a dispatch lookup result that misses (send) or is held (wait)
   * - wait
     - behind an older entry of its queue
     - the older entry leaving (ready)
   * - send
     - needs an IOMMU request
     - loading the request register (outstanding)
   * - outstanding
     - request sent, tag owed
     - the answer (ready or fault), or the start of a sweep (send)
   * - ready
     - to be looked up again
     - issue (issued)
   * - fault
     - to be sent as an error descriptor
     - issue (issued)
   * - issued
     - in the hit stage
     - hit or error descriptor (free, the next entry of the queue becomes ready), or a miss (send)

A dispatch lookup is held when its queue has an entry in any state other than free in cycle 3. A held request is
parked in state wait even if it hits, so requests of one queue leave in dispatch order. Requests of other queues
pass. Replays of one queue run one at a time, every second cycle at most.

A dispatch lookup starts only while a park entry is free besides the one reserved by the lookup in the hit stage.
Requests of other queues therefore pass while the requests that missed, together with those held behind them,
take at most 15 entries. With one miss open, other queues pass while at most 14 requests of its queue are parked
behind it, and the 15th fills the buffer. With one entry free, a dispatch lookup starts every second cycle, because
each lookup reserves that entry until its result is known in cycle 3. Once all 16 entries are taken, no new request
is looked up, including requests of other queues that would hit.

Every entry pick is a one-hot vector, and the request, queue, page and victim way are selected from it by and-or
trees, so that no 16-deep priority chain feeds the macro address or ``s3_request``. The 16 queue compares against
``s3_queue`` run from flops and enter ``xl_valid`` only at its last gate, after the tag compare.

Each dispatch lookup copies its request into its reserved entry at the end of cycle 3, whatever the result, so that
the entry's gate enable comes from flops and not from the tag compare. The copy is kept only when the entry leaves
state free.

IOMMU requests
~~~~~~~~~~~~~~

The lowest entry in state send is loaded into the request register together with the lowest free tag of 16. The
request counts as outstanding from that cycle. At most 16 requests are open at once, one for each tag, and every
entry can have one open. ``miss_valid`` is the register's valid flop. No request is loaded during a sweep, in the
cycle of the ``invalidate`` pulse, or while all 16 tags are owed.

A tag is owed from the load until its answer is taken, so no tag is reused while an answer for it may still come.
An answer whose tag is not owed is dropped. An answer to a marked tag frees the tag and is otherwise dropped.

An answer to a live tag frees the tag and moves its entry to ready. In the next cycle the entry word is written to
the entry's set in its victim way, and lookups wait for that cycle. An answer with the fault bit moves the entry to
fault instead, writes nothing, and pulses ``iommu_fault_event`` in the next cycle. The error descriptor follows as
an operation of the pipeline, with status 1 and a bus address of zero.

The victim way is recorded in cycle 3 of the lookup that missed: the lowest way whose valid bit was 0, or, if all
four were valid, a two-bit counter that advances with every such miss. Two misses outstanding on one set may pick
the same invalid way. The later fill then replaces the earlier one, whose replay misses and asks the IOMMU again.

Invalidation
~~~~~~~~~~~~

After every core reset, and in the cycle after an ``invalidate`` pulse, the sweep writes zero to all four ways at
one set per cycle, sets 0 to 255, for exactly 256 cycles. ``sweep_busy`` is high during the sweep and during the
reset. A pulse during a sweep is absorbed, because no entry can be written before the sweep ends.

When a sweep starts, every owed tag is marked and every outstanding entry returns to send, including one whose
request still sits in the request register or the IOMMU port. These entries are sent again after the sweep, each
with a new tag. Entries in state ready miss on their replay after the sweep and ask again. An answer that arrives in
the cycle of the pulse itself is taken, but its fill write falls into the sweep and is dropped, so its entry also
asks again after the sweep. The first lookup after a sweep therefore never hits an entry written before it.

Functional ECO
~~~~~~~~~~~~~~

The permission rule of the ECO belongs in the hit logic of cycle 3. There, ``way_word`` holds the four entry words
(bit 2 of each is the write permission), ``way_select`` is the one-hot selected way, and ``s3_request`` bit 104
(byte 13, bit 0) is the direction of the request. A hit that is not held already gives ``xl_valid`` and frees its
entry, so the rule only changes ``xl_status`` (bit 1) and adds its sticky flag. No state machine changes.

Verification notes
~~~~~~~~~~~~~~~~~~

* ``busy`` is high while any park entry is taken, an operation is in the hit stage, a fill write is pending or a
  tag is owed, marked tags included.
* At most one IOMMU request is in the request register, and the IOMMU port adds two more registers.
* The entry request, queue and stage registers have no reset. Their contents matter only while the matching state
  is valid, and every control path is free of unknowns after the reset.
