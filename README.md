# Sadachbia-PCG

Sadachbia-PCG is the proxy command generator of a scale-out AI NIC, one copy per 400G port. It polls 256 rings of
32-byte work requests that GPU threads write into GPU memory, fetches the requests over a 512-bit AXI4 read master,
translates each buffer address through a 4-way cache backed by the IOMMU, and sends one 64-byte descriptor per
request to the transport engine, with doorbells on a link of their own. It is one flat block in ASAP7 at 1.06 GHz
with twelve SRAM macros. The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`.

![routed layout](runs/pictures/layout_small.png)

Both revisions are **signed off**. Release 1.2 is commit 54d4c25: `make signoff` on a clean clone of it built
the base revision `pcg` and the functional ECO `pcg_eco` to GDS and hand-off views, gave SIGNOFF PASS for both,
and passed every project script, among them the checks that read the hand-off as the NIC's top level reads it
(run r24, `runs/r24_release.rst`). Its layout is that of release 1.1 cell for cell, and only the timing models
of the hand-off changed, by stated margins. The releases:

| Release | Commit | Run | What it added |
|---|---|---|---|
| 1.0 | 8f6771c | r16 | both revisions signed off, hand-off views |
| 1.1 | 47c056e | r22 | hold goal of 6 ps at FF and cell area cap, chains by clock leaf |
| 1.2 | 54d4c25 | r24 | flat timing of two copies in a context of the NIC, the models against it, the reset assertion, the window of `scan_en`, and proofs of the ECO's two rules |

The base RTL is frozen at commit 1688712, and all three releases build it.

| Target | Limit | Releases 1.2 (run r24) and 1.1 (run r22) | Release 1.0 (run r16) | Source |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps, slack >= 0 | +48.9 ps (func) | +37.3 ps | sign-off slack check |
| Hold at FF with 8 ps uncertainty | slack >= 6 ps (goal) | +8.6 ps (func and shift) | +4.3 ps | sign-off slack check and goals |
| Cell area | at most 12,600 um2 (goal) | 12,355.1 um2 | 12,798.1 um2 | sign-off goals |
| Port budgets: AXI 470, IOMMU 500, links 375, configuration 425 ps | from the mean clock arrival | port registers within 14.2 ps of their mean; sdc and constrained checks pass | within 17.0 ps | sign-off clocks check |
| Clock insertion delay at SS, midway between early and late arrival | at most 350 ps | 347.1 ps (375.2 ps latest late arrival with the 5% derates; 212.8 ps at FF) | 348.7 ps | own clock check |
| Clock skew at SS, midway | at most 80 ps | 33.7 ps (20.4 ps at FF) | 36.8 ps | own clock check |
| Port registers' clock (neighbours balance at 350 ps) | 320 to 350 ps | 323.1 to 346.6 ps, mean 332.9 ps | 324.2 to 348.7 ps | own clock check |
| SLVT share | at most 35% of cells | 2.0% | 3.2% | own cell check |
| Starting utilization, aspect | 52%, 1.6 : 1 | 51.99%, 1.596 | the same | floorplan check |
| Outline | die at most 46,000 um2 | 45,972.9 um2 (270.27 x 170.10 um) | the same | sign-off goals |
| Routing layers | M1 to M7 | M1 to M7, no overflow, no violation; routing, grid, placement and macros checks pass | the same | sign-off |
| Static IR drop, 3 mW per SRAM | at most 3% per rail | 1.26% (VDD), 1.12% (VSS), an estimate | 1.26%, 1.12% | sign-off ir check |
| DRC and LVS | no error beyond a stock block's | pass (DRC on the command's sampled windows; LVS by tracing, the kit has no LVS deck) | pass | sign-off |
| Sustained workload | at least 450 per 1,000 cycles with one lane | 500 | 500 | bench run workload |
| Lone request, read beat to desc_valid | at most 8 cycles | 7 cycles | 7 cycles | bench run latency |
| Testbench runs, RTL and gate level | all pass | 12 of 12 on the RTL, the synthesized and the final netlist | the same | bench and gatesim |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.2% of branches | the same | coverage check |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 in control | the same | mutants check |
| Power on the workload | none | 99.9 mW at TT, an estimate | 100.2 mW | power check |
| Placed cells | about 50,000 (estimate) | 69,496 placed, 74,236 routed (below) | 69,496, 79,698 | `flow/size.tcl` |

The clock figures are the arrivals midway between the early and the late arrival, which is the tree without the
5% derates (see `doc/clocking.rst`). Figures that rest on the SRAMs' typical-only views are estimates. The hold goal
leaves the NIC's top level the 4 to 6 ps by which hold inside a block has read worse in flat timing than alone; in
the project's own context top it reads the same (below).

### The hand-off as the NIC's top level reads it

Release 1.2 reads both revisions' hand-off views in a context top of the NIC with two copies of the block
(`doc/integration.rst`, sections Flat timing in the NIC and Timing models against flat timing). None of these is
judged by the sign-off command; each is a project script with its bad cases, run by `make signoff`.

| Target | Limit | Release 1.2 (run r24) | Source |
|---|---|---|---|
| Flat timing of both copies at SS, TT and FF, `func` and `shift` | every net of a copy annotated, clocks propagated through each copy's tree | all annotated; each copy's mean clock arrival within 1.7 ps of the block alone | `make flat-timing` |
| Hold inside each copy at FF, flat, with the top's 8 ps | at least 0 | +8.6 ps, the same as the block alone | `make flat-timing` |
| Boundary paths, neighbours 350 ps after each copy's pin at SS | setup at SS, hold at SS and FF met | worst setup +78.0 ps (inputs), +89.0 ps (outputs); worst hold +63.7 ps (inputs), +19.4 ps (outputs) at FF | `make flat-timing` |
| Reset assertion, `rst_n` to the eight valid and ready outputs | a path through the clear arc, at most 943 ps at SS | 725.3 ps alone, 734.5 ps flat (`desc_valid`); at least 262.0 ps at FF | `make reset-check` |
| Timing models against flat timing, every port at SS, TT, FF | at most 1 ps more optimistic | at most 0.61 ps, with the models' stated margins | `make model-check` |
| Change of `scan_en` at SS and FF | the Interface's window met at every scan enable | 300 ps after an edge of `clk` to 400 ps before the next: 40.0 ps of hold and 85.4 ps of setup left | `make scan-enable-check` |
| The ECO's two rules (clear against fault, lower way decides) | proved | both proved by k-induction, each planted fault fails | `make eco-proofs` |

### ECO revision

The ECO revision `pcg_eco` adds the write-permission rule (`doc/interface.rst`, section Write permission) as
patches in `eco/` and a scripted stage on the base's routed database (`make eco`, `flow/9_eco.tcl`). It is signed
off by `signoff/pcg_eco.toml`, which holds it to the same locked limits, a `[frozen]` table against the base and
its own goals. The stage is described in run r14 (`runs/r14_eco.rst`); in release 1.1 the same scripts ran on the
new base, and the figures below come from run r22.

| Target | Limit | Releases 1.2 (run r24) and 1.1 (run r22) | Release 1.0 (run r16) | Source |
|---|---|---|---|---|
| Cells added by the patch | at most 150 | 27 (11 gates, 11 inverters, 2 flops, 2 buffers, 1 hold delay cell); 5 removed | 24 | sign-off goals |
| Cells moved | at most 300 | 0 | 0 | sign-off goals |
| Cell area | at most 12,610 um2 (goal) | 12,357.7 um2 | 12,800.1 um2 | sign-off goals |
| Ports, pins and their order, outline, clock tree | unchanged but the 2 new sinks | pass | pass | sign-off frozen |
| Macros and supply shapes | unchanged | 12 macros and 103,954 supply shapes as in the base | the same | own floorplan check |
| Abstract against the base's | same pins and outline | 1,444 pins with 1,592 shapes, same outline | the same | own abstract compare |
| Equivalence with the patched RTL | proved | equiv and rtl pass; the equivalence checker proves it | the same | sign-off and own |
| Setup at SS, hold at FF | slack >= 0, hold >= 6 ps (goal) | +38.4 ps, +8.6 ps | +35.4 ps, +4.3 ps | sign-off slack check |
| Testbench, 12 runs with `permission` | all pass | 12 of 12; coverage 99.4% / 98.2%; mutants 28 of 30, 20 of 20 | the same | sign-off bench, coverage, mutants |
| Clock insertion, skew, port registers | as the base | 348.2 ps (the new flop `permission_fault_event`), 34.6 ps, 323.1 to 347.3 ps | 348.7 ps, 36.8 ps, 324.2 to 348.7 ps | own clock check |
| Scan chains | within one flop | 7 chains of 1,118 and 9 of 1,119 in `clk`; shift passes | 8 of 1,118 and 8 of 1,119 | own checks |

The ECO revision uses the base's pins, outline, macros and power grid, so it takes the base's place in the NIC.

### Changes in release 1.2

Release 1.2 keeps release 1.1's RTL, layout and constraints, and adds what a top owner asks for before accepting
the hand-off:

- A context top of the NIC (`tests/cases/nic_context.py`) with both copies flat, a clock spine from the southwest
  corner and 1,437 neighbour registers per copy, clocked 350 ps after each copy's own `clk` pin at SS. Boundary
  delays sit at the port budgets for setup and at the shortest wire for hold. It is timed in OpenSTA beside the
  block alone at three corners in both modes for both revisions.
- The reset assertion from `rst_n` through the synchronizer's clear arc to the eight valid and ready outputs, and
  the release as recovery and removal, alone and flat. The README's earlier statement that these paths take the
  943 ps bound was not backed by any timing: none timed them until now.
- The timing models compared with flat timing under one reading rule, and two stated margins written into the
  hand-off models (`flow/model_margin.py`), without which they read up to 3.0 ps too well on output hold.
- The change of `scan_en` timed at SS and FF, and its window in the Interface document.
- The ECO's two rules that the ports cannot show proved with SymbiYosys on the patched RTL, in CI as well.
- The Interface document gives the assertion delays and release window of `rst_n`, and the window of `scan_en`.
  Design review rows Q1 to Q6 record the cases.

### Changes in release 1.1

Release 1.1 rebuilt the base layout from the same netlist and placement, and the ECO on it with the same scripts:

- The tree stage orders each scan chain again by clock leaf, once the tree stands (`flow/6_cts.tcl`). The chains
  had been stitched by place before the leaves existed, so 5,752 of release 1.0's 9,447 hold buffers sat on shift
  paths between leaves. Links across leaves fell from 11,342 to 1,846, and scan hold buffers to 1,271. An earlier
  try (run r12) had lost routed setup; run r20 traced that to the global-route repair that release 1.0's own scan
  hold buffers provoked, and the new layout gained 11.6 ps of setup instead.
- Hold is repaired to 6 ps, and to 10 ps at the SRAM data inputs alone, where sign-off had landed 0.7 ps below the
  flow (their views are typical-only). The kit's delay cells serve the hold repair. Hold at FF rose from +4.3 to
  +8.6 ps, and the hold buffers fell to 3,767 (258 um2 against 754). `make signoff` reports the sign-off's hold of
  each endpoint class against the flow's margin (`hold_landing.rpt`).
- Every flow session that repairs or reports timing reads the constraints after the parasitics, and stops if the
  port budgets' reference register lies more than 0.5 ps from the mean clock arrival. They lay within 0.08 ps.
- The latency trim picks the pin buffer that keeps the latest sink and the earliest port register furthest inside
  their limits. The window's margins went from 1.3 and 4.2 ps to 2.9 and 3.1 ps.
- The written shift SDC is read back like the functional one. Release 1.0's notes gave a wrong cause for its
  failure: the session read the kit's clock gates with a condition on their falling arc that, with the test enable
  at 1, makes OpenSTA drop the rising arc. The read-back reads them as the sign-off does, and the integration notes
  tell a top to do the same.
- The Interface document no longer states that every input is registered at the boundary. It gives, for each valid
  and ready input, the logic before its first registers and its slack.
- Design review rows D1 to D8 record these cases.

### Size

The block places at about 70,000 cells instead of the first estimate of about 50,000. Counted by what they serve
(`flow/size.tcl`, layout of run r22, the same as in runs r18 and r21):

| Cells | Placed | Routed | Routed in release 1.0 |
|---|---|---|---|
| logic of synthesis | 36,006 | 34,859 | 34,867 |
| inverters beside the flops (QN-only scan flops) | 9,233 | 9,120 | 8,845 |
| flops (17,896 scan, 6 synchronizer) | 17,902 | 17,902 | 17,902 |
| clock gates | 387 | 387 | 387 |
| clock tree | 0 | 1,165 | 1,165 |
| hold buffers | 0 | 3,767 | 9,447 |
| port buffers | 1,351 | 1,351 | 1,351 |
| scan enable tree | 1,028 | 751 | 785 |
| timing repair | 3,589 | 4,934 | 4,949 |
| all (taps, end cells and fill not counted) | 69,496 | 74,236 | 79,698 |
| taps and end cells | 6,396 | 6,396 | 6,396 |

## Building and testing

    make ci          # the test command of continuous integration
    make place       # synthesis through detailed placement
    make gds         # through the clock tree, routing and the merged GDS
    make eco         # the functional ECO on the base's routed database, through its GDS
    make handoff     # GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode, both revisions
    make signoff     # both revisions: the whole sign-off and the project's own scripts, outside CI
    make flat-timing # after the hand-off: both copies flat in a context of the NIC (also reset-check,
                     # model-check, scan-enable-check)
    make eco-proofs  # the ECO's two rules, proved on the patched RTL
    make model       # the protocol models (needs the rumur package), outside CI

`make ci` runs the testbench, its coverage and the mutants under the sign-off command
(`signoff run signoff/pcg.toml --only lock,design,bench,coverage,mutants`), the flow through global placement with
its failure conditions, the equivalence proof of that netlist against the RTL, detailed placement, the early
sign-off on the placed DEF, the floorplan and scan check with its bad cases, the four-state reset simulation and the
scan shift simulation with its bad case, and the proofs of the ECO's two rules with their planted faults. It took
10.3 minutes on a clean clone of commit 54d4c25 with an empty home folder, beside the release run (10.7
minutes on commit be5cc0a alone). Results go to `build/`, which should be a link to a scratch
folder.

`make signoff` rebuilds the base's layout and hand-off views, runs the whole sign-off and then the project's own
clock, cell, floorplan, four-state and scan shift checks, the size and hold buffer reports on the routed layout,
and the sign-off's hold at FF by endpoint class against the flow's margin (`hold_landing.rpt`). It then builds the
ECO revision on that database with its views, signs it off with `signoff/pcg_eco.toml`, runs the same scripts on
it (the floorplan check also against the base, and the abstracts of both revisions compared), reads the ECO
stage's timing for negative slack, and prints the ECO's cells added and moved. Both revisions' views are read back
by the project's views check (LEF, Liberty and netlist pins, arcs and corner order) and the SDC of both modes by
the constraints read-back, the ECO netlist is proved equal to the patched RTL, and the pictures of both are
drawn. Last, both revisions' hand-offs are read as the NIC's top reads them: flat timing of two copies in the
context top beside the block alone, the reset assertion, the timing models against flat timing and the window of
`scan_en`, each with its bad cases, and the ECO's rules are proved. The integration notes for the NIC's top level
are in `doc/integration.rst`.

The project needs the sign-off command `signoff` installed on the machine; only its verdict SIGNOFF PASS counts as
signed off. Which tool runs each step, with versions, is in `tools/README.rst`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog of the block, one module per file |
| `models/` | behavioural models of the four SRAM macros |
| `tb/` | the self-checking testbench and the transaction model |
| `model/` | the Murphi protocol models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one Tcl script per layout stage and the settings by stage |
| `checks/` | the project's own checks of what the sign-off command does not measure |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of both revisions, their locked limits and the pending list |
| `doc/` | specification, interface, floorplan, design review, verification plan |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs written for the project's own checks |

## Status

Closed: the specification, interface and review table; the protocol models, the visit model also at 3 queues; the
full RTL with one lane, frozen at commit 1688712; the testbench and transaction model, all twelve runs passing on
the RTL and on both netlists; the constraints for both modes; the flow from synthesis to a routed and merged GDS
with the designed clock tree and scan chains ordered by clock leaf; the ECO revision's RTL and bench patches and
its stage on the routed base with the patch found by SAT; the hand-off views of both revisions (GDS, LEF, Liberty
at three corners with stated margins, netlist, SPEF and SDC for each mode, both SDC files read back) and the
integration notes (`doc/integration.rst`); coverage, mutants and the ECO rule proofs in CI; releases 1.0 (run r16)
and 1.1 (run r22); and release 1.2, SIGNOFF PASS on both revisions with the goals of 1.1 met, from one `make
signoff` of a clean checkout with every project script passing, each with its bad cases: floorplan, scan, clock,
cell, four-state, scan shift, views, constraints read-back, ECO slack, flat timing of two copies in a context of
the NIC, reset assertion, models against flat timing and the `scan_en` window, the ECO's two rules proved and its
netlist proved equal to the patched RTL (run r24). The pending list is empty.

Open:

- The models read 5.55 ps and 5.16 ps pessimistic in hold at `desc_credit_valid` and `iommu_rsp_valid` at SS
  against flat timing, a cause not traced, and 33 to 52 ps pessimistic at `rst_n` by their margin.
- The flat timing stands for one context of the NIC: neighbours 350 ps after each copy's pin at SS and a spine
  edge sharper than the constraints assume. A top that differs must time the block flat itself.
- The release of `rst_n` misses removal when it rises within 126.8 ps after an edge of `clk` at the pin at SS; the
  synchronizer then releases one edge later, which the Interface document allows for.
- Own sessions that read the DEF with the SPEF (the clock check) leave 119 nets of the synchronizers without
  parasitics, since their names hold the divider; sessions that read the netlist, as the flat timing and a top
  do, annotate them all. No clock net is among them.
- The mutant check's simulator reads a part-select with a negative offset wrongly. The RTL avoids the construct
  that produced one (`runs/r08_signoff_full.rst`); it is a fault of the check's tools, not of the design.
- The visit model at 3 queues is cut down (one credit for two of the queues, one queue switched, configuration
  accesses only as pending-bit clears) to finish within five minutes; the specification lists what it leaves out.

The figures come from run r24, release 1.2, made from commit 54d4c25 on the RTL of commit 1688712, unless the table
names another run. Runs r18, r21 and r22 made the same layout with the same sign-off figures.
