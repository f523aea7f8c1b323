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

![Routed and filled chip](doc/images/chip.png)

The picture shows the routed chip of release 1.1 (run `14`) with seal ring
and fill, drawn from its GDS with the PDK's layer colours: the pad ring, the
two columns of five SRAMs, and 83,076 placed cells in the spine, the pin
channels, the strip above the stacks and the logic band.

## Status

Release 1.1 is commit e50b529. It is release 1.0 (commit e44202d, the frozen
start) with a metal-only antenna ECO, and its GDS, `build/eco/final.gds`, is
the one to hand off. The design is **not signed off**, because the routing
check's `top_layer` item counts the 38 signal bond pads of the pad ring, which
the kit draws on TopMetal2, as routing above Metal5. That item is a fault of
the sign-off command for a padded chip of this kit and stands as a `tool:` row
in `signoff/pending`, with the own check `signal-layers` in its place (no
routed signal wire above Metal5). Under `--release` an open item fails, so no
release run of this pad ring can pass until the command is corrected.

Run `14` rebuilt release 1.0 from the RTL in a clean clone with an empty build
folder, ran the ECO on its final database and judged both with `make -k -j4
signoff`, and `runs/14_antenna_eco.rst` records it. Release 1.0's
groups other than the decks gave `SIGNOFF PARTIAL` with 27 passed and routing
open on its `tool:` row only. The ECO's groups gave `SIGNOFF PARTIAL` with
27 passed and the same open item, including `frozen` (no cell added, removed,
moved or resized, and TopMetal1, TopMetal2 and their vias unchanged). Its GDS
passed drc with no marker (3 of 3 items, 3,368 s) and lvs (25 of 25 items,
2,672 s), and its fill density broke no rule. The own checks passed on the
ECO's database, the views were built from it and read back (`VIEWS READBACK
PASS`), and the strict antenna deck found no marker on the ECO's GDS and
failed on release 1.0's (260.87), as it must. `make -k -j4 signoff` ended
with exit 0. `signoff run signoff/jialing_chip_eco1.toml --release` ran once
beside it and gave `SIGNOFF FAIL jialing_chip-eco1 (not signed off): 30
passed; failed: routing`. Its only failing item is `top_layer`, which the
release bars count as failed because it is open.

Every figure below comes from run `14` on e50b529, except the CI bench time,
which names its commit. The commits after e50b529 change documents, the chip picture
and its make target, run records, the recorded sign-off figures and the
reason text of the pending rows. CI on clean clones of e50b529 and 7a16aee with an empty HOME passed
its 7 steps in 1,009 s and 788 s, beside run `14`'s sign-off, and on a clean
clone of 397fb00, after the run, in 783 s.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 8.47 ns at 1.08 V, 125 C, 5% OCV | setup +0.031 ns in func at slow, sign-off extraction at maximum RC (+0.0308 ns against release 1.0's +0.0310 ns) | `14`, e50b529 |
| Hold, both modes | no negative slack | +0.026 ns at fast in both modes | `14`, e50b529 |
| Core-clock skew | 0.6 ns | 0.452 ns (func) and 0.557 ns (shift) at slow, 0.194 and 0.280 ns at fast, routed, capacitance scaled as sign-off scales it | `14`, e50b529 |
| Core-clock insertion | 3.5 ns | 2.932 ns at slow, routed | `14`, e50b529 |
| Hold buffers | under 8% of cell area | 0.27% (204 cells) | `14`, e50b529 |
| Scan | 4 chains, balanced within one flop | 1,982, 1,982, 1,982, 1,981 flops, 2 lockup latches; shift simulation passes on the final netlist | `14`, e50b529 |
| Routing | no overflow, no DRC | global route 0 overflow; no router marker after the antenna ECO; sign-off's routing check finds no short and no rule violation | `14`, e50b529 |
| Signal layers | Metal1 to Metal5 | no routed signal wire above Metal5; the 38 signal bond pads are TopMetal2 | `14`, e50b529 |
| Antennas | none | none in sign-off's antenna check, which on the ECO's database counts the SRAMs' inner wires too | `14`, e50b529 |
| Antennas, strict deck | none above 200, none above 220 where metal alone cannot reach 200 | no marker in any of the deck's 31 categories on release 1.1's GDS; release 1.0's GDS has 6 nets over 200, the worst at 260.87, and the check fails on it as it must | `14`, e50b529 |
| Electrical | Liberty's limits | no slew, capacitance or fanout miss at any corner | `14`, e50b529 |
| Static IR drop | 3% at most | 0.39% (4.71 mV) | `14`, e50b529 |
| Power | recorded | 61.4 mW at 8.47 ns, typical corner, workload run | `14`, e50b529 |
| DRC, LVS | clean | drc: no marker (3 of 3 items); lvs: 25 of 25 items pass; both on release 1.1's GDS | `14`, e50b529 |
| Fill density | the PDK's density rules | no rule broken on release 1.1's GDS; Metal2 at 35.82% against a minimum of 35% is the closest | `14`, e50b529 |
| Die area | at most 8,097,480 um2 | 8,097,480 um2 (2,710.00 x 2,988.00 um) | `14`, e50b529 |
| Estimate of one block | at most 1,800,000 cycles | 1,631,136 cycles (`bench_estimate_cycles`) | `14`, e50b529 |
| Cells | 93,000 at most at synthesis | 63,386 logic cells at `LANES` = 4 (68,317 with synthesis buffers) | `14`, e50b529 |
| Core utilization | 54% at the floorplan | 54.0% at the floorplan, 58.3% routed | `14`, e50b529 |
| Testbench | twelve runs pass, under 40 s together | 12 of 12 pass; 53.9 s in release 1.0's sign-off run and 85.8 s in the ECO's, each beside other runs; 76.1 s in CI beside run `14` | `14`, e50b529; CI, e50b529 |
| Coverage | 90% of lines and branches | 99.1% of lines, 97.9% of branches | `14`, e50b529 |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 | `14`, e50b529 |
| Four-state reset simulation | no control signal unknown after reset | 300 signals known | `14`, e50b529 |

The RTL is frozen at the outline of the placed chip: die (0, 0) to
(2,710.00, 2,988.00) um, core (360.00, 362.88) to (2,349.60, 2,627.10) um,
54.0% utilization at the floorplan. After freeze, an RTL change needs a reason
from a report, a review finding or a failing test.

Closed: the specification and interface, the design review, the reference
model, the RTL (frozen), the testbench with coverage and mutants in CI,
constraints by mode with `scan_en` timed in shift, every flow stage to the
GDS with seal ring and fill, stages redone on the content of their inputs,
the flow timed on sign-off's extraction corners, setup and hold in both
modes, the core-clock skew and insertion, the electrical limits (slew,
capacitance and fanout), routing without a marker, the DRC and LVS decks, the fill
density, scan stitching with its shift simulation, the four-state reset
simulation, the hold-buffer share, the signal-layer check, the hand-off views
with their readback, the pad and bond list with the lead assignment, the
integration notes, release 1.0, and release 1.1 with its antenna ECO and the
strict antenna deck as an own check.

Open: the routing check's `top_layer` item, which counts the 38 TopMetal2
bond pads of the pad ring as signal routing (a `tool:` row; the own check
`signal-layers` stands in for it and passes), and with it sign-off itself.
The bench took 53.9 s and 85.8 s in run `14`'s two sign-off runs and 76.1 s in
CI on e50b529, each beside other runs, over the 40 s target (32.9 s in CI on
c21a053, on a machine without other load). The flow of release 1.0 still
places no antenna diode beside the SRAM inputs, which the next derivative's
flow must add before global routing. `signoff/pending` lists every sign-off
check that is still open.

## Use

The test command is `make ci`. It runs the testbench, coverage and mutants
through the sign-off command, the flow through global placement with its own
checks, the floorplan check, the early sign-off on the placed database with its
scan chains, the four-state reset simulation with its failing bad input and the
stage stamp test with stub tools (`make check-stamps`). It ends with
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
| `make views-readback` | read every hand-off view back in OpenROAD, OpenSTA, Yosys and KLayout |
| `make eco1`, `make eco1-gds` | release 1.1's antenna ECO on release 1.0's final database, then its GDS with seal ring and fill (`build/eco/`) |
| `make eco1-views` | the hand-off views of release 1.1 in `build/eco/views/` |
| `make -k -j4 signoff` | everything to release 1.1's GDS and views; release 1.0 judged by every group but the decks (`build/signoff/full`), release 1.1 by every group, both decks, the own checks, the views' readback, the fill density and the strict antenna deck (`build/signoff/eco1`, `eco1-drc`, `eco1-lvs`); fails when any part fails |
| `make strict-antenna`, `make strict-antenna-cases` | the strict antenna deck on `build/flow/final.gds` (any GDS with `STRICT_GDS`), and its three generated cases |
| `make clock-report hold-share scan-shift CHECK_STAGE=8_cts` | the own checks on a stage's database (default `final`) |
| `make reset-x` | the four-state reset simulation |
| `make early` | `signoff run --early` on the placed database with its scan chains (`7_scan.odb`) |
| `make check-stamps` | the stage stamps with stub tools: which stages each change redoes |
| `make chip-image`, `make eco1-chip-image` | the picture of the routed and filled chip from release 1.0's or release 1.1's GDS, copied to `doc/images/chip.png` |
| `make adopt-stamps` | stamps for a build folder of the date rule, built from exactly these flow files |
| `python3 model/gen_cases.py` | regenerate the model cases in `tests/cases/` |
| `make model-limits` | the measured effects of the algorithm's limitations on the model (figures, not a test) |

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
| `doc/integration.rst` | package, bond list, supplies, power, pin timing, reset, scan and the hand-off views |
| `doc/physical.rst` | scan chains, clock tree, routing stages, the antenna ECO of release 1.1, clock and hold reports, GDS and views |
| `runs/index.rst` | every run that decided something, with its record |
