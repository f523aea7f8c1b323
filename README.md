# Jialing-DFE

Jialing-DFE is the eight-channel sparse-channel equalizer of an underwater
acoustic modem, built as a flat IHP SG13G2 chip in a 100-lead TQFP. It takes
complex baseband of eight hydrophones at two samples per QPSK symbol, finds up
to 12 arrival paths per channel once per 256-symbol block by matching pursuit
on four correlator lanes, tracks every path's delay and phase once per symbol,
combines the paths as a matched filter with a 16-tap sparse feedback filter,
and sends one soft decision per symbol on an 8-bit output bus. A host
configures it over SPI. The core clock is 118 MHz (8.47 ns), and the chip
holds ten single-port SRAMs.

![Placed layout](doc/images/layout_place.png)

The picture shows the placed design of run `04` before scan stitching: pad
ring, the two columns of five SRAMs, and 78,322 placed cells in the spine, the
pin channels, the strip above the stacks and the logic band (flow of
bff87f1).

## Status

The design is **not signed off**, and it is not routed yet. The flow runs
from the RTL through scan stitching and the clock tree, and the logic and
layout checks of the sign-off command that need no routing pass on the
clock-tree database. Global routing after the clock tree first overflowed by
more than 100,000, because a sort fault in the scan stage ran every chain
across the whole core (run `04`). With the fault fixed, the scan-stitched
design routes globally with no overflow. Detailed routing, the routed GDS and
the full sign-off run are next. RTL freeze is not declared yet.

Figures of the bench, coverage, mutants, the flow through placement and the
early sign-off come from CI on a clean clone of bff87f1. Figures of the
clock tree, global routing and the sign-off checks on the clock-tree database
come from run `04` on the commit named in its row.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 8.47 ns at 1.08 V, 125 C, 5% OCV | placed WNS -0.002 ns (ideal clocks); after the tree -0.027 ns; after global routing -0.124 ns (TNS -0.180 ns), global-route parasitics | `04`, bff87f1 |
| Hold, both modes | no negative slack | +0.050 ns after the tree; -0.002 ns after global routing | `04`, bff87f1 |
| Core-clock skew | 0.6 ns | 1.205 ns (func) and 1.322 ns (shift) at the slow corner, clock report fails | `04`, bff87f1 |
| Core-clock insertion | 3.5 ns | 3.368 ns at the slow corner | `04`, bff87f1 |
| Hold buffers | under 8% of cell area | 0.31% (224 cells) after the tree | `04`, bff87f1 |
| Scan | 4 chains, balanced within one flop | 1,982, 1,982, 1,982, 1,981 flops, 2 lockup latches; shift simulation passes | `04`, bff87f1 |
| Routing | no overflow, no DRC | global route stage after the tree: 0 overflow (136,827 before the scan fix); detailed routing not run | `04`, bff87f1 |
| Estimate of one block | at most 1,800,000 cycles | 1,631,136 cycles (`bench_estimate_cycles`) | CI, bff87f1 |
| Cells | 93,000 at most at synthesis | 63,440 at `LANES` = 4 (without synthesis buffers) | `01`, c58520d |
| Core utilization at the floorplan | 54% | 54.0% | CI, bff87f1 |
| Testbench | twelve runs pass, under 40 s together | 12 of 12 pass, 49.6 s | CI, bff87f1 |
| Coverage | 90% of lines and branches | 99.1% of lines, 97.9% of branches | CI, bff87f1 |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 16 of 20 | CI, bff87f1 |
| Four-state reset simulation | no control signal unknown after reset | 300 signals known | CI, bff87f1 |
| Static IR drop, DRC, LVS, antennas, power | clean, 3% drop | not run (no routed chip) | |

Sign-off checks on the clock-tree database (`-D layout=8_cts`, run `04`,
bff87f1): size, structure, placement, macros, grid, equivalence, RTL match,
crossings and gate-level simulation of all runs pass. The timing checks need extracted
parasitics and did not run.

Closed: the specification and interface, the design review, the reference
model, the RTL of every unit, the testbench with coverage and mutants in CI,
constraints by mode, the flow through the clock tree, scan stitching with its
shift simulation, the four-state reset simulation, the clock report and the
hold-buffer share, and the GDS, fill and view scripts (run only on unrouted
copies). Open: detailed routing, the clock skew (1.2 to 1.3 ns against
0.6 ns), the last setup and hold misses after global routing, the ECO,
GDS of the routed chip, the full sign-off run, RTL freeze and its outline, and a testbench that runs about 10 s over
its 40 s aim. `signoff/pending` lists every sign-off check that is still open.

## Use

The test command is `make ci`. It runs the testbench, coverage and mutants
through the sign-off command, the flow through global placement with its own
checks, the floorplan check, the early sign-off on the placed database and the
four-state reset simulation with its failing bad input, and ends with
`N passed, N failed`. CI runs it through `.ci/run`.

| Command | What it does |
|---|---|
| `make ci` | every CI step |
| `make bench` | `signoff run signoff/jialing_chip.toml --only lock,design,bench,mutants,coverage` |
| `make synth` | ORFS synthesis, cells per unit in `build/flow/reports/synth_cells.rst` |
| `make place` | floorplan, pad ring, macros, power grid, global and detailed placement, layout picture |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make cts` | scan stitching and the clock tree, `build/flow/8_cts.odb` |
| `make final`, `make views` | routing, ECO, fill cells, then GDS with seal ring and fill, and the hand-off views |
| `make signoff` | everything to GDS, the full sign-off run and the own checks |
| `make clock-report hold-share scan-shift CHECK_STAGE=8_cts` | the own checks on a stage's database (default `final`) |
| `make reset-x` | the four-state reset simulation |
| `make early` | `signoff run --early` on the placed database |
| `python3 model/gen_cases.py` | regenerate the model cases in `tests/cases/` |

`build/` is where every result goes. Make it a link to a folder outside the
checkout (for example under `/var/cache`) before you build.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a SIGNOFF PASS from it is a signed-off design. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`) for synthesis, OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2
PDK in `$PDK_ROOT/ihp-sg13g2`. `.ci/run` installs `make`, `python3`, `rsync`
and NumPy where they are missing.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design, bit-exact arithmetic, clocks, resets, pads, floorplan, budgets |
| `doc/interface.rst` | ports, registers, and what happens where requests meet |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `doc/verification.rst` | the testbench runs and what each covers |
| `doc/model.rst` | the reference model and its cases |
| `doc/constraints.rst` | clocks, port budgets and every timing exception |
| `doc/floorplan.rst` | die, core, pad ring, macro columns and power grid |
| `doc/physical.rst` | scan chains, clock tree, routing stages, clock and hold reports, GDS and views |
| `runs/index.rst` | every run that decided something, with its record |
