cfg_decoder
-----------

``cfg_decoder`` takes configuration packets from the 32-bit stream, holds the register file, forwards context and
template accesses to ``queue_poller`` and ``template_store``, and sends one response packet for every packet in
the order of the packets. It handles one packet at a time.

Both stream ports have a two-entry skid buffer, so ``cfg_in_ready`` and ``cfg_out_valid`` come from flops (ANDed
with ``reset_n``) and ``cfg_out_ready`` goes only into flops. ``cfg_in_ready`` rises in the first cycle after the
reset is released. Words can enter and leave at one word per cycle.

Packet sequence
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Cycles
     - Action
   * - header
     - 1 per word
     - takes the header word, keeps the opcode and address and clears the word count
   * - data
     - 1 per word
     - shifts each data word into the top of a 512-bit buffer and counts it; leaves on ``cfg_in_last``
   * - check
     - 1
     - sets the status; a register write takes effect here, and context and template accesses raise their
       request
   * - request
     - until ready
     - holds ``ctx_req_valid`` or ``tpl_req_valid`` until the unit takes it
   * - wait
     - until response
     - waits for ``ctx_rsp_valid`` or ``tpl_rsp_valid``; read data is loaded into the buffer
   * - response header
     - 1 or more
     - sends ``{opcode, status, address}``; a register read loads its value into the buffer here
   * - response data
     - 1 per word
     - sends bits 31 to 0 of the buffer and shifts it down by one word

After ``k`` data words the buffer holds word ``i`` at bits ``32(i + 16 - k) + 31`` to ``32(i + 16 - k)``, so a
register write takes bits 511 to 480, a context write bits 511 to 448 and a template write the whole buffer. A
read response is shifted out from bit 0. The buffer has one clock gate that opens only when it shifts or loads.

A register read returns the value that the register had in the check cycle (the read data is registered once,
because the address is held for the whole packet).

Checks
~~~~~~

The first failing check sets the status, in this order:

.. list-table::
   :header-rows: 1

   * - Status
     - Condition
   * - 1
     - the opcode is not 1 to 6
   * - 2
     - the number of data words differs from the opcode's (a packet ends at its first ``cfg_in_last``; words past
       the 17th are taken but not counted further)
   * - 3
     - a context or template packet whose address has any of bits 23 to 8 set
   * - 0
     - none of the above

Register packets never get status 3. Every register number that the Interface document does not list, including
numbers above 0xFF, reads as zero and ignores writes. Header bits 27 to 24 are not checked. A packet with a nonzero
status changes nothing and sets ``STATUS.CONFIG_ERROR`` in its check cycle.

Registers
~~~~~~~~~

Every configuration register (``RING_BASE_LO`` to ``DB_TIMEOUT``, ``ACTIVE0`` to ``ACTIVE7`` and ``BYTE_MAP0`` to
``BYTE_MAP62``) has a clock gate of its own, which opens for a write to its number and during reset. The register
loads the write data, or its reset value while ``reset_n`` is low. Values are stored as written: a
``RING_SHIFT`` outside 5 to 24 is kept and used. Bits 5 to 0 of the two base addresses are not stored and read 0.

.. list-table::
   :header-rows: 1

   * - Output
     - Source
     - Timing
   * - ``ctrl_enable``, ``ctrl_drain``
     - ``CONTROL`` bits 0 and 1
     - the cycle after the check cycle of the write
   * - ``invalidate``
     - ``CONTROL`` bit 2 written as 1
     - one-cycle pulse in the cycle after the check cycle
   * - ``ring_base``, ``index_base``
     - the two halves of each base, bits 5 to 0 zero
     - each half changes with its own write
   * - ``active``
     - ``ACTIVEw`` bit ``b`` at bit ``32w + b``
     - the cycle after the check cycle
   * - ``byte_map``
     - ``BYTE_MAPi`` at bits ``6i + 5`` to ``6i``
     - the cycle after the check cycle

``STATUS`` bits 2, 4, 5 and 6 are sticky. An event input sets its bit in the cycle after the pulse, and a write of
1 clears it. When an event and a clearing write meet in one cycle, the bit stays set. In the base revision bit 3
reads 0. The ECO revision makes bit 3 sticky in the same way, set by ``permission_fault_event`` from the
translation cache.
``STATUS.IDLE`` is ``idle & !sweep_busy``, so that ``STATUS`` reads 0x2 during the sweep that follows every core
reset, as its reset value states, whatever the translation cache reports as busy.

Context and template access
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A context or template packet with status 0 raises one request and waits for exactly one response, for writes as
for reads. ``ctx_req_queue`` and ``tpl_req_queue`` are address bits 7 to 0. A context read returns the two words
of ``ctx_rsp_rdata`` (bits 31 to 0 first), a template read the 16 words of ``tpl_rsp_rdata`` (bytes 3 to 0 first).
Both response data buses are sampled only in the cycle of their valid. The response header of a write is sent
after the unit has answered, so a following packet always sees the write done.
