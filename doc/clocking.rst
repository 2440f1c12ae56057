Clocking
========

The block has two clocks. ``clk`` runs the whole design at 943 ps and reaches 14,553 registers, 375 clock gates
and the 14 clock pins of the twelve macros. ``ref_clk`` runs at 10 ns and reaches only the batch timer's toggle
and the two flops of its reset synchronizer. Both enter on the west edge just above the staging pair, 49 to
53 um from the southwest corner, where the NIC spine delivers them. The clock tree stage
(``flow/6_cts.tcl``) builds both trees on the placed design, and the routing stages carry them through.

Targets
-------

The neighbouring blocks balance their trees against an insertion delay of 350 ps, so the registers on this
block's ports must be clocked close to that figure, and no sink may be clocked later.

.. list-table::
   :header-rows: 1

   * - Target, at the slow corner
     - Limit
     - Measured (run r13)
   * - insertion delay, latest sink of ``clk``
     - at most 350 ps
     - 348.7 ps
   * - skew, latest minus earliest sink of ``clk``
     - at most 80 ps
     - 36.8 ps
   * - clock arrival at every port register
     - 320 to 350 ps
     - 324.2 to 348.7 ps, mean 332.2 ps (2,093 registers)

A sink is a register clock pin or a macro clock pin. Clock gates are not sinks. A port register is the first
register behind a data input or the last register before an output, the scan chain ends included. Each
arrival in the table is taken midway between the early and the late arrival. The 5 % derates are symmetric, so
this is the arrival of the tree without on-chip variation, which is what the neighbours balance against.
``checks/clock_check.tcl`` measures all three on the routed layout with the extracted parasitics of that same
layout (``final.spef``, which it names in its log, and without which it fails). That SPEF comes from OpenROAD's
extraction with the platform's via cut resistances, the same parasitics that the sign-off command reads (run
r13 found the tree 3.8 ps later on them than on the router's own extraction, which leaves the cuts at zero). ``make layout-checks`` runs it
at the slow corner, where it judges, and at the fast corner, where it only reports. With the derates, and at the
fast corner, the same layout gives:

.. list-table::
   :header-rows: 1

   * - Run r13
     - SS, midway
     - SS, with derates
     - FF, midway
     - FF, with derates
   * - earliest sink (a template macro's clock pin)
     - 311.9 ps
     - 289.1 ps (early)
     - 191.6 ps
     - 178.2 ps (early)
   * - latest sink (``u_descriptor_link.sent_entry[15]``)
     - 348.7 ps
     - 376.6 ps (late)
     - 211.4 ps
     - 227.7 ps (late)
   * - spread
     - 36.8 ps
     - 87.5 ps
     - 19.8 ps
     - 49.5 ps
   * - port registers, range and mean
     - 324.2 to 348.7 ps, 332.2 ps
     -
     - 195.7 to 211.4 ps, 204.4 ps
     -

The derated spread is no skew that a path sees, since a path takes the early and the late arrival of two sinks
only beyond their common branch. Sign-off's slack check applies the derates on every path.

The two windows leave less room than the skew limit suggests. The latest sink must be within 350 ps and the
earliest port register no earlier than 320 ps, so the port registers and every later sink must fit in 30 ps.
In the routed tree of run r13 they span 24.5 ps, which leaves 5.5 ps of margin in all, 4.2 ps at the early
end and 1.3 ps at the late end. The macros, clocked ahead
on purpose, are the earliest sinks.

Trunk
-----

Most registers and macro clock pins lie east and north of the entry point. The centroid of the registers of
``clk`` lies at about (132, 90) um in a core of 268.1 x 167.9 um, near the middle (run r11). A trunk carries the
clock from the pin to that point along an L: east along the pin's height on M6, then north on M7. Its nets
have a non-default rule of double width and double spacing on both layers (``clock_trunk``), and the router
keeps them and the root net of the tree on those two layers.

The trunk is 170 um long. A buffer stands 1 um from the pin, and four more stand at equal steps of at most
45 um along the L, the last one at the centroid. They are ``BUFx16f``, fixed and kept from later repair, except
that the first two take the sizes that set the latency (below). Each stage takes about 21 ps at the slow
corner once routed. Behind the pin buffer stand the trim buffers, two on the current netlist, so the trunk
delivers the clock to the centroid at about 190 ps.

Tree
----

The tree builder starts at the trunk's last buffer and balances every register, the clock gates' branches
included, with ``BUFx16f`` at its root and ``BUFx12f``, ``BUFx8``, ``BUFx6f`` and ``BUFx4f`` below. Clock wires
are estimated with the resistance and capacitance of M5 (``set_wire_rc -clock``). The tree builder gives its
upper levels a non-default rule of double spacing on its own. Below the trunk the tree adds five levels of
about 600 buffers, and about 145 ps.

``ref_clk`` gets its own tree, one buffer for three registers.

Macro clock pins
----------------

The tree builder would put the macros on a branch of their own, clocked about 80 ps ahead of the registers,
which breaks the skew limit and adds hold buffers on every macro input. The macro clock pins are therefore
taken off the clock before the tree is built and hung on the register tree afterwards. Each macro gets a
``BUFx16f`` beside its clock pin, fed from the tree net nearest to that pin among those that lie one buffer
level above the register leaves. The macros are then clocked about one buffer ahead of the registers around
them.

The lead is deliberate. The macros' hold time of 50 ps is long against the clock-to-output of a flop at the
fast corner, and a macro clocked early needs less delay on its inputs. With the macros fed alongside the
register leaves, repair after the tree added 6,314 hold buffers, and with the lead 6,039 (both on the four-entry
park buffer). Of the 9,447 hold buffers in the routed layout of runs r07 to r11, 5,752 sit on scan paths, almost
all between two flops on different leaves, 2,657 behind the input ports, whose budgets count from the mean
arrival and so carry the whole tree's on-chip variation, 974 at macro inputs and 64 on other register paths (run
r12, which also tried chains ordered by leaf). The read paths out of the macros gain the same lead, and the address and
data paths into them have over 100 ps of setup slack, so the lead costs nothing there. A register file's two
clock pins load its buffer with 50 fF, which is why the macro buffers are the largest.

