Run 20: why a new scan order moved functional setup
====================================================

Run r12 ordered the chains by leaf and lost 11.8 ps of routed setup against release 1.0, while the tree stage had
shown it 16.6 ps better. Run r12's database was no longer on the machine, so its paths could not be read again.
This run rebuilt it: the flow of release 1.0 (commit 8f6771c, THREADS = 8, placement of run r16) with the chains
ordered by leaf at the tree stage as in r12, each leaf's flops in their old order, and once more with the flops of a
leaf from the nearest one onwards, as release 1.1 does.

.. list-table::
   :header-rows: 1

   * - Flow of release 1.0
     - Chains by place (r16)
     - By leaf, old order
     - By leaf, nearest first
   * - hold buffers after the tree
     - 8,201
     - 3,958
     - 4,087
   * - setup before the tree's repair (ps)
     - +17.4
     - +17.4
     - -9.2
   * - setup after the tree's setup repair (ps)
     - +31.4
     - +29.0
     - +35.8
   * - setup after the tree's hold repair (ps)
     - +1.6
     - +21.2
     - +35.8
   * - setup on the global routes before repair (ps)
     - -21.8 (TNS -139.8)
     - -9.2 (TNS -16.6)
     - -4.2 (TNS -13.6)
   * - setup on the extracted layout (ps)
     - +36.5
     - +29.9
     - +32.3
   * - worst path
     - ``u_iommu_port.request_data[9]``
     - ``u_queue_poller.write_data_q[39]``
     - not read

The tree stage's setup repair ends near +30 ps in all three. In release 1.0, 8,201 hold buffers then went in,
most of them on the output net of a flop that also drives functional logic, which left +1.6 ps. The repair on the global routes then began from -21.8 ps with 13 failing endpoints and resized
far beyond them, so the routed layout came out 36.5 ps above its margin of 5 ps. With the chains by leaf, half as
many hold buffers went in and took 8 ps or nothing from setup, and the global-route repair had two endpoints to
mend. The routed setup then came out 25 to 27 ps above that margin, as the extraction reads about
10 ps better than the global-route estimate.

So the scan order did not make any functional path slower. Release 1.0's larger setup was a side effect of the
repair that its scan hold buffers had provoked, and the figure that the flow holds to is the global-route margin.
The worst path moves from layout to layout (the IOMMU request register in r12, the poller's write data here),
which is why run r12's path was no guide. The order within a leaf counts for about 2.4 ps, and the nearest-first
order was kept.

The same holds for the tree stage's forecast: its setup is read before the global-route repair and says little
about the routed figure, in either direction. Release 1.1 therefore judges setup, hold and the clock window only
on routed and extracted layouts (runs r17 and r18), and uses the tree stage for the hold requirement by class and
the counts of hold buffers. Release 1.1's own layout ends at +48.9 ps in the sign-off, above the +25 ps that the
ECO and the top need. Not run: sign-off on these two layouts, and the worst path of the third.
