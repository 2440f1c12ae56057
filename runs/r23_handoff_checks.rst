Run 23: the hand-off read as the NIC's top reads it
====================================================

Run r23 is the set of sessions that built and settled the checks of release 1.2 on the hand-off views of release
1.1 (run r22), base and ECO revision, without a new layout. Each session ran OpenSTA 3.1.0 (``sta``) or OpenROAD on
one core. A flat session of two copies took 3 minutes and 2.7 to 3.0 GB, one of the block alone 1.5 minutes.

Context top
-----------

The first flat session clocked the neighbours through eight light buffers, 186 ps after the pin at SS, and read
``-3.31 ps`` of hold into ``u_port0/u_axi_read_master.ar_line_q[27]`` from the neighbour of ``m_axi_arready``. The
neighbours launched 160 ps early, so the miss was the context's. The chain was rebuilt from the block's own trunk
cells and wires, and trimmed by the last stage's wire to 350.1 ps at SS. With it the chain comes to 258.9 ps at TT
and 208.1 ps at FF, against the copy's mean arrivals of 246.5 and 201.1 ps.

Without parasitics for the top's own nets, 2,830 boundary nets were read as partly annotated, their copy-side wire
dropped. ``nic_context.py`` now writes a SPEF for the top's nets that ends at the copies' pins, and OpenSTA joins the
two: no driver with a load is left without parasitics.

The edge at the pin was first slower than the constraints' ``BUFx4`` gives, by 0.06 ps at FF on ``u_port0``, whose
tap hung on a loaded spine segment. A drop buffer, a tap 2 um from the pin and a light first stage of the chain
brought it to 9.9 ps at SS and 5.6 ps at FF, against 16.6 and 7.8 ps alone.

Input slack in flat timing
--------------------------

The model comparison showed inputs up to 52 ps pessimistic. Enumerated paths showed the flat figure to be wrong,
not the model: the slack that OpenSTA gives the driver pin of an input (``u_d0_cfg_in_data_7/Y``, 209.44 ps of
hold) was better than the worst path through it (160.41 ps), because the pin took the reconvergence credit of
another path. With the credit off, the pin's slack equals the path's less the credit at the copy's spine tap, which
every boundary path of the copy shares. The flat session now reads inputs that way. The worst input hold at SS
moved from 155.8 to 154.9 ps, and the bits that had read up to 52 ps too well came within 5.6 ps of the models.

Models
------

As written, the models read up to 3.0 ps more optimistic than flat on output hold, and their reset arcs about
300 ps more optimistic under the top's bound on the resets:

::

    FAIL base:slow: desc output hold at u_port1/desc_data[199] reads 3.00 ps more optimistic than flat timing

``flow/model_margin.py`` writes the early clock-to-output arcs 4 ps earlier and adds the clock's tree delay to the
reset arcs. Then ``make model-check`` passed on both revisions at all three corners:

::

    ok   models: no port reads more than 1 ps more optimistic than flat timing, in 6 comparisons
    ok   tests/cases/model_hold_optimistic.py: FAIL base:slow: axi input hold at u_port0/m_axi_rdata[80] reads
         5.24 ps more optimistic than flat timing
    ok   tests/cases/model_driving_cells.py: FAIL base:slow: axi output hold at u_port1/m_axi_araddr[44] reads
         22.04 ps more optimistic than flat timing
    ok   build/models/cases/written/pcg_slow.lib: FAIL base:slow: axi output hold at u_port1/m_axi_araddr[44]
         reads 2.09 ps more optimistic than flat timing

A model written by the layout tool from the constraints with ``set_driving_cell`` was the same file, byte for byte,
as the hand-off's, so the driving cell's 25 ps are put in by a script for the bad case. OpenROAD's own
``write_timing_model`` was tried on the same layout: its models hold single values and, with the driving cells and
without them alike, read 23.5 ps or more too well in input hold and about 440 ps at ``rst_n``, so it serves neither
as a view nor as a bad case of the driving cells alone.

Other checks
------------

- Reset assertion: every output of both copies has a path through the clear arc of ``u_core_reset``, with
  ``sta_preset_clear_arcs_enabled`` set; the worst is 734.5 ps at SS flat (``desc_valid``). With the arcs on, the
  block's own constraints count the output budgets against the 943 ps of the reset port and miss by up to
  186 ps, so the check judges the delay from the pin.
- ``scan_en``: hold needs 259.85 ps after the edge at SS and 158.45 ps at FF, setup 314.58 ps before the next edge
  at SS, set by the flop of chain 16.
- ECO rules: 12 of 12 and 3 of 3 assertions proved, in 2 to 3 s each.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First session
     - Settled
   * - neighbours after the pin at SS
     - 186 ps
     - 350.1 ps
   * - boundary nets partly annotated
     - 2,830
     - 0
   * - edge at ``u_port0``'s pin, FF
     - 7.89 ps (7.83 ps alone)
     - 5.59 ps
   * - worst model optimism, any port
     - 3.00 ps (output hold), about 300 ps (resets)
     - 0.61 ps
   * - worst model pessimism at an input
     - 52.4 ps (a wrong flat figure)
     - 5.55 ps

Not checked here: the release run's own views, which are those of run r22 but for the models' margins, and the
sessions of run r24 repeat every check on them.
