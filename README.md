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

Since release 2.0 the RTL has changed once. Commit b6175ed makes the
tracker hold the active list's valid bits from the start of a symbol to its
end, so that a symbol in progress when `CTRL.TRAIN` is written comes out
with the value that its list gives, and drops a symbol launch that falls in
the very cycle in which training starts, with the waiting trigger. The fault
bench's runs `train_in_taps` and `train_in_paths` (ad35f94) fail on the RTL
before b6175ed and pass on it. CI on a clean clone of ad35f94 with an empty
HOME passed its 7 steps in 2,027 s, with coverage at 99.2% of lines and
98.1% of branches and mutants at 27 of 30 and 16 of 20.

The layout of b6175ed is not finished. The last finished and checked
layout is release 2.0 (7afde3e, run `32`), whose RTL lacks the mend, and
every layout figure below is of release 2.0.

Run `33` (`runs/33_release.rst`) laid out b6175ed to its final database
and missed three targets: a derated core-clock skew of 0.604 ns at slow in
both modes against 0.6 ns, a clock-pin slew of 165.91 ps at the typical
corner against sign-off's 150 ps, and 2 Metal2 markers under the clock
rule in the fresh router check. Commit 290c5d1 mends the first two in the
ECO: `flow/clock_slew.tcl` times every register clock pin at the typical
corner in both modes, and the ECO sizes or buffers the drivers of pins above
140 ps before each balance round and in its slew rounds; the balance gives
the early flops of a leaf that also drives late flops stages of their own,
and runs a third round where its extracted skew is still above 0.55 ns.

Run `34` (`runs/34_eco_clock.rst`) built b6175ed with the flow of 290c5d1
from an empty build folder up to the ECO database. After the ECO, setup is
+0.080 ns at slow and hold +0.030 ns at fast, and no register clock pin is
above 140 ps at the typical corner. The own clock report on the database of
the third balance round gives a derated `core_clk` skew of 0.531 ns in both
modes and an insertion of 3.351 ns. Run `34` did not complete its final
stage, so the router markers are not mended or judged, and the fresh router
check, the GDS fill, drc, lvs, the density and strict antenna decks, the
views and the sign-off groups were not run on it. CI on a clean clone of
290c5d1 with an empty HOME passed its 7 steps in 2,204 s, and on
299e6f7 in 2,334 s; the commits after 290c5d1 change only documents and
run records.

Release 1.1 (commit e50b529) is the hand-off that `doc/integration.rst`
describes: release 1.0 with a metal-only antenna ECO. Release 2.0 (commit
7afde3e, figures from run `32`) is complete and passes every check that
release 1.1 passes, with the two RTL mends below; `doc/integration.rst` has
not yet been brought to its figures. Neither is **signed off**, because the
routing check's
`top_layer` item counts the 38 signal bond pads of the pad ring, which the kit
draws on TopMetal2, as routing above Metal5. That item is a fault of the
sign-off command for a padded chip of this kit and stands as a `tool:` row in
`signoff/pending`, with the own check `signal-layers` in its place (no routed
signal wire above Metal5). Under `--release` an open item fails, so no release
run of this pad ring can pass until the command is corrected. signoff 1.6d,
run again on release 1.0's final database on 2026-12-26, on the final
databases of runs `20` and `22` on 2026-12-27 and on those of runs `30`
and `32` on 2026-12-29, gave the same 38 nets.

Release 2.0 keeps the function, ports, pads,
package, SRAMs, clocks and modes, and gates the clock of every register bank
of 8 or more flip-flops (135 clock gates), drops the tracker's copies of
path-list words, holds a die of 2,710 x 2,920 um (derived at 54% utilization
from its first synthesis) and puts antenna diodes beside the SRAM inputs in
the flow. Against release 1.1 it also mends two RTL faults, each with a test
in the added bench `tests/jialing_fault_tb.sv` that fails on the old RTL and
passes on the mended one:

- The handover clamps the mean phase rate that it gives an unmatched new
  path to 16 bits (six paths at -32,768 gave +32,767 before).
