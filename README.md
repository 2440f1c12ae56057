# Sadachbia-PCG

Sadachbia-PCG is the proxy command generator of a scale-out AI NIC, one copy per 400G port. It polls 256 rings of
32-byte work requests that GPU threads write into GPU memory, fetches the requests over a 512-bit AXI4 read master,
translates each buffer address through a 4-way cache backed by the IOMMU, and sends one 64-byte descriptor per
request to the transport engine, with doorbells on a link of their own. It is one flat block in ASAP7 at 1.06 GHz
with twelve SRAM macros. The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`.

![placed layout](runs/pictures/layout_small.png)

The base revision is **signed off**: `make signoff` on a clean clone of commit d30e735 gave SIGNOFF PASS with 30
checks passed, and the project's own scripts passed on the same layout (run r13, `runs/r13_via_resistance.rst`). Its
RTL is frozen at commit 1688712. The functional ECO (`pcg_eco`, the write-permission rule) is built on that routed
database by a scripted stage; its sign-off is below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps, slack >= 0 | +37.3 ps (func) | r13, sign-off slack check |
| Hold at FF with 8 ps uncertainty | slack >= 0 | +4.3 ps (func and shift) | r13, sign-off slack check |
| Port budgets: AXI 470, IOMMU 500, links 375, configuration 425 ps | from the mean clock arrival | port registers within 17.0 ps of their mean; sdc and constrained checks pass | r13, sign-off clocks check |
| Clock insertion delay at SS, midway between early and late arrival | at most 350 ps | 348.7 ps (376.6 ps latest late arrival with the 5% derates; 211.4 ps at FF) | r13, own clock check |
| Clock skew at SS, midway | at most 80 ps | 36.8 ps (19.8 ps at FF) | r13, own clock check |
| Port registers' clock (neighbours balance at 350 ps) | 320 to 350 ps | 324.2 to 348.7 ps, mean 332.2 ps | r13, own clock check |
| SLVT share | at most 35% of cells | 3.2% | r13, own cell check |
| Starting utilization, aspect | 52%, 1.6 : 1 | 51.99%, 1.596 | r13, floorplan check |
| Outline | die at most 46,000 um2 | 45,972.9 um2 (270.27 x 170.10 um) | r13, sign-off goals |
| Routing layers | M1 to M7 | M1 to M7, no overflow, no violation; routing, grid, placement and macros checks pass | r13 |
| Static IR drop, 3 mW per SRAM | at most 3% per rail | 1.26% (VDD), 1.12% (VSS), an estimate | r13, sign-off ir check |
| DRC and LVS | no error beyond a stock block's | pass (DRC on the command's sampled windows; LVS by tracing, the kit has no LVS deck) | r13 |
| Sustained workload | at least 450 per 1,000 cycles with one lane | 500 | r13, bench run workload |
| Lone request, read beat to desc_valid | at most 8 cycles | 7 cycles | r13, bench run latency |
| Testbench runs, RTL and gate level | all pass | 12 of 12 on the RTL, the synthesized and the final netlist | r13, bench and gatesim |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.2% of branches | r13, coverage check |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 in control | r13, mutants check |
| Power on the workload | none | 100.2 mW at TT, an estimate | r13, power check |
| Placed cells | about 50,000 (estimate) | 69,496 placed, 79,698 routed (below) | r11 and r13 (same cells), `flow/size.tcl` |

The clock figures are the arrivals midway between the early and the late arrival, which is the tree without the
5% derates (see `doc/clocking.rst`). Figures that rest on the SRAMs' typical-only views are estimates.

The block places at about 70,000 cells instead of the first estimate of about 50,000. Counted by what they serve
(`flow/size.tcl`, layout of run r11):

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
    make handoff     # GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode
    make signoff     # the whole sign-off and the project's own scripts, outside CI
    make model       # the protocol models (needs the rumur package), outside CI

`make ci` runs the testbench, its coverage and the mutants under the sign-off command
(`signoff run signoff/pcg.toml --only lock,design,bench,coverage,mutants`), the flow through global placement with
its failure conditions, the equivalence proof of that netlist against the RTL, detailed placement, the early
sign-off on the placed DEF, the floorplan and scan check with its bad cases, the four-state reset simulation and the
scan shift simulation with its bad case. It took 20 minutes on a clean clone of commit 6faa9cc. Results go to
`build/`, which should be a link to a scratch folder. `make signoff` rebuilds the layout and the hand-off views,
runs the whole sign-off, and then the project's own clock, cell, floorplan, four-state and scan shift checks on the
routed layout.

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
with the designed clock tree, and the hand-off views of the base (GDS, LEF, Liberty at three corners, netlist,
SPEF and SDC for each mode); SIGNOFF PASS on the base revision with every check of the sign-off command and the
project's own floorplan, scan, clock, cell, four-state and scan shift checks, each with its bad cases (runs r11 and r13);
coverage and mutants in CI.

Open:

- The functional ECO `pcg_eco`: its RTL and bench patches, the ECO stage on the base's routed database, its
  sign-off, its hand-off views and the integration notes.
- Hold at the fast corner has 4.3 ps of margin and the clock insertion delay 1.3 ps; the ECO keeps the tree.
- 9,447 hold buffers stand in the base, 5,752 of them on shift paths between flops on different clock leaves.
  Chains ordered by leaf cut those to 919 but cost 11.8 ps of setup and 0.5 ps of insertion margin, so that layout
  was not kept (`runs/r12_scan_leaves.rst`).
- The mutant check's simulator reads a part-select with a negative offset wrongly. The RTL avoids the construct
  that produced one (`runs/r08_signoff_full.rst`); it is a fault of the check's tools, not of the design.
- The visit model at 3 queues is cut down (one credit for two of the queues, one queue switched, configuration
  accesses only as pending-bit clears) to finish within five minutes; the specification lists what it leaves out.

The figures come from run r13, made from commit d30e735 on the RTL of commit 1688712, unless the table names
another run. Run r11 (commit 81b967a) passed sign-off on the layout of the uncorrected extraction, whose tree
read 3.8 ps early; the project's clock check then missed the 350 ps cap on the sign-off command's parasitics.
