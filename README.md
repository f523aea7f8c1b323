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

The picture shows the placed design of run `08` (commit 36b18c6): pad ring, the two columns of
five SRAMs, and 78,351 placed cells in the spine, the pin channels, the strip
above the stacks and the logic band.

## Status

The design is **not signed off**. The RTL is frozen. `make signoff` rebuilt
the chip from the RTL to a routed, filled GDS with seal ring on an empty build
folder, and made the full sign-off run on it (run `08`). Its misses stand in
`signoff/pending` with their figures and causes.

Figures of the chip come from run `08`, commit 36b18c6. Figures of the bench,
coverage, mutants, the flow through placement and the early sign-off come from
CI on a clean clone of 36b18c6. CI on 062d44d failed its early sign-off,
because the functional bound on the scan inputs matched no path before the
chains were stitched. The early run now reads the stitched database, and CI
on 8d2119e passed (6 passed, 0 failed, 712 s) with the same coverage and
mutants, as did CI on a9f56ab (722 s). Later commits change
documents, the Makefile's sign-off targets, the functional-mode bound on the
scan inputs (bb5ed38, which the core clock row is timed with), and the clock
tree stage and flow constraints. Those last changes were judged at global
routing only (run `09`, 062d44d): WNS -0.046 ns, TNS -0.083 ns, hold
+0.051 ns, core-clock skew 0.408 ns (func) and 0.595 ns (shift) at slow, no
clock buffer over a fanout of 8. No routed figure in the table comes from
them.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 8.47 ns at 1.08 V, 125 C, 5% OCV | setup -0.580 ns (36 endpoints) in the position list's update, sign-off extraction at maximum RC, timed with the scan-input bound of bb5ed38 (the full run read -2.193 ns at `scan_in[0]` before it); -0.176 ns in the flow's own extraction after the ECO | `08`, 36b18c6 + bb5ed38 |
| Hold, both modes | no negative slack | func +0.036 ns (fast); shift -2.447 ns (slow) at `spi_cs_n` alone | `08`, 36b18c6 |
| Core-clock skew | 0.6 ns | 0.589 ns (func) and 0.623 ns (shift) at slow, routed | `08`, 36b18c6 |
| Core-clock insertion | 3.5 ns | 2.969 ns, routed | `08`, 36b18c6 |
| Hold buffers | under 8% of cell area | 0.44% (322 cells) | `08`, 36b18c6 |
| Scan | 4 chains, balanced within one flop | 1,982, 1,982, 1,982, 1,981 flops, 2 lockup latches; shift simulation passes on the final netlist | `08`, 36b18c6 |
| Routing | no overflow, no DRC | global route 0 overflow; 2 Metal2 spacing markers after the ECO | `08`, 36b18c6 |
| Signal layers | Metal1 to Metal5 | no routed signal wire above Metal5; the 38 signal bond pads are TopMetal2 | `08`, 36b18c6 |
| Antennas | none | none | `08`, 36b18c6 |
| Electrical | Liberty's limits | 22 slew, 12 capacitance and 5 fanout misses at slow | `08`, 36b18c6 |
| Static IR drop | 5% at most | 0.40% (4.78 mV) | `08`, 36b18c6 |
| Power | recorded | 56.6 mW at 8.47 ns, typical corner, workload run | `08`, 36b18c6 |
| DRC, LVS | clean | drc: 4,317 markers in 8 rules, all but 2 (M2.b) along the macros' bottom edges where the row below meets them; lvs: 23 of 25 items pass, 6 faults at the same edges | `08`, 36b18c6 |
| Fill density | the PDK's density rules | no rule broken; Metal2 at 35.99% against a minimum of 35% is the closest | `08`, 36b18c6 |
| Estimate of one block | at most 1,800,000 cycles | 1,631,136 cycles (`bench_estimate_cycles`) | CI, 36b18c6 |
| Cells | 93,000 at most at synthesis | 63,386 logic cells at `LANES` = 4 (68,317 with synthesis buffers) | `08`, 36b18c6 |
| Core utilization | 54% at the floorplan | 54.0% at the floorplan, 57.3% routed | CI, 36b18c6; `08`, 36b18c6 |
| Testbench | twelve runs pass, under 40 s together | 12 of 12 pass; 36.9 s in a local sign-off run of design, bench, coverage and mutants, 30.8 s as the least of six single-core runs (`doc/verification.rst`); 34 to 46 s in four CI runs before the cuts | local, 4484a7c; CI, 36b18c6, 062d44d, 8d2119e, a9f56ab |
| Coverage | 90% of lines and branches | 99.1% of lines, 97.9% of branches | CI, 36b18c6 |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 16 of 20 | CI, 36b18c6 |
| Four-state reset simulation | no control signal unknown after reset | 300 signals known | CI, 36b18c6 |

Sign-off run on the routed chip (run `08`, 36b18c6, `SIGNOFF FAIL`): lock,
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, power, ir, corners, parasitics, sdc,
exceptions and goals pass. Antenna, clocks and constrained found nothing to
fail, and failed only because their rows in `signoff/pending` were stale.
Those rows were then removed, and constrained, sdc and exceptions passed
again when the chip was timed with bb5ed38. Routing, slack, electrical, drc
and lvs are open. `runs/08_make_signoff.rst` gives the figures and causes.

The RTL is frozen at the outline of the placed chip: die (0, 0) to
(2,710.00, 2,988.00) um, core (360.00, 362.88) to (2,349.60, 2,627.10) um,
54.0% utilization at the floorplan. After freeze, an RTL change needs a reason
from a report, a review finding or a failing test.

Closed: the specification and interface, the design review, the reference
model, the RTL (frozen), the testbench with coverage and mutants in CI,
constraints by mode, every flow stage to the GDS with seal ring and fill,
`make signoff` from an empty build folder, scan stitching with its shift
simulation, the four-state reset simulation, the clock report, the hold-buffer
share, the signal-layer check and the hand-off view scripts.

Open: the setup misses (0.58 ns in the position list's update), the
shift-mode hold of `spi_cs_n`, the slew, capacitance and fanout misses, the
two router markers, the shift-mode clock skew (23 ps over), the DRC and LVS
faults at the macros' bottom edges, the top-layer limit that the signal bond
pads break, and the testbench's time, which was 34 to 35 s in two CI runs
but 43 to 46 s in two others, over its 40 s aim. It is about 12% shorter now,
36.9 s in one local sign-off run, and has not been through CI since.
`signoff/pending` lists every sign-off check that is still open.

## Use

The test command is `make ci`. It runs the testbench, coverage and mutants
through the sign-off command, the flow through global placement with its own
checks, the floorplan check, the early sign-off on the placed database with its
scan chains and the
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
| `make -k -j4 signoff` | everything to GDS and the views, then every sign-off group and the own checks, with drc and lvs beside the rest (`build/signoff/full`, `drc`, `lvs`) |
| `make clock-report hold-share scan-shift CHECK_STAGE=8_cts` | the own checks on a stage's database (default `final`) |
| `make reset-x` | the four-state reset simulation |
| `make early` | `signoff run --early` on the placed database with its scan chains (`7_scan.odb`) |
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