- `CTRL.CORE_SRST` no longer resets the divider that makes `out_clk`, which
  runs on `rst_n` alone; the output bus clears where `out_clk` falls, so the
  forwarded clock carries no runt.

The own clock report and the ECO's clock balance take core-clock skew and
insertion with the SDC's 5% derates and common-path pessimism removed, as
the specification sets them, in both modes and counting each SRAM's
sampling delay.

Run `32` built release 2.0's final stage and everything after it on
7afde3e (`make -k -j4 signoff` at 14 threads, 04:15 to 07:35 UTC). It reused
run `30`'s stages from synthesis to the ECO, which built the mended RTL from
a clean clone of da61c4a; their stamps matched, since no file that they
read changed between the two commits. A full rebuild from the RTL on
7afde3e was not run. The final database meets the derated skew and
insertion limits in both modes (0.515 ns in `func` and 0.575 ns in `shift`
against 0.6 ns, insertion 3.294 ns against 3.5 ns), setup at +0.063 ns at
slow and hold at +0.031 ns at fast. Every sign-off group passes apart from
routing, which is open on the `tool:` row alone (`SIGNOFF PARTIAL` for the
groups), drc passes 3 of 3 items and lvs 24 of 24 on its GDS, the strict
antenna and density decks find nothing, and the hand-off views read back.
The project's own router check, which reads the clock wires
under their double spacing in a new session, passes with no marker, and so
do the other own checks. `make -k -j4 signoff` exits 0.

Every release 2.0 figure names its run and commit. Runs `17` and `18` ran
on da97e7a, run `19` on 85a4fb3, run `20` on 4ce727c, run `21` on fdc2722,
run `22` on eb37bcc, run `23` on 599ef49, runs `24` and `25` on eebce15,
run `26` on 677e6c3 to ae65655, run `27` on 0470168, run `28` on a4ee73c
(not on main, no figure used), run `29` on 297555a (its ECO stage only),
run `30` on da61c4a, run `31` on 6093573 (its final stage and sign-off
groups) and run `32` on 7afde3e. From 7afde3e to a68c280 the RTL and every
file that the flow reads stayed as they were, and b6175ed then changed
`rtl/tracker.sv` and `rtl/hist_ctrl.sv`. Up to a68c280, documents, run records,
`signoff/pending`, the picture and this README changed, and 24c06b9 added
the run `srst_valid_bits` to the fault bench and to the sign-off
configuration's extra benches. CI on a clean clone of 24c06b9 with an empty
HOME passed its 7 steps in 1,563 s, and its coverage and mutant figures are
below. On release 2.0's layout the sign-off groups and decks were not run again after 7afde3e. Of
them only the coverage and mutant checks run the extra benches, and CI on
24c06b9 ran both. The commits after 24c06b9 change only documents, and CI on
a clean clone of bc69685 passed its 7 steps in 1,537 s; the commit after
bc69685 changes only this sentence.

![Release 2.0 routed and filled](doc/images/chip_2_0.png)

The second picture is release 2.0's routed and filled chip from run `32`'s
GDS (7afde3e), drawn by the rule of `make chip-image`.

## Releases

| Release | Commit | What it is | How to rebuild it |
|---|---|---|---|
| 1.0 | e44202d | the first complete chip, die 2,710 x 2,988 um | check out e44202d in a clean clone with an empty build folder and run `make -k -j4 signoff`; the GDS is `build/flow/final.gds` |
| 1.1 | e50b529 | release 1.0 with a metal-only antenna ECO; the hand-off | check out e50b529 in a clean clone with an empty build folder and run `make -k -j4 signoff`, which builds release 1.0 and then the ECO; the GDS is `build/eco/final.gds` |
| 2.0 | 7afde3e | clock gating, the two RTL mends, 55,558 logic cells, a die of 2,710 x 2,920 um, 40.51 mW; complete, its final stage and sign-off are run `32`; the integration notes still describe release 1.1 | check out 7afde3e (or main) in a clean clone with an empty build folder and run `make -k -j4 signoff`; the GDS is `build/flow/final.gds` |