Latency trim
------------

The latency of the tree below the trunk is what the tree builder makes of the netlist and the placement, and
it moved by a buffer level, about 20 ps, between two netlists of the same design. The window of the port
registers is only a little wider than the spread of the registers, so the latency is set by timing, twice.

Once the tree stands, ``BUFx16f`` trim buffers are added behind the pin buffer, one at a time, while each brings
the mean arrival of the registers nearer its aim, and the second trunk buffer then takes whichever size between
``BUFx6f`` and ``BUFx24`` comes nearest. The aim is 12 ps above the target, because the routed tree came out 3 to
12 ps earlier than this estimate in the runs so far. The pin buffer stays ``BUFx24``, its slowest size.

After detailed routing, ``flow/7_3_latency.tcl`` extracts the layout and times the pin buffer at each size. The
sizes move the mean by 0 to 10 ps earlier, in steps of 1 to 3 ps. The size nearest the target is written out,
and ``flow/7_4_trim.tcl`` puts it in place on the routed database and routes the buffer's two nets again before
the rows are filled. The target of the mean is 332 ps. In the routed tree the port registers lie from about
10 ps below the mean to 15 ps above it and the latest sink 16 ps above it, so 332 ps leaves 2 to 3 ps of
margin at either end.

Timing repair
-------------

After the tree, the constraints are read again with the tree built, so that port budgets count from the mean
arrival at the registers. Setup is repaired at the slow corner and hold at the fast one, with both corners
loaded and the macros' typical views in each. Hold repair keeps 5 ps in hand. The repair is run without its
last steps, which would move tree cells and spread the arrivals beyond the port window. The same repair runs
again on the global routes.

The flow leaves ``scan_en`` free, so the scan paths from each flop to the next are timed and repaired for
hold with the functional clock. Shift mode has the same tree and the same hold checks, and sign-off times it
with its own constraints.

Results
-------

=====================================  ===============  ===============  ===============
Figure                                 After the tree   Global routes    Extracted
=====================================  ===============  ===============  ===============
setup WNS at the slow corner           +8.6 ps          +18.8 ps         +26.6 ps
hold WNS at the fast corner            +5.2 ps          +7.5 ps          +5.3 ps
=====================================  ===============  ===============  ===============

The figures of the last column come from the flow's own extraction. Sign-off extracts again and reports its
own.
