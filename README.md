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

The design is **not signed off**. The RTL is frozen. The flow runs from the
RTL to a routed, filled GDS with seal ring, and the full sign-off run has been
made on the routed chip (run `05`). Detailed routing leaves DRC markers, and
the misses of that run stand in `signoff/pending` with their figures.

Run `05` routed the global-route database of run `04` (the first clock tree,
flow of bff87f1) with the routing, ECO and finishing stages of 8386f93, written
`bff87f1 + 8386f93` below. The
balanced clock tree that is now in the flow (run `06`, f7c78fb) was taken
through global routing only, so its routed figures are still to come. Figures
of the bench, coverage, mutants, the flow through placement and the early
sign-off come from CI on a clean clone of 054b040.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 8.47 ns at 1.08 V, 125 C, 5% OCV | setup -0.457 ns (53 endpoints) on the routed chip, sign-off extraction at maximum RC; -0.041 ns in the flow's own nominal extraction after the ECO | `05`, bff87f1 + 8386f93 |
| Hold, both modes | no negative slack | func +0.028 ns (fast); shift -1.745 ns (slow) on 13 front-end inputs | `05`, bff87f1 + 8386f93 |
| Core-clock skew | 0.6 ns | routed, first tree: 0.892 ns (func) and 1.042 ns (shift) at slow; balanced tree after the tree: 0.442 ns (func), 0.622 ns (shift) | `05`, bff87f1 + 8386f93; `06`, f7c78fb |
| Core-clock insertion | 3.5 ns | 2.721 ns routed (first tree); 3.171 ns (balanced tree) | `05`, bff87f1 + 8386f93; `06`, f7c78fb |
| Hold buffers | under 8% of cell area | 0.55% (398 cells) | `05`, bff87f1 + 8386f93 |
| Scan | 4 chains, balanced within one flop | 1,982, 1,982, 1,982, 1,981 flops, 2 lockup latches; shift simulation passes on the final netlist | `05`, bff87f1 + 8386f93 |
| Routing | no overflow, no DRC | global route 0 overflow; detailed: 342 router markers and 88 shorts in one spot of the spine | `05`, bff87f1 + 8386f93 |
| Antennas | none | 4 nets over the ratio of 200 | `05`, bff87f1 + 8386f93 |
| Static IR drop | 5% at most | 0.41% (4.97 mV) | `05`, bff87f1 + 8386f93 |
| Power | recorded | 59.6 mW at 8.47 ns, typical corner, workload run | `05`, bff87f1 + 8386f93 |
| DRC, LVS | clean | not measured: both runs on the GDS were stopped unfinished after about 25 minutes | `05`, bff87f1 + 8386f93 |
| Fill density | the PDK's density rules | 11 markers in 3 rules, Metal2 at 31.1% against 35% | `05`, bff87f1 + 8386f93 |
| Estimate of one block | at most 1,800,000 cycles | 1,631,136 cycles (`bench_estimate_cycles`) | CI, 054b040 |
| Cells | 93,000 at most at synthesis | 63,440 at `LANES` = 4 (without synthesis buffers) | `01`, c58520d |
| Core utilization | 54% at the floorplan | 54.0% at the floorplan, 57.3% routed | CI, 054b040; `05`, bff87f1 + 8386f93 |
| Testbench | twelve runs pass, under 40 s together | 12 of 12 pass, 55.1 s (38.5 s on 054b040, up to 59 s under load) | CI, 3d7022d |
| Coverage | 90% of lines and branches | 99.1% of lines, 97.9% of branches | CI, 054b040 |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 16 of 20 | CI, 054b040 |
| Four-state reset simulation | no control signal unknown after reset | 300 signals known | CI, 054b040 |

Sign-off run on the routed chip (run `05`): lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros,
grid, power, ir, corners, parasitics, sdc, exceptions, goals and record pass.
Routing, antenna, slack, clocks, electrical and constrained are open. The drc
and lvs runs were stopped before they ended, so they stay open without a
figure. `runs/05_routed_chip.rst` gives the
figures and causes.

The RTL is frozen at the outline of the placed chip: die (0, 0) to
(2,710.00, 2,988.00) um, core (360.00, 362.88) to (2,349.60, 2,627.10) um,
54.0% utilization at the floorplan. After freeze, an RTL change needs a reason
from a report, a review finding or a failing test.

Closed: the specification and interface, the design review, the reference
model, the RTL (frozen), the testbench with coverage and mutants in CI,
constraints by mode, every flow stage to the GDS with seal ring and fill, scan
stitching with its shift simulation, the four-state reset simulation, the
clock report, the hold-buffer share and the hand-off view scripts. Open: the
router markers and shorts that detailed routing leaves, DRC and LVS (not run
to the end), antennas, the setup and hold misses, clock slew and the
electrical misses of the routed chip, the fill density of Metal2, the
shift-mode clock skew of the balanced tree (22 ps over), the routed pass of
the balanced tree, `make signoff` from a clean checkout (run `05` ran its
stages one by one in a copy), and a testbench whose time, 38.5 to 59 s between
runs, is mostly over its 40 s aim. `signoff/pending` lists every sign-off check that is still open.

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
| `make final`, `make views` | detailed routing, ECO, fill cells, then GDS with seal ring and fill, and the hand-off views |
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