Release 1.1's figures come from run `14` on e50b529 (`runs/14_antenna_eco.rst`),
which rebuilt release 1.0 in a clean clone, ran the ECO and judged both with
`make -k -j4 signoff` (exit 0). Its groups gave `SIGNOFF PARTIAL` with 27
passed and routing open on the `tool:` row only, drc and lvs passed on its
GDS, and `signoff run --release` gave `SIGNOFF FAIL` on the open `top_layer`
item alone. Release 2.0's figures come from run `32` (7afde3e,
`runs/32_release.rst`), whose stages up to the ECO are run `30`'s
(da61c4a, `runs/30_release.rst`, from a clean clone), apart from the
synthesis count and outline of run `30`, the timing bench's tracker and
swap bounds (runs `16` and `25`), the two earlier skew attempts (runs `27`
and `29`) and run `31`'s antenna miss.

| Target | Specification | Release 1.1 | Release 2.0 |
|---|---|---|---|
| Core clock | 8.47 ns at 1.08 V, 125 C, 5% OCV | setup +0.031 ns in func at slow, sign-off extraction at maximum RC (+0.0308 ns against release 1.0's +0.0310 ns) (`14`) | setup +0.063 ns in func at slow, sign-off extraction at maximum RC; every mode and corner passes (`32`) |
| Hold, both modes | no negative slack | +0.026 ns at fast in both modes (`14`) | +0.031 ns (func) and +0.031 ns (shift) at fast (`32`) |
| Core-clock skew | 0.6 ns | 0.452 ns (func) and 0.557 ns (shift) at slow, 0.194 and 0.280 ns at fast, routed, capacitance scaled as sign-off scales it, nominal with the derates removed (`14`) | 0.515 ns (func) and 0.575 ns (shift) at slow, 0.343 ns at fast, routed and extracted, with the SDC's 5% derates and common-path pessimism removed, each SRAM at its sampling delay (`32`); the two earlier attempts missed: 1.455 ns (`27`), 0.712 ns (`29`, first balance round) |
| Core-clock insertion | 3.5 ns | 2.932 ns at slow, routed, nominal (`14`) | 3.238 ns (func) and 3.294 ns (shift) late at slow, derated (`32`) |
| Hold buffers | under 8% of cell area | 0.27% (204 cells) (`14`) | 0.92% (648 cells) (`32`) |
| Scan | 4 chains, balanced within one flop | 1,982, 1,982, 1,982, 1,981 flops, 2 lockup latches; shift simulation passes on the final netlist (`14`) | 1,932, 1,932, 1,931, 1,931 flops; shift simulation passes on the final netlist (`32`) |
| Routing | no overflow, no DRC | global route 0 overflow; no router marker after the antenna ECO; sign-off's routing check finds no short and no rule violation (`14`) | global route 0 overflow (`30`); sign-off's routing check: 0 rule violations, 0 shorts, 0 opens, open on `top_layer` alone; the own router check, clock nets' double spacing included, finds no marker (`32`) |
| Signal layers | Metal1 to Metal5 | no routed signal wire above Metal5; the 38 signal bond pads are TopMetal2 (`14`) | no routed signal wire above Metal5 (`32`) |
| Antennas | none | none in sign-off's antenna check, which on the ECO's database counts the SRAMs' inner wires too (`14`) | none in sign-off's antenna check, with the SRAMs' inner wires counted in the flow (`32`); run `31`'s final database had one net at 266.51 on Metal4, which the final stage now repairs |
| Antennas, strict deck | none above 200, none above 220 where metal alone cannot reach 200 | no marker in any of the deck's 31 categories on release 1.1's GDS; release 1.0's GDS has 6 nets over 200, the worst at 260.87, and the check fails on it as it must (`14`) | no marker in the deck's 31 categories on run `32`'s GDS; its three generated cases behave as they must (`32`) |
| Electrical | Liberty's limits | no slew, capacitance or fanout miss at any corner (`14`) | no slew, capacitance or fanout miss at any corner in either mode (`32`) |
| Static IR drop | 3% at most | 0.39% (4.71 mV) (`14`) | 0.22% (2.58 mV) (`32`) |
| Power | recorded | 61.4 mW at 8.47 ns, typical corner, workload run (`14`) | 40.51 mW at the typical corner on the workload, goal 50 mW: clock network 17.67 mW, flip-flops 12.25, combinational 4.03, SRAMs 5.61, pads 0.94 (`32`) |
| DRC, LVS | clean | drc: no marker (3 of 3 items); lvs: 25 of 25 items pass; both on release 1.1's GDS (`14`) | drc: 3 of 3 items pass; lvs: 24 of 24 items pass; both on run `32`'s GDS (`32`) |
| Fill density | the PDK's density rules | no rule broken on release 1.1's GDS; Metal2 at 35.82% against a minimum of 35% is the closest (`14`) | no rule broken on run `32`'s GDS, Metal2 at 38.01% over the chip against a minimum of 35% (`32`) |
| Die area | at most 8,097,480 um2 | 8,097,480 um2 (2,710.00 x 2,988.00 um) (`14`) | 7,913,200 um2 (2,710.00 x 2,920.00 um), fixed as `DIE_HEIGHT` since 0470168; the goal passes (`32`) |
| Estimate of one block | at most 1,800,000 cycles | 1,631,136 cycles (`bench_estimate_cycles`) (`14`) | 1,631,136 cycles (`32`) |
| Cells | 93,000 at most at synthesis | 63,386 logic cells at `LANES` = 4 (68,317 with synthesis buffers) (`14`) | 55,558 logic cells at `LANES` = 4 at synthesis, against the goal of 60,000 (`30`) |
| Core utilization | 54% at the floorplan | 54.0% at the floorplan, 58.3% routed (`14`) | 53.9% at the floorplan (`27`, `30`); 58.2% routed (`32`) |
| Testbench | twelve runs pass, under 40 s together | 12 of 12 pass; 53.9 s in release 1.0's sign-off run and 85.8 s in the ECO's, each beside other runs; 76.1 s in CI beside run `14` (`14`) | 12 of 12 pass; 130 s of simulation in run `32`, 333 s for the group, beside its other parts and a CI run; 74 s in run `30`; 169 s in CI on 24c06b9, beside the coverage and mutant checks; the timing bench gives 9,175 tracker cycles a symbol at 96 paths (bound 11,720) and a 3,482-cycle swap (bound 4,000) (`16`, `25`) |
| Coverage | 90% of lines and branches | 99.1% of lines, 97.9% of branches (`14`) | 99.2% of lines, 98.1% of branches (`32`, and CI on 24c06b9 with `srst_valid_bits`) |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 (`14`) | 27 of 30 and 16 of 20 (`32`, and CI on 24c06b9); the survivors are explained in `doc/verification.rst`, and `srst_valid_bits` catches `next_valid` reset to all ones, a fault outside the draw |
| Four-state reset simulation | no control signal unknown after reset | 300 signals known (`14`) | 435 signals known, the enables of all 135 clock gates among them (`32`) |

Closed for release 1.1: the specification and interface, the design review,
the reference model, the RTL, the testbench with coverage and mutants in CI,
constraints by mode, every flow stage to the GDS with seal ring and fill, setup
and hold in both modes, skew and insertion, the electrical limits, routing
without a marker, DRC and LVS, fill density, scan with its shift simulation,
the four-state reset simulation, the hold-buffer share, the signal layers, the
hand-off views with their readback, the pad and bond list, the integration
notes, and the antenna ECO with the strict antenna deck.

Closed for release 2.0 on the RTL before the mends (runs `16` to `25`): the
register inventory, the changed specification and its review, the gated RTL
with the locked bench passing bit-exact, the timing bench for the tracker and
swap bounds, coverage, mutants, gate-level simulation and equivalence, the
four-state reset simulation with every gate's enable, synthesis, the outline,
placement, power (40.13 mW, under the goal of 50), setup and hold in both
modes at every corner, the electrical limits, the clock tree's slew and port
skew, the crossings, the hold-buffer share, routing with no marker and the
fresh router check, sign-off's antenna check with the SRAM diodes, the strict
antenna deck, drc and lvs, the kit's density deck, static IR drop, scan with
its shift simulation, the signal layers, and the views' readback with the
bond list.

Closed for release 2.0 since: the handover's mean-rate clamp and
`out_clk` through `CORE_SRST`, each with a test that fails on the old RTL;
the specification and interface corrections; the own clock report and the
ECO's balance with the derates and common-path pessimism removed, with a
constraint set that must fail (`tests/cases/clock_no_derate`); the fixed
outline; `test_reset` for the surviving mutant 19; `srst_valid_bits`,
which reads both lists' valid bits while `CORE_SRST` is held and fails on
`next_valid` reset to all ones; and the complete layout
of the mended RTL (runs `30` and `32`), whose final database meets the
derated skew (0.515 and 0.575 ns) and insertion (3.294 ns), setup and hold,
passes every sign-off group but the `tool:` row, drc and lvs, the strict
antenna and density decks, the views' readback and every own
check, the fresh router check with the clock nets' double spacing included.

Closed on the RTL of b6175ed: the tracker's held valid bits and the dropped
launch at training, with `train_in_taps` and `train_in_paths`, which fail on
the RTL before it and pass on it (scratch runs of the coverage check), and
coverage and mutants at the figures above (CI on ad35f94).

Closed in the ECO of 290c5d1 up to its database (run `34`): the derated
core-clock skew (0.531 ns in both modes on the third balance round's
database) and the register clock pins' slew at the typical corner (none
above 140 ps in either mode).

