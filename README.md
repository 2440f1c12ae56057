# Sadachbia-PCG

Sadachbia-PCG is the proxy command generator of a scale-out AI NIC, one copy per 400G port. It polls 256 rings of
32-byte work requests that GPU threads write into GPU memory, fetches the requests over a 512-bit AXI4 read master,
translates each buffer address through a 4-way cache backed by the IOMMU, and sends one 64-byte descriptor per
request to the transport engine, with doorbells on a link of their own. It is one flat block in ASAP7 at 1.06 GHz
with twelve SRAM macros. The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`.

![routed layout](runs/pictures/layout_small.png)

Release 2.1 is commit 834f216: `make signoff` on a clean clone of it (run r28, `runs/r28_release.rst`) gave
**SIGNOFF PASS for both revisions**. Its RTL mends three faults that testbench runs showed at the ports: a fetch
across a 4 KB boundary of the bus address, the wrong half of a beat for rings that start 32 bytes into a line, and
polls delayed by up to 64 intervals at a `POLL_INTERVAL` near 255. The base `pcg` was laid out again with its 917
spare cells, keeping the outline and pins of release 1.2, and the ECO revision `pcg_eco` was built again as a
change of M1 to M4 and their vias alone on those spares, with `placement`, `base_layers` and M5 to M7 with V4 to V6
frozen and 0 cells added, moved, removed or resized. The releases:

| Release | Commit | Run | What it added |
|---|---|---|---|
| 1.0 | 8f6771c | r16 | both revisions signed off, hand-off views |
| 1.1 | 47c056e | r22 | hold goal of 6 ps at FF and cell area cap, chains by clock leaf |
| 1.2 | 54d4c25 | r24 | flat timing of two copies in a context of the NIC, the models against it, the reset assertion, the window of `scan_en`, and proofs of the ECO's two rules |
| 2.0 | 958bb10 | r27 | spare cells in the base, and the ECO as a change of M1 to M4 and their vias alone on them |
| 2.1 | 834f216 | r28 | the RTL mended for fetches laid out by bus address and a 16-bit poll stamp, the base laid out again with the outline and pins of release 1.2, and the ECO again on its spares |

The base RTL is frozen at commit 371cc03, which release 2.1 builds; releases 1.0 to 2.0 build the RTL of the first
freeze, commit 1688712, and stay buildable from their commits.

| Target | Limit | Release 2.1 (run r28) | Release 2.0 (run r27) | Source |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps, slack >= 0 | +12.1 ps (func) | +43.3 ps | sign-off slack check |
| Hold at FF with 8 ps uncertainty | slack >= 6 ps (goal) | +7.0 ps (func and shift) | +7.4 ps | sign-off slack check and goals |
| Cell area, spares included | at most 12,600 um2 (goal) | 12,507.1 um2 (79.56 um2 of it spares) | 12,388.7 um2 | sign-off goals |
| Port budgets: AXI 470, IOMMU 500, links 375, configuration 425 ps | from the mean clock arrival | sdc and constrained checks pass | the same | sign-off clocks check |
| Clock insertion delay at SS, midway between early and late arrival | at most 350 ps | 347.2 ps | 349.6 ps | own clock check |
| Clock skew at SS, midway | at most 80 ps | 43.6 ps | 47.2 ps | own clock check |
| Port registers' clock (neighbours balance at 350 ps) | 320 to 350 ps | 324.0 to 347.0 ps, mean 332.3 ps | 324.3 to 343.6 ps | own clock check |
| Spare flops in the tree | never the latest sink, inside the other registers' arrivals | six spare flops at 328.5 to 341.4 ps, the other registers 318.7 to 347.2 ps | 324.7 to 336.6 ps | own clock check, tree stage |
| SLVT share | at most 35% of cells | 3.9% | 2.5% | own cell check |
| Starting utilization, aspect | 52%, 1.6 : 1 | 52.10% in the frozen outline, 1.596 | 51.99%, 1.596 | floorplan check |
| Outline | die at most 46,000 um2 | 45,972.9 um2 (270.27 x 170.10 um), pins of release 1.2 | the same | sign-off goals, abstract compare |
| Routing layers | M1 to M7 | M1 to M7, no overflow, no violation | the same | sign-off |
| Static IR drop, 3 mW per SRAM | at most 3% per rail | 1.26% (VDD), 1.12% (VSS), an estimate | the same | sign-off ir check |
| DRC and LVS | no error beyond a stock block's | pass (DRC on the command's sampled windows; LVS by tracing) | pass | sign-off |
| Sustained workload, lone request | 450 per 1,000 cycles; 8 cycles | 500; 7 cycles | the same | bench runs |
| Testbench, coverage, mutants | all pass; 90%; 26 of 30 | 12 of 12 runs (15 tests); 99.4% lines, 98.2% branches; 28 of 30 | 12 of 12; the same | bench, coverage, mutants |
| Power on the workload | none | 100.2 mW at TT, an estimate | 99.9 mW | power check |
| Spare cells | a field within a stated reach, dense groups where the change lands | 917 cells, 1.19% of the cells; every placeable point within 36.6 um of a complete group (reach 45 um and 1 um) | 917 cells; 45.9 um | own spare report |
| Placed cells | about 50,000 (estimate) | 77,040 routed (below) | 74,920 | `flow/size.tcl` |

The clock figures are the arrivals midway between the early and the late arrival, which is the tree without the
5% derates (see `doc/clocking.rst`). Figures that rest on the SRAMs' typical-only views are estimates.

### Spare cells

The base carries 917 spare cells (`doc/floorplan.rst`, section Spare cells): a field of 68 groups of
`NAND2x1`, `NOR2x1`, `AOI21x1`, `OAI21x1`, `XOR2x1`, two `INVx1`, `BUFx2`, `BUFx4`, the delay cell `HB1xp67` and a
tie cell, on a 25 um grid over the core, kept out of gcells where a trial global route uses more than 70% of M2 to
M4; dense groups at the translation cache's third stage (`hit`), the STATUS register (`status`), its read path
(`read`) and the descriptor lanes' status field (`descriptor`), with six spare flops among them; and a tap buffer on
each translation way's stored write-permission bit. Gates and ties are `dont_touch`, inputs tied low, outputs open;
the spare flops are on existing clock leaves and in the scan chains. `make spare-report` reports them by kind and
region with their area and the largest distance to a complete group, and fails on a floating spare input and on a
region of the plan left out; it runs in CI on the placed design.

### The hand-off as the NIC's top level reads it

Both revisions' hand-off views are read in a context top of the NIC with two copies of the block
(`doc/integration.rst`, sections Flat timing in the NIC and Timing models against flat timing). None of these is
judged by the sign-off command; each is a project script with its bad cases, run by `make signoff`.

| Target | Limit | Release 2.1 (run r28) | Release 2.0 (run r25) | Source |
|---|---|---|---|---|
| Flat timing of both copies at SS, TT and FF, `func` and `shift` | every net of a copy annotated, clocks propagated through each copy's tree | all annotated; each copy's mean clock arrival within 2.5 ps of the block alone | all annotated; within 1.7 ps | `make flat-timing` |
| Hold inside each copy at FF, flat, with the top's 8 ps | at least 0 | +7.0 ps, the same as the block alone | +7.4 ps | `make flat-timing` |
| Boundary paths from path reports, neighbours 350 ps after each copy's pin at SS | setup at SS, hold at SS and FF met | worst setup +43.0 ps (IOMMU inputs, both revisions); worst hold +15.2 ps at FF (descriptor outputs); pin and path readings agree within 0.5 ps on all 204 paths of each session | worst setup +78.3 ps (base) and +33.1 ps (ECO); worst hold +14.4 ps | `make flat-timing` |
| Reset assertion, `rst_n` to the eight valid and ready outputs | a path through the clear arc, at most 943 ps at SS | at most 652.2 ps alone and 661.2 ps flat (`desc_valid`), on both revisions; at least 249.7 ps at FF | at most 745.0 ps (base) and 793.8 ps (ECO) flat | `make reset-check` |
| Timing models against flat timing, every port at SS, TT, FF | at most 1 ps more optimistic | at most 0.33 ps | at most 0.75 ps | `make model-check` |
| Change of `scan_en` at SS and FF, against each flop's own clock | the Interface's window met at every scan enable | 300 ps after an edge of each clock to 400 ps before the next: 35.7 ps of hold (`clk`) and 81.4 ps of setup (`ref_clk`) left at SS | 30.9 ps and 81.0 ps | `make scan-enable-check` |
| The ECO's two rules (clear against fault, lower way decides) | proved | both proved by k-induction, each planted fault fails (CI of commit 834f216) | the same | `make eco-proofs` |

### ECO revision

The ECO revision `pcg_eco` adds the write-permission rule (`doc/interface.rst`, section Write permission), from the
patches in `eco/`, as a change of metal and vias alone on the base's spare cells (`make eco`: `flow/9_eco.tcl`,
`flow/eco_route.tcl`, `flow/def_splice.py`, `flow/9_eco_final.tcl`; `doc/specification.rst`, section Functional
ECO). It is signed off by `signoff/pcg_eco.toml`, whose `[frozen]` table holds the ports, pins, pin order, outline,
clock tree, placement, base layers, and M5, M6, M7 with V4, V5 and V6 against the base's routed layout, so that a
stepping needs new masks for M1 to M4 and V1 to V3 alone.

| Target | Limit | Release 2.1 (run r28) | Release 2.0 (run r27 for the sign-off rows, r25 for the rest) | Source |
|---|---|---|---|---|
| Cells added, moved | at most 0 (the requirements allow 150 and 300) | 0 added, 0 moved, 0 removed, 0 resized | the same | sign-off goals |
| Spares used | none added | 64 of the 917: 54 gates (25 INV, 8 NAND2, 11 NOR2, 6 AOI21, 4 OAI21), 8 BUFx4, 2 spare flops | 60: 50 gates, 8 BUFx4, 2 flops | ECO stage |
| Frozen items | ports, pins, pin order, outline, clock tree, placement, base layers, M5 to M7 and V4 to V6 | pass, 13 of 13 items | the same | sign-off frozen |
| Nets rerouted | the patch's own, each with its reason | 106 in the sign-off's count; the stage's 104: 51 new, 36 base nets with a branch (their wiring kept), 17 spare tie nets; none freed | 108; the stage's 106 | ECO stage, sign-off figure `nets_rerouted` |
| Cell area | at most 12,610 um2 (goal) | 12,507.1 um2 | 12,388.7 um2 | sign-off goals |
| Setup at SS, hold at FF | slack >= 0, hold >= 6 ps (goal) | +12.3 ps, +7.0 ps | +17.4 ps, +7.4 ps | sign-off slack check |
| Equivalence with the patched RTL | proved | sign-off equiv passes; the equivalence checker proves it, the spare flops paired by name | the same | sign-off and own |
| Abstract against release 1.2's and the base's | same pins, shapes and outline | 1,444 pins with 1,592 shapes and the outline as in release 1.2, on both revisions | the same | own abstract compare |
| Testbench, 12 runs with `permission`; coverage; mutants | all pass | bench, coverage (99.4% / 98.2%) and mutants (28 of 30) pass in the sign-off | pass | sign-off bench, coverage, mutants |
| Clock insertion, skew, port registers | as the base | 347.2 ps, 43.6 ps, 324.0 to 347.0 ps: the base's tree | 349.6 ps, 47.2 ps, 324.3 to 343.6 ps | own clock check |
| Spare report | inputs driven, plan in place, within reach as placed | passes: 36.6 um as placed; 50.3 um to the 60 complete free groups left | 45.9 um; 53.8 um to the 61 left | own spare report |

The ECO revision uses the base's pins, outline, macros, power grid and placement, so it takes the base's place in
the NIC.

### Changes in release 2.1

- The RTL mends three faults that testbench runs show at the ports (design review, V1 to V3). A request fetch
  ends at the ring's end and before a 4 KB boundary of the bus address, where it had been bounded by an aligned
  block of ring offsets, so a ring base that is a multiple of 64 but not of 4 KB no longer gives an AR across
  4 KB. The first half of a fetch and its beat count follow bit 5 of the first request's bus address, so the odd
  queues of `RING_SHIFT` 5 are read from the right half. The poll stamp has 16 bits, its upper byte in context
  bits 63 to 56, which read 0, so a `POLL_INTERVAL` near 255 no longer leaves queues unpolled for up to 64
  intervals.
- The bench joins tests in one run, as the ECO revision's did, and three of its twelve runs take a new test:
  `fetch_boundary`, `packed_rings` and `poll_interval`, each failing on the RTL before the mend. The AXI model
  fails any AR that crosses 4 KB in every run.
- The outline and the pins are frozen: the floorplan keeps the 622 rows and 4,965 sites of the first freeze and
  places every signal pin at its shape in release 1.2's abstract. The mended netlist would otherwise have grown
  the die to 270.81 x 170.10 um, over the 46,000 um2 of the targets, and moved 1,316 pins.
- The ECO stage gives the new registers their spare flops first and lets the gates settle around them, keeps
  the last gate of each cone by its registers, chooses spare buffers by the wire through them, and taps no base
  signal on a register's output or on a copy without slack for the branch. On the new base the stage of release
  2.0 had missed setup by 49.0 ps (`runs/r28_release.rst`).
- The Interface document states the fetch rules by bus address, the context's stamp and unused bits, when an
  IOMMU request holds its tag, what `IDLE` and `CONTROL.ENABLE` cover, a lowered `DB_THRESHOLD`, the credit input
  at the release edge and unlisted register bits.
- Design review rows V1 to V5 record the cases.

### Changes in release 2.0

- The base gains the spare cells above (`flow/spares.tcl`), inserted after global placement and before the chains
  are stitched. The tree stage fails if a spare flop is the latest sink or lies outside the other registers'
  arrivals. The tree stage's latency trim adds no trim buffer that takes its estimate past the aim, since the routed
  tree no longer comes out earlier than the estimate: with a second trim buffer the tree came out 9.3 ps over the
  350 ps cap (run r25). The trim stage repairs the last hold misses on the extracted wires with delay cells.
- The ECO maps the patch onto the spare kinds gate by gate, gives each gate a free spare and each new register a
  spare flop by slack order and the pull of its nets, refines by wire length, buffers long new nets with spare
  `BUFx4`s, and takes a buffered base signal from the copy that reaches the spare first. No cell is created,
  removed, resized or moved. The change is routed on M2 to M4 in a scratch session with every other net held as
  special wiring, spliced into the patched DEF, and the database is read again from that DEF before extraction,
  views, checks and pictures.
- The abstract compare holds both revisions against release 1.2's pin table
  (`tests/cases/release_1_2_abstract_pins.txt`); the four-state simulation also runs on both routed netlists; the
  equivalence proof pairs the spare flops that stand for the ECO's registers by name.
- From the reading of release 1.2: the flat check takes its boundary figures from path reports, which agree with
  the pin reading and its added credit within 0.003 ps; the `scan_en` window is timed against each flop's own
  clock; the models' hold pessimism at `desc_credit_valid` and `iommu_rsp_valid` is traced to constants in the
  layout tool's written hold tables, and stays listed.
- The hand-off models' early clock-to-output arcs are written 6 ps earlier, where release 1.2 wrote them 4 ps
  earlier: on release 2.0's layout `cfg_out_data[30]` read 1.11 ps too well in output hold at SS with 4 ps
  (`runs/r26_release_stopped.rst`).
- Design review rows T1 to T5 and U1 to U8 record the cases.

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

The block places at about 72,000 cells instead of the first estimate of about 50,000. Counted by what they serve
(`flow/size.tcl`, the base of run r28, against the base of runs r25 and r26 of release 2.0):

| Cells | Placed | Routed | Routed in release 2.0 |
|---|---|---|---|
| logic of synthesis | 36,468 | 36,003 | 34,424 |
| inverters beside the flops (QN-only scan flops) | 9,439 | 9,304 | 9,010 |
| flops (17,903 scan, 6 synchronizer) | 17,909 | 17,909 | 17,902 |
| clock gates | 387 | 387 | 387 |
| clock tree | 0 | 1,104 | 738 |
| hold buffers | 0 | 4,515 | 4,247 |
| port buffers | 1,351 | 1,351 | 1,351 |
| scan enable tree | 942 | 808 | 731 |
| timing repair | 4,182 | 4,742 | 5,213 |
| spare cells (6 of them flops, 84 tie cells) | 917 | 917 | 917 |
| all (taps, end cells and fill not counted) | 71,595 | 77,040 | 74,920 |
| taps and end cells | 6,396 | 6,396 | 6,396 |

## Building and testing

    make ci          # the test command of continuous integration
    make place       # synthesis through detailed placement
    make gds         # through the clock tree, routing and the merged GDS
    make eco         # the functional ECO on the base's spares, metal only, through its GDS
    make spare-report # the base's spare cells by kind and region, and their reach (also eco-spare-report)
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
scan shift simulation with its bad case, the spare report on the placed design with its bad cases, and the proofs
of the ECO's two rules with their planted faults. It took 13.8 minutes on a clean clone of commit 834f216 with an
empty home folder, beside the release run; the later commits change nothing that CI runs. Results go to `build/`, which should be a link to a scratch
folder.

`make signoff` rebuilds the base's layout and hand-off views, runs the whole sign-off and then the project's own
clock, cell, floorplan, four-state (RTL, synthesized and routed netlists) and scan shift checks and the spare
report, the size and hold buffer reports on the routed layout,
and the sign-off's hold at FF by endpoint class against the flow's margin (`hold_landing.rpt`). It then builds the
ECO revision on that database with its views, signs it off with `signoff/pcg_eco.toml`, runs the same scripts on
it (the floorplan check also against the base, and the abstracts of both revisions compared), reads the ECO
stage's timing for negative slack, runs the ECO stage's bad cases and the spare report on the ECO revision, and
prints the ECO's cells added and moved and its rerouted nets. `SIGNOFF_RECORD=--record` writes both runs' figures
to `runs/signoff.csv`. Both revisions' views are read back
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
full RTL with one lane, frozen at commit 371cc03 after the mend of three faults found at the ports; the testbench
and transaction model, twelve runs of fifteen tests passing on the RTL and on both netlists; the constraints for
both modes; the flow from synthesis to a routed and merged GDS with the frozen outline and pins, the designed clock
tree, scan chains ordered by clock leaf and the spare cells; the ECO revision's RTL and bench patches and its
metal-only stage on the base's spares; the hand-off views of both revisions and the integration notes
(`doc/integration.rst`); coverage, mutants, the spare report and the ECO rule proofs in CI; releases 1.0 (run r16),
1.1 (run r22), 1.2 (run r24) and 2.0 (run r27, whose hand-off checks and exit status went unrecorded); and
release 2.1 (run r28, `make signoff` exited 0): SIGNOFF PASS for the base and for the
metal-only ECO revision with placement, base layers and M5 to M7 frozen and 0 cells added or moved, with the goals
met. The pending list and the bench's pending list are empty.

Open:

- The base keeps 12.1 ps of setup at SS in sign-off and 7.0 ps of hold at FF against the goal of 6 ps, and its
  cell area is 93 um2 under the goal of 12,600 um2 (run r28): the mended RTL added about 51 um2 of cells and the
  layout took more hold buffers.
- The ECO stage is sensitive to the base's layout: on the mended base its rules of release 2.0 missed setup by 49.0
  to 54.6 ps before the changes of release 2.1 (`runs/r28_release.rst`); a later base may need the stage read again.
- After the change, the free spares leave a largest distance of 50.3 um to a complete free group (run r28), where
  the base as placed gives 36.6 um; a later change near the hit logic finds fewer spares within reach.
- The clock window: in run r28 the latest sink is 2.8 ps under 350 ps and the earliest port register 4.0 ps over
  320 ps; the tree's latency moves by a buffer level between layouts.
- The models read up to 7.3 ps pessimistic in hold at SS (`desc_ready`, `iommu_rsp_data`) and 9.5 ps at TT
  against flat timing (run r28), a pessimism traced in release 2.0 to constants in the layout tool's written hold
  tables and not traced again; and 33 to 52 ps pessimistic at `rst_n` by their margin (release 2.0).
- The flat timing stands for one context of the NIC: neighbours 350 ps after each copy's pin at SS and a spine
  edge sharper than the constraints assume. A top that differs must time the block flat itself.
- The release of `rst_n` misses removal when it rises within 141.1 ps after an edge of `clk` at the pin at SS; the
  synchronizer then releases one edge later, which the Interface document allows for.
- Some figures of the Interface and Integration documents (the valid and ready inputs' paths, the port budgets'
  reference registers, the clock tables) name the run of an earlier release that measured them and were not
  measured again on release 2.1's layout.
- Own sessions that read the DEF with the SPEF (the clock check) leave nets of the synchronizers without
  parasitics, since their names hold the divider; sessions that read the netlist, as the flat timing and a top
  do, annotate them all. No clock net is among them.
- The mutant check's simulator reads a part-select with a negative offset wrongly. The RTL avoids the construct
  that produced one (`runs/r08_signoff_full.rst`); it is a fault of the check's tools, not of the design.
- The visit model at 3 queues is cut down (one credit for two of the queues, one queue switched, configuration
  accesses only as pending-bit clears) to finish within five minutes; the specification lists what it leaves out.
  The protocol models leave out the poll stamp and the fetch's bus address, which the mend changed.

The figures of release 2.1 come from run r28 (commit 834f216) on the RTL of commit 371cc03; those of earlier
releases from the runs that the tables name.
