Run 19: late leaves resized, not kept
======================================

In run r18 the latest sink at SS lay 2.9 ps under the cap of 350 ps and the earliest port register 3.1 ps above
its floor of 320 ps, a spread of 24.0 ps in a window of 30 ps. Release 1.0 named 14 registers of
``u_descriptor_link`` as its latest sinks. On the routed tree of run r17 they hang on leaf 198 (22 sinks), whose
buffer is fed by another leaf buffer, so these sinks lie one buffer level deeper than the rest:

::

     8   24.7   30.5 1200.5 ^ clkbuf_4_11__f_clk_trunk9511/Y (BUFx12f_ASAP7_75t_L)
     7   10.8   34.5 1235.0 ^ clkbuf_leaf_60_clk_trunk9511/Y (BUFx6f_ASAP7_75t_L)
    22   10.6   28.3 1263.3 ^ clkbuf_leaf_198_clk_trunk9511/Y (BUFx6f_ASAP7_75t_L)
                 1.4 1264.6 ^ u_descriptor_link.sent_entry[15]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

The next latest sinks, 1 to 2 ps earlier, are the registers behind the doorbell batcher's clock gates of queues
136 to 143 (eight registers to a gate).

The trial resized at the tree stage, after the latency trim, the drivers of every leaf whose latest sink lay within
3 ps of the latest: first the leaf's own driver, then the buffer feeding it, each kept only where it made that
leaf's latest sink at least 0.5 ps earlier on the estimated wires. Of seven late leaves, two kept a larger parent
(``clkbuf_5_17__f`` and ``clkbuf_5_16__f``, ``BUFx4f`` to ``BUFx6f``, 5 ps earlier each), and five gained nothing, the
gated ones included. The latest sink of the whole tree moved from 363.3 to 363.7 ps on the estimate. A first version
that resized the leaf drivers alone kept none of five.

Routed and extracted, against run r18 (the same flow without the resizing):

.. list-table::
   :header-rows: 1

   * - At the latency trim, pin buffer ``BUFx6f``
     - Run r18
     - Run 19
   * - mean arrival (ps)
     - 332.6
     - 333.3
   * - latest sink (ps)
     - 347.3
     - 349.0
   * - earliest port register (ps)
     - 323.3
     - 324.0
   * - setup at SS, flow's extraction (ps)
     - +48.9
     - +43.6

The latest sink came 1.7 ps later, not earlier, and the whole tree 0.7 ps later, since each larger buffer loads the
level above it. The spread between two routed layouts of the same tree moves by 1 to 2 ps on its own (runs r17 and
r18 differ only in the hold repair after the tree, and their latest sinks lie 2.4 ps apart), which is as much as the resizing could
gain. The resizing was taken out of the flow. The window is held by the latency trim, which picks the pin buffer
that keeps both ends furthest inside their limits on the routed tree. Not run: sign-off on this layout.
