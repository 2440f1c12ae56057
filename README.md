# Sadachbia-PCG

Sadachbia-PCG is the proxy command generator of a scale-out AI NIC, one copy per 400G port. It polls 256 rings of
32-byte work requests that GPU threads write into GPU memory, fetches the requests over a 512-bit AXI4 read master,
translates each buffer address through a 4-way cache backed by the IOMMU, and sends one 64-byte descriptor per
request to the transport engine, with doorbells on a link of their own. It is one flat block in ASAP7 at 1.06 GHz
with twelve SRAM macros. The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`.

![routed layout](runs/pictures/layout_small.png)

Both revisions are **signed off**. Release 1.0 is commit 8f6771c: `make signoff` on a clean clone of it built
the base revision `pcg` and the functional ECO `pcg_eco` to GDS and hand-off views, and gave SIGNOFF PASS for both
with the project's own scripts passing (run r16, `runs/r16_release.rst`). The base RTL is frozen at commit 1688712.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps, slack >= 0 | +37.3 ps (func) | r16, sign-off slack check |
| Hold at FF with 8 ps uncertainty | slack >= 0 | +4.3 ps (func and shift) | r16, sign-off slack check |
| Port budgets: AXI 470, IOMMU 500, links 375, configuration 425 ps | from the mean clock arrival | port registers within 17.0 ps of their mean; sdc and constrained checks pass | r16, sign-off clocks check |
| Clock insertion delay at SS, midway between early and late arrival | at most 350 ps | 348.7 ps (376.6 ps latest late arrival with the 5% derates; 211.4 ps at FF) | r16, own clock check |
| Clock skew at SS, midway | at most 80 ps | 36.8 ps (19.8 ps at FF) | r16, own clock check |
| Port registers' clock (neighbours balance at 350 ps) | 320 to 350 ps | 324.2 to 348.7 ps, mean 332.2 ps | r16, own clock check |
| SLVT share | at most 35% of cells | 3.2% | r16, own cell check |
| Starting utilization, aspect | 52%, 1.6 : 1 | 51.99%, 1.596 | r16, floorplan check |
| Outline | die at most 46,000 um2 | 45,972.9 um2 (270.27 x 170.10 um) | r16, sign-off goals |
| Routing layers | M1 to M7 | M1 to M7, no overflow, no violation; routing, grid, placement and macros checks pass | r16 |
| Static IR drop, 3 mW per SRAM | at most 3% per rail | 1.26% (VDD), 1.12% (VSS), an estimate | r16, sign-off ir check |
| DRC and LVS | no error beyond a stock block's | pass (DRC on the command's sampled windows; LVS by tracing, the kit has no LVS deck) | r16 |
| Sustained workload | at least 450 per 1,000 cycles with one lane | 500 | r16, bench run workload |
| Lone request, read beat to desc_valid | at most 8 cycles | 7 cycles | r16, bench run latency |
| Testbench runs, RTL and gate level | all pass | 12 of 12 on the RTL, the synthesized and the final netlist | r16, bench and gatesim |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.2% of branches | r16, coverage check |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 in control | r16, mutants check |
| Power on the workload | none | 100.2 mW at TT, an estimate | r16, power check |
| Placed cells | about 50,000 (estimate) | 69,496 placed, 79,698 routed (below) | r16, `flow/size.tcl` |

The clock figures are the arrivals midway between the early and the late arrival, which is the tree without the
5% derates (see `doc/clocking.rst`). Figures that rest on the SRAMs' typical-only views are estimates.

### ECO revision

The ECO revision `pcg_eco` adds the write-permission rule (`doc/interface.rst`, section Write permission) as
patches in `eco/` and a scripted stage on the base's routed database (`make eco`, `flow/9_eco.tcl`). It is signed
off by `signoff/pcg_eco.toml`, which holds it to the same locked limits, a `[frozen]` table against the base and
its own goals. The stage is described in run r14 (`runs/r14_eco.rst`), and the figures below come from run r16.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added by the patch | at most 150 | 24 (13 gates, 2 flops, 4 inverters, 5 repair buffers) | r16, sign-off goals |
| Cells moved | at most 300 | 0 | r16, sign-off goals |
| Ports, pins and their order, outline, clock tree | unchanged but the 2 new sinks | pass | r16, sign-off frozen |
| Macros and supply shapes | unchanged | 12 macros and 103,954 supply shapes as in the base | r16, own floorplan check |
| Abstract against the base's | same pins and outline | 1,444 pins with 1,592 shapes, same outline | r16, own abstract compare |
| Equivalence with the patched RTL | proved | equiv and rtl pass; the equivalence checker proves it | r16 |
| Setup at SS, hold at FF | slack >= 0 | +35.4 ps, +4.3 ps | r16, sign-off slack check |
| Testbench, 12 runs with `permission` | all pass | 12 of 12; coverage 99.4% / 98.2%; mutants 28 of 30, 20 of 20 | r16, sign-off bench, coverage, mutants |
| Clock insertion, skew, port registers | as the base | 348.7 ps, 36.8 ps, 324.2 to 348.7 ps | r16, own clock check |
| Scan chains | within one flop | 8 chains of 1,118 and 8 of 1,119 in `clk`; shift passes | r16, own checks |

The ECO revision passed 30 checks of the sign-off command, with the record within 2 % of the figures written in
run r14, and it uses the base's pins, outline, macros and power grid, so it takes the base's place in the NIC.

The block places at about 70,000 cells instead of the first estimate of about 50,000. Counted by what they serve
(`flow/size.tcl`, layout of run r16, the same as in run r11):

| Cells | Placed | Routed |
|---|---|---|
| logic of synthesis | 36,006 | 34,867 |
| inverters beside the flops (QN-only scan flops) | 9,233 | 8,845 |
| flops (17,896 scan, 6 synchronizer) | 17,902 | 17,902 |
| clock gates | 387 | 387 |
| clock tree | 0 | 1,165 |
| hold buffers | 0 | 9,447 |
| port buffers | 1,351 | 1,351 |
| scan enable tree | 1,028 | 785 |
| timing repair | 3,589 | 4,949 |
| all (taps, end cells and fill not counted) | 69,496 | 79,698 |
| taps and end cells | 6,396 | 6,396 |

## Building and testing

    make ci          # the test command of continuous integration
    make place       # synthesis through detailed placement
    make gds         # through the clock tree, routing and the merged GDS
    make eco         # the functional ECO on the base's routed database, through its GDS
    make handoff     # GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode, both revisions
    make signoff     # both revisions: the whole sign-off and the project's own scripts, outside CI
    make model       # the protocol models (needs the rumur package), outside CI

`make ci` runs the testbench, its coverage and the mutants under the sign-off command
(`signoff run signoff/pcg.toml --only lock,design,bench,coverage,mutants`), the flow through global placement with
its failure conditions, the equivalence proof of that netlist against the RTL, detailed placement, the early
sign-off on the placed DEF, the floorplan and scan check with its bad cases, the four-state reset simulation and the
scan shift simulation with its bad case. It took 13.0 minutes on a clean clone of commit 8f6771c, with an empty
home folder. Results go to
`build/`, which should be a link to a scratch folder. `make signoff` rebuilds the base's layout and hand-off views,
runs the whole sign-off and then the project's own clock, cell, floorplan, four-state and scan shift checks and the
size and hold buffer reports on the routed layout; it then builds the ECO revision on that database with its
views, signs it off with `signoff/pcg_eco.toml`, runs the same scripts on it (the floorplan check also against
the base, and the abstracts of both revisions compared), reads the ECO stage's timing for negative slack, and prints
the ECO's cells added and moved. Both revisions' views are read back by the project's views check (LEF, Liberty
and netlist pins, arcs and corner order) and the functional SDC by the constraints read-back, the ECO netlist is
proved equal to the patched RTL, and the pictures of both are drawn. The
integration notes for the NIC's top level are in `doc/integration.rst`.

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
with the designed clock tree; the ECO revision's RTL and bench patches and its stage on the routed base with the
patch found by SAT; the hand-off views of both revisions (GDS, LEF, Liberty at three corners, netlist, SPEF and SDC
for each mode) and the integration notes (`doc/integration.rst`); coverage and mutants in CI; and release 1.0,
SIGNOFF PASS on both revisions from one `make signoff` of a clean checkout with the project's own floorplan, scan,
clock, cell, four-state, scan shift, views, constraints read-back and ECO slack checks passing, each with its bad
cases, and the ECO netlist proved equal to the patched RTL (run r16).

Open:

- The ECO bench cannot tell from the ports whether a clear or a fault wins in the same cycle of the permission
  flag; the planted fault of a winning clear passed (`doc/verification.rst`, ECO revision).
- No bench run covers a page that hits in two ways with different permissions, which the Interface document
  settles by the lower way and by a required invalidation after a permission change.
- Hold at FF has 4.3 ps of margin, the latest sink is 1.3 ps under its cap and the earliest port register 4.2 ps
  over its floor; the ECO keeps the tree. Hold inside a block can read a few picoseconds worse in flat timing at
  a top, so the top should time hold flat with the block's netlist and SPEF.
- 9,447 hold buffers stand in the base, 5,752 of them on shift paths between flops on different clock leaves.
  Chains ordered by leaf cut those to 919 but cost 11.8 ps of setup and 0.5 ps of insertion margin, so that layout
  was not kept (`runs/r12_scan_leaves.rst`).
- The written `shift` SDC is read back by no check. Its budgets of `clk` count from a register behind a clock
  gate, which OpenSTA leaves without a clock in shift, so a top timed in OpenSTA should read the project's shift
  constraints (`doc/integration.rst`, section How the views are made). No figure of the timing models has been
  compared with the block's own timing. No mode times a change of `scan_en`.
- The flow's own timing sessions, the ECO stage's among them, read the constraints before the parasitics, so their
  port budgets count from a register picked on the arrivals without wires. The sign-off reads the layout on its
  own, and its figures are the ones given here.
- The Interface document states that every input is registered at the boundary, while the ready inputs pass
  control logic before their first register (`doc/integration.rst`, section Port budgets).
- The mutant check's simulator reads a part-select with a negative offset wrongly. The RTL avoids the construct
  that produced one (`runs/r08_signoff_full.rst`); it is a fault of the check's tools, not of the design.
- The visit model at 3 queues is cut down (one credit for two of the queues, one queue switched, configuration
  accesses only as pending-bit clears) to finish within five minutes; the specification lists what it leaves out.

The figures come from run r16, release 1.0, made from commit 8f6771c on the RTL of commit 1688712, unless the table
names another run. Runs r11, r13 and r15 signed off the base before it with the same layout and figures, and run r15
(commit e7d0506) also the ECO revision; its functional SDC view counted the budgets of `clk` from a register 2.75 ps
ahead of the mean clock arrival, which the constraints read-back found.
