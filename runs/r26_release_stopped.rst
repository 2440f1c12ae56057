Run 26: release run of commit 5dabb52, stopped after the base's sign-off
=======================================================================

Run r26 was ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a clean clone of commit 5dabb52, with empty
build and home folders, from 12:57. It rebuilt the base with its spares to GDS and the hand-off views, and the
sign-off of ``pcg`` passed (29 checks, 55 minutes):

::

    SIGNOFF PASS pcg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    setup_slack_ns=0.043318 hold_slack_ns=0.007407 cell_area_um2=12389 power_mw=99.852
    drop/VDD 1.2647 % (at most 3), 8.85 mV at u_queue_poller.u_context_bank0.u_ram (5.26, 152.352)
    drop/VSS 1.1207 % (at most 3), 7.84 mV at u_queue_poller.u_context_bank0.u_ram (5.26, 151.968)

The project's clock and cell checks of its routed layout gave the figures of run r25's last base, which the same
settings had built:

::

    ok   insertion delay 349.6 ps, at most 350 ps
    ok   skew 47.2 ps, at most 80 ps
    ok   port registers clocked within 320 to 350 ps
    ok   spare flops clocked within the other registers' arrivals, none the latest sink
    ok   SLVT share 2.5 % of 74920 cells, at most 35 %

Meanwhile the hand-off checks of run r25, on the same base and the ECO of commit 8f7c266, found the timing models
1.11 ps too optimistic in output hold at ``cfg_out_data[30]`` at SS on both revisions, against a bound of 1 ps:

::

    base:slow cfg   output hold  worst optimism    1.11 at u_port1/cfg_out_data[30] (flat 79.83, model 80.94)
    FAIL base:slow: cfg output hold at u_port0/cfg_out_data[30] reads 1.11 ps more optimistic than flat timing
    FAIL eco:slow: cfg output hold at u_port0/cfg_out_data[30] reads 1.11 ps more optimistic than flat timing

Run r26 would have failed the same check, so it was stopped at 14:06, during the base's own checks, and the models'
margin on early clock-to-output arcs went from 4 to 6 ps (commit 958bb10). With it, ``make model-check`` on run
r25's views passed:

::

    ok   models: no port reads more than 1 ps more optimistic than flat timing, in 6 comparisons
    eco:typical scan  input  hold  worst optimism    0.75 at u_port1/scan_in[2] (flat 129.11, model 129.86)

Run r27 is the release run of commit 958bb10.
