Runs
====

Each row is one run of the flow. Slack is at the slow corner (SS) unless noted, and hold at the fast corner
(FF) once the clock tree exists. A dash means that the stage was not reached or the figure not taken. From run
r17 on, slack marked "flow" is the flow's own extracted figure and the rest is the sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - r01, one lane
     - 38dc7cb
     - placement
     - +54.3
     - 0
     - -
     - -
     - -
     - 63,783
     - 9,695
   * - r01, two lanes
     - 38dc7cb
     - placement
     - +46.1
     - 0
     - -
     - -
     - -
     - 72,467
     - 11,156
   * - r02, clock tree tries
     - 5b6ec7c, flow of this change
     - clock tree
     - +11.1
     - 0
     - +5.4
     - -
     - -
     - -
     - -
   * - r03, first route
     - 5b6ec7c, flow of this change
     - extraction
     - +21.1
     - 0
     - +3.7
     - 0
     - 0
     - 71,367
     - 11,099
   * - r04, latency window
     - 5b6ec7c, flow of this change
     - extraction
     - +23.1
     - 0
     - +4.5
     - 0
     - 0
     - 71,928
     - 11,181
   * - r05, first GDS
     - a6a8f07, flow of this change
     - GDS
     - +26.6
     - 0
     - +5.3
     - 0
     - 0
     - 72,450
     - 11,209
   * - r06, sign-off timing of r05
     - a6a8f07, flow of this change
     - GDS
     - +22.0
     - 0
     - +5.5
     - 0
     - 0
     - 72,450
     - 11,209
   * - r07, park buffer of 16
     - a081119, flow of 9d2d7e2
     - GDS
     - +34.9
     - 0
     - +6.3
     - 0
     - 0
     - 79,698
     - 12,985
   * - r08, sign-off of r07
     - a081119, flow of 9d2d7e2
     - GDS
     - +37.2
     - 0
     - +4.3
     - 0
     - 0
     - 79,698
     - 12,985
   * - r09, sign-off at RTL freeze
     - 1688712, flow of 9d2d7e2
     - GDS
     - +37.2
     - 0
     - +4.3
     - 0
     - 0
     - 79,698
     - 12,985
   * - r10, ``make signoff`` at a2f285b
     - 1688712, flow of 9d2d7e2
     - GDS
     - +37.2
     - 0
     - +4.3
     - 0
     - 0
     - 79,698
     - 12,985
   * - r11, ``make signoff``, SIGNOFF PASS
     - 1688712, flow of 81b967a
     - GDS
     - +37.2
     - 0
     - +4.3
     - 0
     - 0
     - 79,698
     - 12,985
   * - r12, chains by leaf (not kept)
     - 1688712, flow of this trial
     - GDS
     - +25.4
     - 0
     - +4.0
     - not read
     - not read
     - 75,664
     - 12,758
   * - r13, extraction with via resistance, SIGNOFF PASS
     - 1688712, flow of d30e735
     - GDS
     - +37.3
     - 0
     - +4.3
     - 0
     - 0
     - 79,698
     - 12,985
   * - r14, ECO on run 13's database
     - patches of d288297, stage of 62e80a3 and 38abfa8
     - GDS
     - +35.6
     - 0
     - +4.3
     - 0
     - 0
     - 79,717
     - 12,800
   * - r15, first release run, ``pcg``, SIGNOFF PASS
     - e7d0506, clean clone
     - GDS
     - +37.3
     - 0
     - +4.3
     - 0
     - 0
     - 79,698
     - 12,798
   * - r15, first release run, ``pcg_eco``, SIGNOFF PASS
     - e7d0506, clean clone
     - GDS
     - +35.4
     - 0
     - +4.3
     - 0
     - 0
     - 79,717
     - 12,800
   * - r16, release 1.0, ``pcg``, SIGNOFF PASS
     - 8f6771c, clean clone
     - GDS
     - +37.3
     - 0
     - +4.3
     - 0
     - 0
     - 79,698
     - 12,798
   * - r16, release 1.0, ``pcg_eco``, SIGNOFF PASS
     - 8f6771c, clean clone
     - GDS
     - +35.4
     - 0
     - +4.3
     - 0
     - 0
     - 79,717
     - 12,800
   * - r17, chains by clock leaf, first try (wire values dropped at global route)
     - flow of 890996f with the wire values set while the constraints were read
     - global route
     - -62.6
     - -283.7
     - -11.3
     - 0
     - -
     - -
     - -
   * - r17, chains by clock leaf, constraints after the parasitics
     - flow of 890996f with hold to 5 ps, 8 ps at the SRAM inputs, no delay cells
     - GDS
     - +36.6 flow
     - 0
     - +5.8 flow
     - 0
     - 0
     - 76,081
     - 12,577
   * - r18, hold to 6 ps with delay cells, layout of release 1.1
     - 890996f
     - GDS
     - +48.9
     - 0
     - +8.6
     - 0
     - 0
     - 74,236
     - 12,355
   * - r19, late leaves resized, not kept
     - flow of 890996f with the late leaves resized
     - GDS
     - +43.6 flow
     - 0
     - +7.9 flow
     - 0
     - 0
     - 74,340
     - 12,332
   * - r20, release 1.0's flow with chains by leaf, old order within a leaf
     - 8f6771c with the reordering
     - GDS
     - +29.9 flow
     - 0
     - +8.1 flow
     - 0
     - 0
     - -
     - -
   * - r20, the same with the nearest flop first
     - 8f6771c with the reordering
     - GDS
     - +32.3 flow
     - 0
     - +7.8 flow
     - 0
     - 0
     - -
     - -
   * - r21, release 1.1, ``pcg``, SIGNOFF PASS (``make signoff`` exit 2, see r22)
     - ead6b8e, clean clone
     - GDS
     - +48.9
     - 0
     - +8.6
     - 0
     - 0
     - 74,236
     - 12,355
   * - r21, release 1.1, ``pcg_eco``, SIGNOFF PASS
     - ead6b8e, clean clone
     - GDS
     - +38.4
     - 0
     - +8.6
     - 0
     - 0
     - 74,258
     - 12,358
   * - r22, release 1.1, ``pcg``, SIGNOFF PASS, ``make signoff`` exit 0
     - 47c056e, clean clone
     - GDS
     - +48.9
     - 0
     - +8.6
     - 0
     - 0
     - 74,236
     - 12,355
   * - r22, release 1.1, ``pcg_eco``, SIGNOFF PASS
     - 47c056e, clean clone
     - GDS
     - +38.4
     - 0
     - +8.6
     - 0
     - 0
     - 74,258
     - 12,358
   * - r23, the hand-off checks of release 1.2 on release 1.1's views (no layout)
     - 54d4c25 and earlier
     - views
     - +48.9 (flat as alone)
     - 0
     - +8.6 (flat as alone)
     - -
     - -
     - 74,236
     - 12,355
   * - r24, release 1.2, ``pcg``, SIGNOFF PASS, ``make signoff`` exit 0
     - 54d4c25, clean clone
     - GDS
     - +48.9
     - 0
     - +8.6
     - 0
     - 0
     - 74,236
     - 12,355
   * - r24, release 1.2, ``pcg_eco``, SIGNOFF PASS
     - 54d4c25, clean clone
     - GDS
     - +38.4
     - 0
     - +8.6
     - 0
     - 0
     - 74,258
     - 12,358
   * - r25, base with spares, two trim buffers, ``pcg``, SIGNOFF PASS; own clock check fails (359.3 ps)
     - 0701be6 working tree
     - GDS
     - +38.5
     - 0
     - +8.2
     - 0
     - 0
     - 75,066
     - 12,464
   * - r25, base with spares, trim under its aim (flow)
     - bb592ff
     - GDS
     - +41.1 (flow)
     - 0
     - +7.5 (flow)
     - 0
     - 0
     - 74,920
     - -
   * - r25, metal-only ECO on it, nearest copies (partial sign-off)
     - 0701be6
     - GDS
     - -46.3
     - -61.7
     - +7.4
     - 0
     - 0
     - 74,920
     - -
   * - r25, metal-only ECO, copies by arrival (partial sign-off)
     - 8f7c266
     - GDS
     - +17.4
     - 0
     - +7.4
     - 0
     - 0
     - 74,920
     - -
   * - r26, release run of 5dabb52, ``pcg``, SIGNOFF PASS, then stopped
     - 5dabb52, clean clone
     - GDS
     - +43.3
     - 0
     - +7.4
     - 0
     - 0
     - 74,920
     - 12,389
   * - r27, release 2.0, ``pcg``, SIGNOFF PASS
     - 958bb10, clean clone
     - GDS
     - +43.3
     - 0
     - +7.4
     - 0
     - 0
     - 74,920
     - 12,389
   * - r27, release 2.0, ``pcg_eco``, SIGNOFF PASS, 0 cells added or moved
     - 958bb10, clean clone
     - GDS
     - +17.4
     - 0
     - +7.4
     - 0
     - 0
     - 74,920
     - 12,389
   * - r28, base on the mended RTL, outline held, pins by the placer
     - 7257d9e
     - GDS, sign-off
     - +24.9
     - 0
     - +7.4
     - 0
     - 0
     - 75,210
     - 12,410
   * - r28, ECO stage of release 2.0 on that base (flow)
     - 7257d9e
     - GDS
     - -49.0
     - -83.6
     - +7.4
     - 0
     - 0
     - 75,210
     - 12,410
   * - r28, ECO stage with the last gate aimed at its registers (flow; partial sign-off +2.2)
     - 4b2cb7a
     - GDS
     - +0.8
     - 0
     - +7.4
     - 0
     - 0
     - 75,210
     - 12,410
   * - r28, base with frozen pins (flow)
     - 3eb5272
     - GDS
     - +11.9
     - 0
     - +7.0
     - 0
     - 0
     - 77,040
     - 12,507
   * - r28, ECO stage of 4b2cb7a on that base (flow)
     - 3eb5272
     - GDS
     - -54.6
     - -54.6
     - +7.1
     - 0
     - 0
     - 77,040
     - 12,507
   * - r28, release 2.1, ``pcg``, SIGNOFF PASS
     - 834f216, clean clone
     - GDS
     - +12.1
     - 0
     - +7.0
     - 0
     - 0
     - 77,040
     - 12,507
   * - r28, release 2.1, ``pcg_eco``, SIGNOFF PASS, 0 cells added or moved
     - 834f216, clean clone
     - GDS
     - +12.3
     - 0
     - +7.0
     - 0
     - 0
     - 77,040
     - 12,507
