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

The picture shows the placed design of run `02`: pad ring, the two columns of
five SRAMs, and 78,326 placed cells in the spine, the pin channels and the
logic band (commit c58520d).

## Status

Every figure below comes from CI on a clean clone of commit c58520d: the
bench and mutants, synthesis and the flow through placement, and the early
sign-off.

The design is **not signed off**. RTL, testbench, reference model,
constraints and the flow through placement are in place. Clock tree,
routing, GDS and the full sign-off run have not been run yet, so most sign-off
checks stand open in `signoff/pending`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 8.47 ns at 1.08 V, 125 C, 5% OCV | placed WNS -0.034 ns, TNS -0.073 ns, ideal clocks | `02`, c58520d |
| Placed timing bar of the first milestone | WNS no worse than -0.42 ns | -0.034 ns | `02`, c58520d |
| Estimate of one block | at most 1,800,000 cycles | 1,631,136 cycles (`bench_estimate_cycles`) | `03`, c58520d |
| Cells | about 31,000 (estimate); 93,000 at most at synthesis | 63,440 at `LANES` = 4 (without synthesis buffers) | `01`, c58520d |
| Core utilization at the floorplan | 54% | 54.0% | `02`, c58520d |
| Testbench | twelve runs pass, under 40 s together | 12 of 12 pass, 51 s (46 s on a quieter machine) | `03`, c58520d |
| Mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 16 of 20 | `03`, c58520d |
| Setup and hold, both modes, both corners | no negative slack | not run (no clock tree yet) | |
| Core-clock skew, insertion | 0.6 ns, 3.5 ns | not run | |
| Hold buffers | under 8% of cell area | not run | |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

Closed: the specification and interface, the design review with both rounds
of findings, the reference model and its cases, the RTL of every unit, the
testbench, constraints by mode, the flow through placement and the CI
checks. Open: everything after placement (scan stitching, clock tree,
routing, ECO, fill, seal ring, GDS, hand-off views, `make signoff`), coverage,
four surviving mutants over all modules and four in control logic, and a
testbench that runs 6 to 11 s over its 40 s aim.

## Use

The test command is `make ci`. It runs the testbench and mutants through the
sign-off command, the flow through global placement with its own checks, the
floorplan check and the early sign-off on the placed database, and ends with
`N passed, N failed`. CI runs it through `.ci/run`.

| Command | What it does |
|---|---|
| `make ci` | every CI step |
| `make bench` | `signoff run signoff/jialing_chip.toml --only lock,design,bench,mutants` |
| `make synth` | ORFS synthesis, cells per unit in `build/flow/reports/synth_cells.rst` |
| `make place` | floorplan, pad ring, macros, power grid, global and detailed placement, layout picture |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed database |
| `python3 model/gen_cases.py` | regenerate the model cases in `tests/cases/` |

`build/` is where every result goes. Make it a link to a folder outside the
checkout (for example under `/var/cache`) before you build.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a SIGNOFF PASS from it is a signed-off design. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`) for synthesis, OpenROAD, Yosys with
`read_slang`, Verilator 5, KLayout, Python 3 with NumPy, and the IHP SG13G2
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
| `runs/index.rst` | every run that decided something, with its record |
