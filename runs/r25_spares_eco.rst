Run 25: spares in the base, and the permission rule as a metal-only change
=========================================================================

Run r25 is the series of layouts that settled release 2.0, built with ``make gds THREADS=8`` and ``make eco
THREADS=8`` on one build folder from the working tree of commits 2ec29c5 to 5dabb52, with partial and whole
sign-off runs between them. Each step below names what it changed and what it showed. Before this series, three
ECO layouts on earlier bases with spares (not kept) had missed setup in the flow's own timing: the copied cone
mapped onto the spare kinds as a whole by ABC (-124 ps), the cells assigned gate by gate by the pull of their nets
and refined by wire length (-55 ps), and spare ``BUFx4`` buffers on the new nets over 20 um (-58 ps), each worst at
``u_cfg_decoder.read_value[3]`` or the fault event's register.

Base with a ``read`` group, no spare flop in it
-----------------------------------------------

A dense group of 27 gates at the read path of STATUS bit 3 (``u_cfg_decoder.read_value[3]``) lifted that endpoint
to +20.1 ps, but the fault event's register took a spare flop of the ``status`` group, 30 um west of the end of its
cone, and its wires ran east to the group and back:

::

    setup wns -50.9
    spare_status_6_sdfhx1_0/D (SDFHx1_ASAP7_75t_L) 1214.7 1265.6  -50.9 (VIOLATED)
    u_cfg_decoder.read_value[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1246.8 1226.8   20.1 (MET)

The patch read one input, the core reset, from a buffer net 75 um east of the cone, although dozens of other
nets of the base's reset tree carry the same signal.

Two spare flops in the ``read`` group, and the nearest copy of a signal
-----------------------------------------------------------------------

The ``read`` group got two spare flops, and ``flow/eco_match.py`` lists every base net that ABC proves equal to
one the patch reads, so that the layout stage taps the copy nearest each spare (13 inputs moved). Two faults of
the routing showed on the way and were mended: a branch via at the very point of a kept via of its own net
(``Cut Short`` in the spliced layout; the splice now leaves such vias out), and a violation at a branch's tap that
the routing session had excused as a contact with a detached pin (it now tries the next tap). The flow then
gave +7.4 ps of setup at SS and +8.2 ps of hold at FF.

The base of this step passed the whole sign-off (``signoff run signoff/pcg.toml -j 7``, 54 minutes):

::

    SIGNOFF PASS pcg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    setup_slack_ns=0.038479 hold_slack_ns=0.008184 cell_area_um2=12464

but the project's clock check failed it, which the sign-off does not judge:

::

    FAIL insertion delay 359.3 ps, over 350 ps
    FAIL 90 port registers clocked outside 320 to 350 ps, such as {u_doorbell_batcher.count_ready$_SDFF_PP0_/CLK (353.9 ps)} ...
         6 spare flops: 336.6 to 347.3 ps, other registers 330.2 to 359.3 ps
    ok   spare flops clocked within the other registers' arrivals, none the latest sink

The tree stage had estimated 350.6 ps against its aim of 344.0 ps with two trim buffers; without the second it
would have been about 331 ps. The routed tree came out at the estimate (351.0 ps with the slowest pin buffer),
not 3 to 12 ps earlier as in release 1.0, and the trim after routing could take off only 9.8 ps:

::

    cell                         mean   latest  earliest port   margin
    BUFx24_ASAP7_75t_L          351.0    369.2          344.2    -19.2
    BUFx6f_ASAP7_75t_L          341.2    359.4          334.4     -9.4

The spare flops were not the cause: they lay inside the other registers' arrivals.

Latency trim that stays under its aim
-------------------------------------

The tree stage now adds no trim buffer that takes the estimate past its aim (commit bb592ff). One trim buffer
gave 341.7 ps estimated, and the routed trim chose the fastest pin buffer with 0.2 ps to spare:

::

    mean clock arrival 341.7 ps estimated, 344.0 ps wanted, 1 trim buffers, second trunk buffer BUFx8_ASAP7_75t_L
    BUFx24_ASAP7_75t_L          340.1    359.7          334.3     -9.7
    BUFx6f_ASAP7_75t_L          330.3    349.8          324.5      0.2
    limits: latest sink 350 ps, earliest port register 320 ps; chosen BUFx6f_ASAP7_75t_L

The flow's timing of that base: setup +41.1 ps at SS, hold +7.5 ps at FF. The project's checks on it:

::

    ok   insertion delay 349.6 ps, at most 350 ps
    ok   skew 47.2 ps, at most 80 ps
         2093 port registers: 324.3 to 343.6 ps, mean 329.3 ps
    ok   port registers clocked within 320 to 350 ps
         6 spare flops: 324.7 to 336.6 ps, other registers 319.6 to 349.6 ps
    ok   spare flops clocked within the other registers' arrivals, none the latest sink
    ok   spares: largest distance from a placeable point of the core (31449 points on a 1 um grid) to the centre of
         the nearest of 68 complete free groups: 45.9 um at 103.6, 168.6 um, within SPARE_FIELD_REACH and 1 um, 46 um
    ok   tests/cases/clock_spare_latest.tcl: FAIL spare flops clocked from 324.7 to 641.2 ps, outside the other
         registers' 319.6 to 349.6 ps
    ok   tests/cases/eco_no_hit_groups.tcl: spare region hit of the plan has no free spare in the base
    ok   tests/cases/eco_spares_beyond_reach.tcl: has no free spare within 40 um of 142.1, 106.5 um: the nearest is
         56.3 um away

On this base the ECO missed setup again. A partial sign-off of it (``--only frozen,goals,equiv,slack,routing``)
passed the frozen items, with ``placement``, ``base_layers`` and ``layers``, and the equivalence:

::

    PASS  equiv        6 of 6 items passed, 201 s
    PASS  frozen       13 of 13 items passed, 320 s
    FAIL  slack        41 of 42 items passed, 1007 s
            fail setup/func/SS: -0.046321 ns (at least 0), u_translation_cache.u_way0.u_ram/rd_out[22] to
            g_lane[0].u_expander_lane.op_status[1]$_DFF_P_/D; 2 of 37701 endpoints miss, by 0.06166 ns in all
    PASS  routing      6 of 6 items passed, 1137 s

The path entered the patch at ``rebuffer2332``, the last of four copies of the hit signal in a buffer chain,
1014 ps after the edge; the first copy arrives 125 ps earlier (971.6 against 897.8 ps at the driver pins of the
chain in the flow's timing).

The copy that arrives first
---------------------------

A copy is now judged by its driver's latest arrival at SS plus 0.5 ps a micron of wire to the spare (commit
8f7c266). One input changed copy, and the flow's timing of the ECO layout met:

::

    setup wns 17.3
    hold wns  7.5
    u_cfg_decoder.read_value[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1239.7 1222.4   17.3 (MET)
    g_lane[0].u_expander_lane.op_status[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1206.1 1182.2   23.9 (MET)
    cells added      0
    cells removed     0
    cells moved      0
    cells resized     0
    nets routed    106
      of them freed     0

A partial sign-off of this layout (``--only slack -j 4``) passed:

::

    PASS  slack        42 of 42 items passed, 944 s
    figures: period_ns=0.943 setup_slack_ns=0.017445 hold_slack_ns=0.007425

The patch took 60 spares: 23 ``INVx1``, 8 ``NAND2x1``, 7 ``NOR2x1``, 6 ``AOI21x1``, 6 ``OAI21x1``, 8 ``BUFx4``
and 2 ``SDFHx1``. Of the 106 nets, 50 are new, 39 base nets gained a branch and kept their wiring, and 17 are
spare tie nets that lost the inputs that the patch took; none was freed. Release 2.0 is the run of the next commit
from a clean checkout (run r26).

Pictures: ``runs/pictures/r25_spares.png`` (the base's spares by region) and ``runs/pictures/r25_eco_spares.png``
(the spares that the ECO used and the wiring it routed, new in dark blue, kept base wiring in light blue).
