axi_read_master
---------------

``axi_read_master`` turns request fetches and index reads into AXI4 reads on 16 IDs, one read per ID at a time, and
routes the returned beats: index beats to the poller, request beats to the staging buffer. Both AXI channels pass
a boundary register with a skid register, so ``m_axi_arvalid``, ``m_axi_araddr`` and ``m_axi_rready`` come from
flops, and ``m_axi_arvalid`` and ``m_axi_rready`` are ANDed with ``reset_n``.

Read issue
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Action
   * - 0
     - take
     - a fetch offer is taken into the fetch holding register, with ``alloc_slot`` and the queue's ring base
       ``RING_BASE + (queue << RING_SHIFT)``; an index read offer is taken into the index holding register
   * - 1
     - issue
     - the request gets the lowest free ID, its table entry is written, and its address and length go into the
       AR register (or into the AR skid register while the port is stalled)
   * - 2
     - port
     - ``m_axi_arvalid`` is high until ``m_axi_arready``

``fetch_ready`` and ``index_read_ready`` are high while the holding register is empty or its request issues in this
cycle. A fetch issues first. An index read issues when no fetch waits, or when at least three fetches have issued
since the last index read and the waiting fetch belongs to another queue, so index reads take at most one AR transfer
in four while a fetch waits and never pass a fetch of their own queue. Either needs a free ID and an empty AR skid
register. Whether the two holding registers hold the same queue is kept in a flop, updated as either is loaded, so
the compare stays off the path from ``fetch_ready`` into the poller.

Up to two reads wait in the AR register and its skid register while the port is stalled. They were chosen when they
issued, so a fetch that appears later goes out after them.

.. list-table::
   :header-rows: 1

   * - Read
     - ``m_axi_araddr``
     - ``m_axi_arlen``
   * - fetch of ``n`` requests from index ``i``
     - the first request's address ``a = RING_BASE + queue * 2^RING_SHIFT + (i mod 2^RING_LOG2) * 32``, rounded
       down to 64
     - ``(a[5] + n - 1) / 2``, rounded down
   * - index read
     - ``INDEX_BASE + 64 * queue``
     - 0

``m_axi_arsize`` is 6 and ``m_axi_arburst`` is 1 (INCR). Bits 5 to 0 of ``RING_BASE`` and ``INDEX_BASE`` are not used.
The ring base is summed as the fetch is taken, so ``fetch_queue`` must come from a register (it does, in the poller).

Read data
~~~~~~~~~

A beat accepted on the port (cycle 0) goes into the R register, or into the R skid register when the R register
still holds an earlier beat. ``m_axi_rready`` falls in the cycle after the skid register fills, and every beat is
accepted in any order of IDs.

In cycle 1 the R register presents the beat together with its ID's table entry:

* An index beat goes to the poller on ``index_valid``, with the queue and bytes 1 to 0 of the beat, and leaves the
  register in the same cycle. The poller never has more index reads outstanding than its result queue holds, so
  index beats never wait.
* A request beat is offered to the staging buffer on ``beat_valid`` with ``beat_data`` straight from the R register,
  and leaves when ``beat_ready`` is high. ``beat_take`` and the two slot numbers follow from the entry.

.. list-table:: Transaction table (one entry per ID)
   :header-rows: 1

   * - Field
     - Bits
     - Written at issue
     - Updated when a beat leaves
   * - busy
     - 1
     - set
     - cleared by the beat with ``m_axi_rlast``
   * - index read
     - 1
     - kind of the read
     -
   * - queue
     - 8
     - queue of the read
     -
   * - next slot
     - 7
     - ``alloc_slot`` of the fetch
     - advanced by the halves taken
   * - requests left
     - 4
     - fetch count
     - reduced by the halves taken
   * - odd
     - 1
     - bit 5 of the first request's address
     - cleared

The lower half of a beat is taken when ``odd`` is 0 and a request is left, and the upper half when one more request
is left (or, for an odd first request, when any request is left). ``beat_slot0`` is the next slot, and ``beat_slot1``
is the next slot plus one, or the next slot itself when only the upper half of the first beat is taken. An ID is
free again in the cycle after its last beat leaves the R register, so a new read never reuses a table entry that a
waiting beat still needs.

A beat with ``m_axi_rresp`` other than OKAY is used as returned, and ``axi_error_event`` pulses for one cycle in the
cycle after it leaves the R register.

The R register and its skid register (512 bits each) are clocked behind ``clock_gate`` only when a beat is loaded
into them.

``busy`` is high while an ID is busy, a holding register, the AR register or its skid register is full, or a beat
is held in the R register or its skid register.