Open: the layout and sign-off of the RTL of b6175ed. Run `34` stopped in
its final stage, so the fresh router check (2 markers on run `33`), the
skew and clock slew on the final database, the sign-off groups, drc, lvs,
the GDS decks and the views are not judged on it;
the `TRAIN` case that falls in the very cycle of a symbol launch, which no
run places (see `doc/verification.rst`); and the
bench's time against the 40 s that the sign-off command advises
(130 s of simulation in run `32` beside other work, 74 s in run `30`, 169 s
in CI on 24c06b9), and
for both releases the routing check's `top_layer` item (a `tool:` row, tried
again on run `32`'s final database with the same 38 nets), and with it
sign-off. `signoff run --release` was not run on release 2.0; on release
1.1 it failed on that item alone. Also open: `doc/integration.rst` gives
release 1.1's figures and names it the hand-off.
`signoff/pending` lists every sign-off check that is still open.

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
| `make -k -j4 signoff` | everything from the RTL to the GDS and views, judged by every group of the sign-off command (`build/signoff/full`), both decks (`build/signoff/drc`, `lvs`), the own checks, the fresh router check, the views' readback, the fill density and the strict antenna deck; fails when any part fails |
| `make strict-antenna`, `make strict-antenna-cases` | the strict antenna deck on `build/flow/final.gds` (any GDS with `STRICT_GDS`), and its three generated cases |
| `make clock-report hold-share scan-shift CHECK_STAGE=8_cts` | the own checks on a stage's database (default `final`) |
| `make route-check` | a fresh detailed-router check of the final database, clock nets' double spacing included |
| `python3 scripts/clock_gates.py --csv FILE` | every clock gate of the RTL with its parent clock and the flip-flops it clocks |
| `python3 scripts/inventory.py ...` | the register inventory of run `15` (its command line is in `runs/15_inventory.rst`) |
| `make reset-x` | the four-state reset simulation |
| `make early` | `signoff run --early` on the placed database with its scan chains (`7_scan.odb`) |
| `make check-stamps` | the stage stamps with stub tools: which stages each change redoes |
| `make chip-image` | the picture of the routed and filled chip from `build/flow/final.gds`, copied to `doc/images/chip.png` |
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
| `doc/physical.rst` | scan chains, clock gates and the clock tree, routing stages and antenna diodes, clock and hold reports, GDS and views |
| `runs/index.rst` | every run that decided something, with its record |
