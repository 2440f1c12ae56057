# Sadachbia-PCG

Sadachbia-PCG is the proxy command generator of a scale-out AI NIC, one copy per 400G port. It polls 256 rings of
32-byte work requests that GPU threads write into GPU memory, fetches the requests over a 512-bit AXI4 read master,
translates each buffer address through a 4-way cache backed by the IOMMU, and sends one 64-byte descriptor per
request to the transport engine, with doorbells on a link of their own. It is one flat block in ASAP7 at 1.06 GHz
with twelve SRAM macros. The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`.

![placed layout](runs/pictures/layout_small.png)

The block is **not signed off**. The last whole sign-off run (run r09, `runs/r09_signoff_record.rst`) was made
from commit 6faa9cc on the layout built from the RTL of commit 1688712, at which the RTL is frozen. Its verdict was
SIGNOFF OPEN: 28 checks passed, and the only item left is the locked throughput goal, which the plan's lane count
cannot meet (see below and `signoff/pending`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps, slack >= 0 | +37.2 ps (func), +770.4 ps (shift) | r09, sign-off slack check |
| Hold at FF with 8 ps uncertainty | slack >= 0 | +4.3 ps (func and shift) | r09, sign-off slack check |
| Port budgets: AXI 470, IOMMU 500, links 375, configuration 425 ps | from the mean clock arrival | port registers within 17.0 ps of their mean (at most 47.2 ps); sdc and constrained checks pass | r09, sign-off clocks check |
| Clock insertion delay at SS | at most 350 ps | 349.0 ps | r07, own clock check |
| Clock skew at SS | at most 80 ps | 37.7 ps | r07, own clock check |
| Port registers' clock (neighbours balance at 350 ps) | 320 to 350 ps | 324.1 to 349.0 ps | r07, own clock check |
| SLVT share | at most 35% of cells | 3.2% | r07, own cell check |
| Starting utilization, aspect | 52%, 1.6 : 1 | 51.99%, 1.596 | r07, floorplan report and check |
| Routing layers | M1 to M7 | M1 to M7, no overflow, no violation; routing, grid, placement and macros checks pass | r07, r09 |
| Static IR drop, 3 mW per SRAM | at most 3% per rail | 1.26% (VDD), 1.12% (VSS), an estimate | r09, sign-off ir check |
| DRC and LVS | no error beyond a stock block's | pass (DRC on 101 of 504 windows; LVS by tracing, the kit has no LVS deck) | r09 |
| Placed cells | about 50,000 | 69,496 at placement, 79,698 routed | r07 |
| Sustained workload | 450 per 1,000 cycles with one lane (locked: 900, two lanes) | 500 | r09, bench run workload |
| Lone request, read beat to desc_valid | at most 8 cycles | 7 cycles | r09, bench run latency |
| Testbench runs, RTL and gate level | all pass | 12 of 12 on the RTL, the synthesized and the final netlist | r09, bench and gatesim |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.2% of branches | r09, coverage check |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 in control | r09, mutants check |
| Power on the workload | none | 100.2 mW at TT, an estimate | r09, power check |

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
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, floorplan, design review, verification plan |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs written for the project's own checks |

## Status

Closed: the specification, interface and review table; the protocol models; the full RTL with one lane, frozen at
commit 1688712; the testbench and transaction model, all twelve runs passing on the RTL and on both netlists; the
constraints for both modes; the flow from synthesis to a routed and merged GDS with the designed clock tree, and the
hand-off views (`make handoff`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC for each mode); a whole
sign-off run in which timing in both modes, clocks, electrical limits, IR drop, DRC, LVS, equivalence, crossings,
structure, gate-level simulation, coverage and mutants passed (runs/r09_signoff_record.rst); the project's own
floorplan, scan, clock, cell, four-state and scan shift checks, each with its bad cases; coverage and mutants in
CI.

Open, each listed in `signoff/pending` or below:

- The workload reaches 500 descriptors per 1,000 cycles. The locked goal of 900 is the two-lane figure, while the
  lane count was set to one by the plan's size rule (runs/r01_lane_count.rst).
- The mutant check's simulator reads a part-select with a negative offset wrongly. The RTL avoids the construct
  that produced one (runs/r08_signoff_full.rst); it is a fault of the check's tools, not of the design.
- Hold at the fast corner has 4.3 ps of margin and the clock insertion delay 1 ps; a netlist change can tip either.
- The placed cell count (69,496) is above the estimate of about 50,000, mostly from the 16-entry park buffer and
  the inverters that ASAP7's inverting flops need.
- The visit model checks the claim at 2 queues, where the bar on other queues during a claim is never put to work
  (design review, A1).
- The functional ECO has not been started.

The figures come from the runs named in the table, on the RTL of commit 1688712 (run r07's layout is the same
netlist: synthesis gave an identical netlist for the rewritten poller line).
