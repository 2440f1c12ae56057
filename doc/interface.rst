Interface
=========

The proxy command generator (``pcg``) reads work requests from 256 rings in GPU memory over an AXI4 read port,
translates each request's buffer address, and sends one 64-byte descriptor per request to the transport engine.
Doorbells for the descriptors follow on a separate link. Software sets the block up through in-band configuration
packets. This document gives what is seen at the ports and in the registers, and the outcome wherever two requests
meet on one address or resource. All multi-byte fields are little-endian. Byte ``i`` of a wide bus is bits
``8i+7`` to ``8i``.

Ports
-----

Every valid/ready pair transfers a word in each cycle in which both are high at a rising edge of ``clk``. A source
never withdraws a valid word and never changes it until it is taken. Every output is driven by a register through
buffers and inverters only, or is one of the constant bits given in the tables below. The eight valid and ready
outputs listed under Resets are also gated with the core reset. A data input reaches only the boundary registers of
its port, through at most their load select. The valid and ready inputs pass control logic before their first
registers, as given in Valid and ready inputs. No input reaches an output in the same cycle, except ``rst_n``
through the reset gating.

.. list-table:: Clocks, resets and scan
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 943 ps (1.06 GHz); 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion; resets the block together with its AXI, IOMMU,
       transport and configuration partners
   * - ``ref_clk``
     - in
     - 1
     - 100 MHz reference clock for the doorbell timeout, asynchronous to ``clk``
   * - ``ref_rst_n``
     - in
     - 1
     - reference clock reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 17
     - chain inputs; chains 0 to 15 are clocked by ``clk``, chain 16 by ``ref_clk``
   * - ``scan_out``
     - out
     - 17
     - chain outputs

