Run 18: hold to 6 ps with delay cells, the layout of release 1.1
================================================================

Run r17 left the SRAM data input ``u_queue_poller.u_context_bank0.u_ram/wdata_in[33]`` at +5.8 ps on the flow's
extraction, 2.2 ps under the 8 ps it had been repaired to on the global routes, and the cell area 23 um2 under the
new cap. Release 1.0 had landed 0.7 ps under its flow at the same kind of pin. Sign-off's hold at FF in release
1.0, by class against the flow's margin of 5 ps (``flow/hold_landing.py`` on the sign-off's timing tables of run
r16):

::

    class           endpoints  margin ps  worst ps  above margin  worst endpoint
    input_ports          1145        5.0      10.7          +5.7  u_descriptor_link.credit_queue[6]$_DFFE_PP_/D
    scan_inputs         17896        5.0       6.2          +1.2  u_doorbell_batcher.g_queue[39].count[6]$_SDFF_PP0_/SI
    macro_inputs         1516        5.0       4.3          -0.7  u_translation_cache.u_way0.u_ram/wd_in[25]
    registers           17134        5.0       8.1          +3.1  u_batch_timer.u_toggle_sync/stage2_n$_DFF_P_/D

Sign-off landed short of the flow at the SRAM inputs alone, and only 1.2 ps above it on the scan inputs. This run
changed the hold repair in three ways (``repair_hold`` in ``flow/common.tcl``, settings in ``flow/settings.tcl``):

- the margin is 6 ps, the block's goal, so that the scan and register endpoints land above it by what they gained
  before;
- the SRAM clock pins take 12 ps of hold uncertainty instead of 8 during the repair alone, so that their data
  inputs are repaired to 10 ps, and nothing else pays for it;
- the kit's delay cells ``HB1xp67`` to ``HB4xp67`` serve the repair. The flow bars every ``xp`` cell, as the
  thinnest cells crowd the pins, and lifts the bar for these four during the hold repair alone.

The rest of the flow is that of run r17. Hold requirement before the tree stage's repair, now at 6 ps:

::

    class            < margin        < 0   worst ps  sum needed ps  leaf change
    input_ports          1115       1095      -35.0          30640            -
    scan_inputs           509         78      -16.6           1736          504
    macro_inputs          378        305      -17.2           4163            -

The repair used 2,516 ``HB1xp67``, 302 ``HB2xp67``, 421 ``HB3xp67``, 455 ``HB4xp67``, 60 ``BUFx2`` and 13 ``BUFx4``, all
RVT. Hold buffers of the routed layout by class:

::

    class           buffers   area um2  endpoints worst slack ps  leaf change
    input_ports        1301       97.4        919           15.0            -
    scan_inputs        1271       74.7        983            9.0         1260
    macro_inputs        672       48.7        558           17.4            -
    registers           523       37.0        497           22.7            -
    all                3767

The sign-off command's slack check on this layout (``--only slack``) gave setup +48.9 ps at SS and hold +8.6 ps
at FF in both modes, and by class:

::

    class           endpoints  margin ps  worst ps  above margin  worst endpoint
    input_ports          1090        6.0      11.1          +5.1  u_axi_read_master.rready_q$_SDFF_PP0_/D
    scan_inputs         17896        6.0       8.6          +2.6  u_doorbell_batcher.g_queue[89].count[7]$_SDFF_PP0_/SI
    macro_inputs         1516       10.0      12.1          +2.1  u_queue_poller.u_context_bank0.u_ram/wdata_in[42]
    registers           17189        6.0       8.7          +2.7  u_batch_timer.u_toggle_sync/stage2_n$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Routed layout
     - Release 1.0 (run r16)
     - Run r17
     - Run r18
   * - hold buffers: input ports, scan, SRAM inputs, other
     - 2,657, 5,752, 974, 64
     - 2,665, 1,189, 1,180, 635
     - 1,301, 1,271, 672, 523
   * - hold buffers, all, and their area (um2)
     - 9,447, 754
     - 5,669, 489
     - 3,767, 258
   * - setup at SS (ps)
     - +37.3 sign-off
     - +36.6 flow
     - +48.9 sign-off
   * - hold at FF (ps)
     - +4.3 sign-off
     - +5.8 flow
     - +8.6 sign-off
   * - latest sink, earliest port register at SS (ps)
     - 348.7, 324.2
     - 349.5, 322.4
     - 347.1, 323.1
   * - cells without taps
     - 79,698
     - 76,081
     - 74,236
   * - cell area (um2)
     - 12,798.0
     - 12,576.8
     - 12,355.1
   * - power on the workload at TT (mW)
     - 100.2
     - not run
     - 99.9

Both goals of release 1.1 are met on this layout with room: hold at FF 2.6 ps above 6 ps, and the cell area
245 um2 under the cap. The delay cells halved the area of the hold repair at a higher margin. The flow's own
extraction gave the same setup and hold as the sign-off (+48.9 and +8.6 ps). The layout of this run is the base of
release 1.1. The flow was run twice more with only comments and a load check changed, and gave the same routed DEF
byte for byte. Not run here: the other sign-off checks, which runs r21 and r22 made on the same layout.