.. list-table:: AXI4 read master (west edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``m_axi_arvalid``
     - out
     - 1
     - read address valid
   * - ``m_axi_arready``
     - in
     - 1
     - read address ready
   * - ``m_axi_araddr``
     - out
     - 64
     - byte address, always a multiple of 64
   * - ``m_axi_arid``
     - out
     - 4
     - transaction ID; an ID is reused only after the last beat of its previous read
   * - ``m_axi_arlen``
     - out
     - 8
     - beats minus one, 0 to 4
   * - ``m_axi_arsize``
     - out
     - 3
     - always 6 (64-byte beats)
   * - ``m_axi_arburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``m_axi_rvalid``
     - in
     - 1
     - read data valid
   * - ``m_axi_rready``
     - out
     - 1
     - read data ready
   * - ``m_axi_rdata``
     - in
     - 512
     - read data
   * - ``m_axi_rid``
     - in
     - 4
     - ID of the beat; beats of one ID come in order, beats of different IDs may interleave
   * - ``m_axi_rresp``
     - in
     - 2
     - response; anything but OKAY sets ``STATUS.AXI_ERROR`` and the beat is used as returned
   * - ``m_axi_rlast``
     - in
     - 1
     - last beat of a read

.. list-table:: IOMMU (north edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``iommu_req_valid``
     - out
     - 1
     - translation request valid
   * - ``iommu_req_ready``
     - in
     - 1
     - translation request ready
   * - ``iommu_req_data``
     - out
     - 64
     - translation request, see IOMMU messages
   * - ``iommu_rsp_valid``
     - in
     - 1
     - translation response valid
   * - ``iommu_rsp_ready``
     - out
     - 1
     - translation response ready
   * - ``iommu_rsp_data``
     - in
     - 64
     - translation response, see IOMMU messages

.. list-table:: Descriptor and doorbell links (east edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``desc_valid``
     - out
     - 1
     - descriptor valid
   * - ``desc_ready``
     - in
     - 1
     - descriptor ready
   * - ``desc_data``
     - out
     - 512
     - descriptor, see Descriptor
   * - ``desc_credit_valid``
     - in
     - 1
     - credit return valid; there is no ready, and the block takes one return in every cycle
   * - ``desc_credit_data``
     - in
     - 16
     - bits 7 to 0 queue, bits 15 to 8 number of credits returned
   * - ``db_valid``
     - out
     - 1
     - doorbell valid
   * - ``db_ready``
     - in
     - 1
     - doorbell ready
   * - ``db_data``
     - out
     - 64
     - doorbell, see Doorbell

.. list-table:: Configuration stream (south edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cfg_in_valid``
     - in
     - 1
     - packet word valid
   * - ``cfg_in_ready``
     - out
     - 1
     - packet word ready
   * - ``cfg_in_data``
     - in
     - 32
     - packet word
   * - ``cfg_in_last``
     - in
     - 1
     - last word of a packet
   * - ``cfg_out_valid``
     - out
     - 1
     - response word valid
   * - ``cfg_out_ready``
     - in
     - 1
     - response word ready
   * - ``cfg_out_data``
     - out
     - 32
     - response word
   * - ``cfg_out_last``
     - out
     - 1
     - last word of a response

Valid and ready inputs
~~~~~~~~~~~~~~~~~~~~~~

A valid or ready input decides in its own cycle whether a word moves, so it steers registers directly.
The table gives those registers and the path of least setup slack from each input in release 1.1 (run r21), on the
hand-off netlist and parasitics at the slow corner with the hand-off's functional SDC. Cells are counted from the
pin to the register, as gates (inverters included) plus buffers (delay cells included). The input delay counts
from the mean clock arrival at the registers (see Integration, Port budgets).

.. list-table::
   :header-rows: 1

   * - Port
     - Input delay (ps)
     - First registers, steered in the same cycle
     - Cells
     - Setup slack at SS (ps)
     - Path to an output
   * - ``m_axi_arready``
     - 470
     - the read address register (valid, address, ID and length) and the valid of its skid buffer
     - 4 + 2
     - +103.6
     - none
   * - ``iommu_req_ready``
     - 500
     - the request register and its skid buffer, valid and data of both
     - 7 + 3
     - +48.6
     - none
   * - ``desc_ready``
     - 375
     - the descriptor register (valid, data and queue), the valid and clock gate of its skid buffer, and the queue of
       sent descriptors that feeds the doorbell counts
     - 6 + 6
     - +57.8
     - none
   * - ``db_ready``
     - 375
     - the doorbell FIFO (fill level, head valid and the four entries), the timeout scanner (position and
       candidate), the valid of the count update stage, and the count ready towards the descriptor link
     - 16 + 1
     - +57.7
     - none
   * - ``cfg_out_ready``
     - 425
     - the response word register and its skid buffer, valid, data and last of both
     - 4 + 1
     - +144.2
     - none
   * - ``m_axi_rvalid``
     - 470
     - the valids of the read data register and its skid buffer, the ``m_axi_rready`` register, and the clock
       gates of both data registers
     - 2 + 1
     - +86.5
     - none
   * - ``iommu_rsp_valid``
     - 500
     - the valid of the response register and the load enable of its data
     - 3 + 2
     - +81.4
     - none
   * - ``desc_credit_valid``
     - 375
     - the valid of the credit return register and the load enable of its queue and count
     - 3 + 4
     - +112.6
     - none
   * - ``cfg_in_valid``
     - 425
     - the packet word register and its skid buffer (valid, data and last), and the ``cfg_in_ready`` register
     - 3 + 5
     - +110.9
     - none

A neighbour must drive each of these inputs within the input delay of its interface, and the slack is all that the
block leaves beyond it. Because no output depends on an input in the same cycle, a neighbour can derive its ready
from the block's valid, or its valid from the block's ready, without forming a loop through the block.

Rings and work requests
-----------------------

Queue ``q`` (0 to 255) owns a ring of ``2^RING_LOG2`` work requests of 32 bytes at byte address
``RING_BASE + q * 2^RING_SHIFT``, where ``RING_LOG2`` comes from the queue's context. Its producer index is the
16-bit value in bytes 1 and 0 of the 64-byte line at ``INDEX_BASE + 64 * q``. Indices count requests modulo
2^16, and request ``i`` lies at ring offset ``(i mod 2^RING_LOG2) * 32``. The GPU writes requests and then
advances the producer index. The block reads the index, fetches the requests between its fetch index and the
producer index, and advances its fetch index.

.. list-table:: Work request
   :header-rows: 1

   * - Bytes
     - Field
     - Use in the block
   * - 7 to 0
     - buffer address
     - bits 47 to 0 are translated; bits 63 to 48 are not used
   * - 11 to 8
     - length
     - copied by the byte map only
   * - 12
     - opcode
     - copied by the byte map only
   * - 13
     - flags
     - bit 0 is the direction (1 = receive); only the ECO revision acts on it
   * - 31 to 14
     - tag and user data
     - copied by the byte map only

Reads on the AXI port
~~~~~~~~~~~~~~~~~~~~~

A request fetch reads at most 8 requests of one queue. It ends at the last request of the ring and at the last
request before a 4 KB boundary of the bus address, so that a fetch neither wraps the ring nor crosses a 4 KB
boundary. Its address is the bus address of its first request rounded down to 64 bytes. When bit 5 of that bus
address is 1, the first request lies in bytes 63 to 32 of the first beat, and otherwise in bytes 31 to 0. The
number of beats is ``(h + count + 1) / 2``, rounded down, where ``h`` is that bit. Bytes of a beat that hold no
requested request are ignored.

An index read is one beat (``arlen`` 0) at ``INDEX_BASE + 64 * q``.

The block keeps at most one index read in flight for each queue, and issues none while the queue has known
requests that it has not fetched. It waits at least ``POLL_INTERVAL * 16`` cycles between two index reads of one
queue. Request fetches have priority on AR, and index reads take at most one AR transfer in four while a fetch
waits. At most 4 index reads are outstanding at a time. The block accepts every R beat in any order of IDs.

A returned producer index ``p`` is taken only if ``(p - fetch index) mod 2^16`` is at most ``2^RING_LOG2``.
Otherwise it is stale and ignored. An index that returns for a queue that is no longer active is dropped.

Credits
~~~~~~~

Each queue holds transport credits in its context. A fetch of ``n`` requests takes ``n`` credits, and a queue with
no credits fetches nothing. The transport engine returns credits on ``desc_credit_valid``. Returns are added to a
per-queue counter, and the queue's next visit adds the counter to the context's credits. The credits configured
for a queue, plus those returned and not yet spent, must never exceed 255. This is a rule for software and the
transport engine. A sum that would exceed 255 is held at 255 and sets ``STATUS.CREDIT_OVERFLOW``.

Address translation
-------------------

Buffer addresses are 48-bit virtual addresses in 64 KB pages. The virtual page number is address bits 47 to 16,
and the bus address is ``{page frame, address bits 15 to 0}``. The block keeps 256 sets of 4 ways. The set is
address bits 23 to 16 and the tag bits 47 to 24.

A lookup that misses parks the request, sends an IOMMU request, and holds every later request of the same queue
behind it. Requests of other queues pass. When the response arrives, the entry is written (unless the response
reports a fault), and the parked requests of the queue are looked up again in order. The block parks at most 16
requests, counting both the requests that missed and those held behind them. While 16 are parked, no further
request is looked up, whatever its queue.

.. list-table:: IOMMU request (``iommu_req_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 31 to 0
     - virtual page number (address bits 47 to 16)
   * - 35 to 32
     - tag
   * - 63 to 36
     - zero

.. list-table:: IOMMU response (``iommu_rsp_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 31 to 0
     - page frame (bus address bits 47 to 16)
   * - 35 to 32
     - tag of the request answered
   * - 36
     - read permission
   * - 37
     - write permission
   * - 38
     - fault: the page has no mapping
   * - 63 to 39
     - ignored

The IOMMU answers every request exactly once, in any order. A request holds its tag from two cycles before it is
first valid on ``iommu_req_valid``, and longer while ``iommu_req_ready`` is low, until its response is taken. A
response with a held tag is that request's answer and one with any other tag is dropped, so the IOMMU must answer
only requests that it has taken. The base revision trusts the IOMMU and does not read the permission bits, which are stored with the
entry. The ECO revision reads the write permission (see Write permission). A response with the fault bit set writes no entry. The request that it answers is sent as an error
descriptor with status 1, ``STATUS.IOMMU_FAULT`` is set, and the next parked request of the queue is looked up
again.

Write permission
~~~~~~~~~~~~~~~~

The ECO revision checks the write permission of every hit. A lookup that hits an entry whose write permission is 0,
for a receive request (direction bit 1), is a permission fault. This holds for a first lookup and for the lookup
again of a parked request after its fill. The request is sent as an error descriptor with status 2 in its place in
ring order, and it counts like any other descriptor for credits and doorbells. Its bus address bytes hold the page
frame of the entry that was hit, as for a translated request, and must not be used. ``STATUS.PERMISSION_FAULT`` is
set two cycles after the lookup, which is at the latest the first cycle in which the descriptor is valid on
``desc_valid``, and stays set until software writes 1 to it. Where the flag is set and cleared in the same cycle,
it stays set. A clear can therefore take away the flag of a fault whose descriptor has not yet left, and software
that clears the flag must allow for descriptors in flight. A send request, and any request that hits an entry with
write permission, is translated as in the base revision. The read permission is not checked in either revision.

Where a page stands in two ways of its set (section Requests that meet, two misses on one page), the lowest of
those ways is used, with its page frame and its write permission. The entries keep the IOMMU's answers until the
next sweep, so software must write ``CONTROL.INVALIDATE`` after the IOMMU withdraws write permission from a page or
changes its frame. Until that sweep ends, a lookup may use an answer given before the change.

Only one status is given. A response with the fault bit set writes no entry, and the request that it answers is
sent with status 1 whatever the permission bits of the response, so an IOMMU fault wins over a permission fault. A
response without the fault bit writes its permission bits into the entry, and the lookup again of the parked request
then applies the rule above. The base revision sends status 0 for every hit.

Invalidation
~~~~~~~~~~~~

After every core reset, and when software writes ``CONTROL.INVALIDATE``, the block clears the valid bit of every
entry. The sweep takes 256 cycles, during which ``STATUS.SWEEP_BUSY`` is 1 and no lookup starts. A request to the
IOMMU that holds its tag when a sweep starts is marked, even if the IOMMU has not taken it yet. The response to a marked request is discarded whenever it
arrives, and the request is sent again after the sweep with a new tag. The first lookup after a sweep therefore
never hits an entry from before it.

Descriptor
----------

A descriptor is 64 bytes on ``desc_data``. Bytes 0 to 62 are placed one by one by the byte map
(``BYTE_MAP0`` to ``BYTE_MAP62``). Byte 63 is the status.

.. list-table:: Byte map codes
   :header-rows: 1

   * - Code
     - Byte ``i`` of the descriptor takes
   * - 0
     - byte ``i`` of the queue's template
   * - 1 to 32
     - byte ``code - 1`` of the work request
   * - 33 to 38
     - byte ``code - 33`` of the 48-bit bus address
   * - 39
     - the queue number
   * - 40 to 63
     - zero

.. list-table:: Status byte (byte 63)
   :header-rows: 1

   * - Value
     - Meaning
   * - 0
     - the request was translated
   * - 1
     - error descriptor: the IOMMU reported a fault; the bus address bytes are zero
   * - 2
     - error descriptor: the page has no write permission for a receive request (ECO revision only, see Write
       permission)

A descriptor takes the template and the byte map as they are when its lookup is made. Descriptors of one queue
leave in ring order, one for each request. The order between queues is free.

Doorbell
--------

.. list-table:: Doorbell (``db_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 7 to 0
     - queue
   * - 15 to 8
     - number of descriptors counted, 1 to 255
   * - 16
     - cause: 0 count, 1 timeout
   * - 63 to 17
     - zero

The block counts the descriptors of each queue as they leave on the descriptor link. A queue whose count reaches
``DB_THRESHOLD`` gets a doorbell with exactly that count, and its count restarts from zero. If ``DB_THRESHOLD`` is
lowered below a queue's count, the count is kept until the queue's next descriptor, which sends the whole count with
the count cause, or until its timeout. A queue with a count
of at least one that has not reached the threshold gets a timeout doorbell with its count once its first counted
descriptor is between ``DB_TIMEOUT`` and ``2 * DB_TIMEOUT + 2`` ticks old, plus at most 600 core cycles. A tick is
one period of ``ref_clk``. No doorbell ever carries a count of zero. When a count flush and a timeout meet in one
cycle, one doorbell is sent, with the count cause. ``DB_TIMEOUT`` of 0 turns timeouts off. The sum of the counts of
a queue's doorbells equals the descriptors sent for it once its last doorbell has been sent.

Configuration packets
---------------------

A packet is a header word followed by its data words, with ``cfg_in_last`` on the last word. Every packet gets
exactly one response packet, in the order of the packets, with ``cfg_out_last`` on its last word.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 23 to 0
     - address: a register number, or a queue for contexts and templates
   * - 27 to 24
     - zero
   * - 31 to 28
     - opcode

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Packet
     - Data words in
     - Response words after the header
   * - 1
     - register write
     - 1
     - 0
   * - 2
     - register read
     - 0
     - 1
   * - 3
     - context write
     - 2 (bits 31 to 0, then 63 to 32)
     - 0
   * - 4
     - context read
     - 0
     - 2
   * - 5
     - template write
     - 16 (bytes 3 to 0 first)
     - 0
   * - 6
     - template read
     - 0
     - 16

The response header repeats the opcode and address, with a status in bits 27 to 24: 0 done, 1 unknown opcode,
2 wrong number of words, 3 address out of range. A packet with a nonzero status changes nothing, its response has
no data words, and ``STATUS.CONFIG_ERROR`` is set. The words of a packet that is too long are taken up to its
last word. Register numbers that are not listed read as zero and ignore writes.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - read
     - 0x50434701
     - constant
   * - 0x001
     - ``CONTROL``
     - read/write
     - 0
     - 0 ``ENABLE`` (fetches and index reads are issued; context accesses, returned indices and credit returns are
       served whatever its value), 1 ``DRAIN`` (no new fetch or index read), 2 ``INVALIDATE`` (write 1 to start
       a sweep; reads 0)
   * - 0x002
     - ``STATUS``
     - read, write 1 to clear bits 2 to 6
     - 0x2
     - 0 ``IDLE``, 1 ``SWEEP_BUSY``, 2 ``IOMMU_FAULT``, 3 ``PERMISSION_FAULT`` (ECO revision; reads 0 in the base revision), 4
       ``CREDIT_OVERFLOW``, 5 ``AXI_ERROR``, 6 ``CONFIG_ERROR``
   * - 0x003
     - ``RING_BASE_LO``
     - read/write
     - 0
     - ring base address bits 31 to 0; bits 5 to 0 read 0
   * - 0x004
     - ``RING_BASE_HI``
     - read/write
     - 0
     - ring base address bits 63 to 32
   * - 0x005
     - ``RING_SHIFT``
     - read/write
     - 12
     - bits 4 to 0: log2 of the bytes between two queues' rings, 5 to 24
   * - 0x006
     - ``INDEX_BASE_LO``
     - read/write
     - 0
     - producer index base bits 31 to 0; bits 5 to 0 read 0
   * - 0x007
     - ``INDEX_BASE_HI``
     - read/write
     - 0
     - producer index base bits 63 to 32
   * - 0x008
     - ``POLL_INTERVAL``
     - read/write
     - 0
     - bits 7 to 0: least time between index reads of one queue, in units of 16 cycles
   * - 0x009
     - ``DB_THRESHOLD``
     - read/write
     - 16
     - bits 7 to 0: descriptors per count doorbell, 1 to 255 (0 acts as 1)
   * - 0x00A
     - ``DB_TIMEOUT``
     - read/write
     - 0
     - bits 15 to 0: doorbell timeout in ticks of ``ref_clk``; 0 turns timeouts off
   * - 0x010 to 0x017
     - ``ACTIVE0`` to ``ACTIVE7``
     - read/write
     - 0
     - bit ``b`` of ``ACTIVEw`` makes queue ``32w + b`` active
   * - 0x020 to 0x05E
     - ``BYTE_MAP0`` to ``BYTE_MAP62``
     - read/write
     - 0
     - bits 5 to 0: code of descriptor byte ``i``

Bits that the table does not list read 0 and ignore writes.

``IDLE`` is 1 when no sweep runs, no AXI read, IOMMU request, parked or staged request, or descriptor is in flight,
and every descriptor sent has been counted for its doorbell. Counts that wait for their timeout and doorbells that
wait for ``db_ready`` are not covered.

Queue context
~~~~~~~~~~~~~

.. list-table:: Context (64 bits, one for each queue)
   :header-rows: 1

   * - Bits
     - Field
   * - 15 to 0
     - fetch index: the next request to fetch
   * - 31 to 16
     - producer index last taken
   * - 39 to 32
     - credits
   * - 43 to 40
     - ``RING_LOG2``, 1 to 15
   * - 44
     - index read pending
   * - 47 to 45
     - not used: kept as written
   * - 55 to 48
     - time of the last index read, in units of 16 cycles
   * - 63 to 56
     - zero: read as 0, and writes are ignored

Contexts and templates are not reset. Software writes them before it makes a queue active. A context read first
adds the queue's returned credits to the context and returns the sum.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two fetches of one queue
     - Fetches are issued in visit order, each from the fetch index that the previous one left, so their requests
       never overlap and leave in ring order.
   * - A credit return during a visit of its queue
     - The return is kept in the counter. If the visit folds the counter in that cycle, the counter restarts from
       the new return, so no credit is lost.
   * - A configuration write to an active context
     - The write replaces the whole context at the next visit slot, ahead of index results and round-robin visits.
       Returned credits not yet folded stay in the counter. Fetches issued before the write are not recalled.
   * - Stopping and restarting a queue
     - Software clears the queue's active bit, then reads the context until the index read pending bit is 0 and the
       credits equal the configured number. Only then may it write a new context and set the bit again. After a write
       to an active context, that number is the written credits plus those that were spent and not yet folded back
       when the write took effect.
   * - A configuration write to a template in use
     - A descriptor whose lookup comes before the write has the old template, one after it the new. For a
       descriptor in flight at the time of the write either is correct.
   * - A configuration write to the byte map in use
     - As for a template.
   * - A fill during a sweep
     - The response is discarded and its request sent again after the sweep.
   * - Two misses on one page
     - Each sends its own IOMMU request, and each response writes an entry. A page may then stand in two ways of its
       set, each with the answer given to it, and a lookup uses the lower of the two.
   * - A count flush in the cycle its timeout expires
     - One doorbell, with the count cause.
   * - An index read and a context write for one queue
     - If the index returns after the write, it is taken only if the queue is active and the index is not stale
       against the written fetch index.

Resets
------

``rst_n`` resets the core clock domain, and the configuration, AXI, IOMMU and transport partners with it, so that no
transaction survives the reset on either side. It asserts asynchronously and is released on the second rising edge
of ``clk`` after ``rst_n`` rises. From the cycle in which ``rst_n`` falls until release, the block drives
``m_axi_arvalid``, ``m_axi_rready``, ``iommu_req_valid``, ``iommu_rsp_ready``, ``desc_valid``, ``db_valid``,
``cfg_in_ready`` and ``cfg_out_valid`` low and ignores ``desc_credit_valid``. ``desc_credit_valid`` is ignored at
the release edge too, and a return is first taken at the next rising edge. After release the registers hold their
reset values, the active bitmap is empty, every doorbell count is zero, and a sweep runs. Contexts and templates
keep their contents. A word offered in the first cycle after release is accepted as soon as the block raises the
matching ready.

The eight outputs fall through the asynchronous clear of the synchronizer and the reset gating, without a clock
edge. The neighbours can rely on the assertion delays below, measured from the fall of ``rst_n`` at the pin to the
fall of each output at the pin. The release is clean when ``rst_n`` rises from 141.1 ps after a rising edge of
``clk`` at the pin at SS (114.8 ps at FF) until the next edge, since recovery leaves the rest of the period at
every corner. A rise within the remaining window is still safe, because the second flop of the
synchronizer stays low at the edge that meets it, but the release may then come one edge later.

.. list-table:: Assertion delay from ``rst_n`` to the outputs, block alone, both revisions (run r28)
   :header-rows: 1

   * - Output
     - Maximum at SS (ps)
     - Minimum at FF (ps)
   * - ``m_axi_arvalid``, ``m_axi_rready``
     - 585.1
     - 251.0
   * - ``iommu_req_valid``, ``iommu_rsp_ready``
     - 586.0
     - 249.7
   * - ``desc_valid``, ``db_valid``
     - 652.2
     - 294.2
   * - ``cfg_in_ready``, ``cfg_out_valid``
     - 628.4
     - 263.5

The figures include the 5 % derates and the driving cell that the constraints give ``rst_n``. Every one lies within
the 943 ps that the constraints give the reset ports. The paths are timed only with OpenSTA's preset and clear arcs
enabled (``sta_preset_clear_arcs_enabled``), which the constraints do not assume, so a top that enables them must
not count the output budgets against these paths.

``ref_rst_n`` resets only the reference clock domain. While it is asserted no ticks reach the core, so doorbells
flush on count only. Core registers and counts are kept, and timeouts resume after release.

Scan enable
-----------

``scan_en`` is 0 in functional operation and 1 while the chains shift, with both clocks at 10 ns. It reaches the
scan enable of the 17,902 scan flops (six of them spare flops) and the test enable of the 387 clock gates. It may change, in either direction,
from 300 ps after a rising edge of ``clk`` at its pin until 400 ps before the next one, and likewise against the
rising edges of ``ref_clk`` at its own pin. Where the tester gives both clocks the same edges in shift, the two
windows are one.

.. list-table:: Window of ``scan_en``, timed on release 2.1's hand-off views of both revisions (run r28, the same on
   both)
   :header-rows: 1

   * - Bound
     - Clock
     - Needed at SS
     - Needed at FF
     - Set by
   * - after the edge (hold)
     - ``clk``
     - 264.3 ps
     - 163.4 ps
     - the clock reaches the flops up to 375 ps after the pin at SS, with the 5 % derates,
       so a change soon after an edge reaches the scan enables before that edge does
   * - after the edge (hold)
     - ``ref_clk``
     - -160.9 ps
     - -100.9 ps
     - the one flop of chain 16, clocked 23 to 28 ps after the ``ref_clk`` pin at SS and long before a change of
       ``scan_en`` reaches it, so the change may even start up to 160.9 ps ahead of the edge
   * - before the next edge (setup)
     - ``clk``
     - 122.6 ps
     - 72.7 ps
     - the flops and clock gates on ``clk``
   * - before the next edge (setup)
     - ``ref_clk``
     - 318.6 ps
     - 204.5 ps
     - the one flop of chain 16, whose clock arrives soon after its pin

Both bounds include the 8 ps and 28 ps of uncertainty. Each flop and clock gate is timed against the edges of its
own clock at that clock's pin, so the window holds whatever the phase of ``ref_clk`` against ``clk``. It leaves 35.7 ps
of hold against ``clk`` and 81.4 ps of setup against ``ref_clk`` at SS on both revisions (run r28).
