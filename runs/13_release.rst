Release 1.0
===========

This run rebuilt the chip from the RTL on commit e44202d, in a clean clone
with an empty build folder, at 8 threads, and judged it with
``make -k -j4 signoff`` and then with ``signoff run
signoff/jialing_chip.toml --release``. Its flow files differ from those of
run 12 only in the ECO and final stages, so every stage up to detailed routing
made the same database as in run 12.

Causes and fixes
----------------

**Slew.** Run 12 kept 13 slew misses at the slow corner. Eleven were SRAM
``A_DIN`` pins over the macro's 0.595 ns (worst 0.732 ns at
``u_hist_b0_p1/A_DIN[40]``). Each sat on a write-data net whose
``sg13g2_buf_4`` driver stood beside the upper macro and also drove a
repeater beside the lower one, 480 um away, so that it saw about 0.34 pF. The
12th was an ``sg13g2_a21oi_2`` driving 410 fF over 460 um to one gate
(2.711 ns against 2.507 ns). Run 12's ECO had inserted those repeaters with
``repair_design``, which judged the new nets on wire-load models (EST-0027)
and so left the first span too long once it was routed. Two attempts had
failed before (runs 10 and 12). The ECO now extracts the routed chip after
its first round and sizes each driver of a net that still misses up in its
family until the extracted wires pass, or buffers it where no larger size
exists. The changed nets are routed and the chip is extracted again.

.. code-block:: text

   ECO slew round 1: 13 pins over, u_core/u_hist_ctrl/_4720_/B1, ...
   ECO: u_core/u_hist_ctrl/place32882 sg13g2_buf_4 to sg13g2_buf_8
   ... 8 more buf_4 to buf_8
   ECO: u_core/u_hist_ctrl/_1382_ buffered after u_core/u_hist_ctrl/_4719_ by eco_slew_buffer_83455
   ECO: 10 cells new, resized or moved, wires of 0 nets rerouted
   after slew round 1: setup 0.029 ns, hold 0.026 ns, 10 cells changed, 0 pins over

``insert_buffer`` crashed on the flat netlist (signal 11 in
``makeNewInstName``), so the buffer is made with ``odb::dbInst_create`` and
its loads are moved by hand.

**Router short.** Run 12 kept one Metal2 short of ``u_hist_ctrl/_1764_`` to
VSS at (1,459.6, 1,648.0) um. The TopMetal1 VSS strap at x = 1,458 to
1,462 um drops a via stack to each VSS rail, and its Metal2 pad covers every
Metal2 track across the rail for the strap's width. Both pins of the net (the
``Y`` of ``_5139_`` one row below and the ``B1`` of ``_5140_`` above the
rail) lay under the strap, so the net had to leave on Metal3 to cross, and in
the crowded history controller the router ran it through the pad instead.
Rerouting that net alone and moving its gate both left a short in run 12. The
final stage now reroutes every signal net with a pin on a cell within 15 um
of a marker left by the ECO, and widens the window to 30 um if markers remain.

Trial on run 12's routed database
---------------------------------

Both stages ran first on run 12's ``10_route.odb`` in a scratch folder, and
sign-off's routing, electrical, slack and antenna groups judged the result
with ``-D layout`` pointing at it. The ECO's first round was the same as run
12's (35 cells changed, setup +0.020 ns). The final stage rerouted 136 nets in
the 15 um window, and the router went from 956 markers in its first pass to
none in 4 minutes.

.. code-block:: text

   Final: 2 router markers, wires of 136 nets within 15 um rerouted
   Final: 0 router markers left
   PASS  antenna      1 of 1 items passed, 52 s
   FAIL  electrical   19 of 20 items passed, 101 s
           fail pending/*: nothing fails under the pending row jialing_chip:electrical: remove the row
   PASS  slack        42 of 42 items passed, 101 s
   FAIL  routing      5 of 8 items passed, 277 s
           fail pending/shorts: nothing fails under the pending row jialing_chip:routing:shorts: remove the row
           fail pending/rules/*: nothing fails under the pending row jialing_chip:routing:rules/*: remove the row
           fail top_layer: 38 nets above Metal5: ...
   figures: wire_length_um=4.7514e+06 period_ns=8.47 setup_slack_ns=0.030967 hold_slack_ns=0.025963

On these figures the rows of the slew misses, the short and its LVS short
were removed from ``signoff/pending`` (commit e44202d), and the release run
started. The top-layer item stays a ``tool:`` row. The routing group alone,
run again on run 12's database with signoff 1.6d, gave the same 38 bond pads
on TopMetal2. Beside the release run, the trial's GDS was merged and filled
(1,669 s) and sign-off's lvs group passed it in 1,985 s:

.. code-block:: text

   PASS  lvs          25 of 25 items passed, 1985 s

The release run
---------------

The clone was made from commit e44202d with ``build`` linked to an empty
folder, and ``make -k -j4 signoff`` ran from it at 22:42. The routed
database of run 13 (``10_route.odb``) came out byte for byte equal to run
12's, and its ECO and final databases equal to the trial's.

.. list-table:: Stages of run 13
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - Synthesis
     - 22:43
     - 1
   * - Floorplan, pads, macros, power grid
     - 22:43
     - 0.2
   * - Global placement
     - 22:46
     - 2.6
   * - Placement, scan stitching
     - 22:48
     - 1.7
   * - Clock tree
     - 22:50
     - 2.8
   * - Global routing
     - 22:57
     - 6.6
   * - Detailed routing
     - 00:08
     - 71.3
   * - ECO, two rounds
     - 00:25
     - 17.0
   * - Final (reroute at the markers, fill cells)
     - 00:34
     - 8.4
   * - GDS merge and fill
     - 01:07
     - 33.7

.. code-block:: text

   Routed: setup -1.538 ns, hold -0.017 ns, 45 slew and capacitance misses;
     after the ECO: setup 0.020 ns, hold 0.026 ns, 35 cells changed;
     after slew round 1: setup 0.029 ns, hold 0.026 ns, 10 cells changed, 0 pins over
   Final: 2 router markers, wires of 136 nets within 15 um rerouted
   Final: 0 router markers left

.. list-table:: Run 12 and run 13 at sign-off
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - Setup, func slow (ns)
     - +0.020
     - +0.031
   * - Hold, fast (ns)
     - +0.026
     - +0.026
   * - Slew misses
     - 13
     - 0
   * - Router violations
     - 1
     - 0
   * - LVS items passed
     - 24 of 25
     - 25 of 25
   * - Placed cells
     - 83,075
     - 83,076
   * - Wire length (m), vias
     - 4.753, 609,908
     - 4.751, 609,973
   * - Power (mW), IR drop VDD
     - 61.39, 0.39%
     - 61.39, 0.39%

Sign-off
--------

The groups other than the decks ran in ``build/signoff/full`` with
``--record`` and gave:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 539 s
   PASS  electrical   19 of 19 items passed, 152 s
   PASS  slack        42 of 42 items passed, 155 s
   PASS  clocks       16 of 16 items passed, 326 s
   SIGNOFF PARTIAL jialing_chip (not signed off): 26 passed; open: routing;
     not applicable: frozen, rebuilt, levels, faults, record; not run: drc, lvs

The decks ran beside them on the final GDS, each in its own folder, and the
kit's density deck ran from ``make gds-density``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3624 s
           note: not counted: 926 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  lvs          25 of 25 items passed, 2308 s
   No density rule is broken.   (Metal2 35.82% against 35%, the closest)

Every check of the sign-off command therefore passed on run 13 except the
routing check's ``top_layer`` item, which ``signoff/pending`` holds as a
``tool:`` row.

The own checks of ``make signoff`` passed, and each of their bad inputs
failed as it should:

.. code-block:: text

   hold share: Hold buffers: 204 cells, 3331.2 um2 of 1240149.7 um2 standard-cell area, 0.27% (limit 8.0%)
   signal layers: 0 nets have shapes above Metal5
   SCAN PASS: 4 chains, every bit arrived after exactly its chain's flop count
   RESET X PASS: 300 control signals known from the release of rst_n on
   CLOCK REPORT PASS
   func  slow core_clk  7249   10  2.476  2.647  2.928  0.452  2.874  0.052  10-23  ok
   shift slow core_clk  7927   10  2.375  2.648  2.932  0.557  2.932  0.055  10-23  ok

``make views`` built every hand-off view from the final database, and
``make views-readback`` read each one back and ended with ``VIEWS READBACK
PASS``. OpenSTA on the netlist, SPEF and SDC views gave exactly sign-off's
worst slacks at all six mode and corner pairs:

.. code-block:: text

   readback: func slow setup 0.031 ns, hold 0.210 ns
   readback: func typical setup 3.287 ns, hold 0.107 ns
   readback: func fast setup 4.130 ns, hold 0.026 ns
   readback: shift slow setup 16.113 ns, hold 0.210 ns
   readback: shift typical setup 17.216 ns, hold 0.107 ns
   readback: shift fast setup 17.896 ns, hold 0.026 ns
   readback: GDS die box (0.00, 0.00) to (2710.00, 2988.00) um
   readback: GDS 66 labels on 134/25, 42 names

The readback of a truncated LEF failed, as it should.

After ``make -k -j4 signoff`` had built the GDS, ``signoff run
signoff/jialing_chip.toml --release -j 4 --out build/signoff/release`` ran once
on the same build folder. Under the release bars an open item fails:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1723 s
           fail top_layer: 38 nets above Metal5: core_clk on TopMetal2 at 105.000 1567.000 um, ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2079 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          25 of 25 items passed, 2452 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL jialing_chip (not signed off): 29 passed; failed: routing;
     not applicable: frozen, rebuilt, levels, faults

Release 1.0 is therefore commit e44202d, built and judged, and not signed
off. The release run started while the decks of ``make signoff`` were still
running, so the two shared the machine. The release run's drc also left out
the kit's extra rules, as its note says, and took 2,079 s against 3,624 s.

Stricter antenna deck
---------------------

The stricter copy of the kit's antenna deck (a diode counts only where it
joins the net) ran on the trial's GDS, whose database is byte for byte run
13's, in 34 minutes. It lists 58 items at 12 places. Eleven places stay at a
cumulative ratio of 203.6 or less, within the 220 that may stand. One does
not: a gate inside ``u_hist_b1_p2`` at (1,962.1, 1,668.5) um reads 260.9,
184.4 of it on Metal3. It sits above the macro's ``A_ADDR[5]`` pin, whose net
runs 240 um from the repeater ``wire35478`` that the placement stage's
long-wire repair put in, and carries no diode. Sign-off's antenna check
passes it, because ``check_antennas`` leaves out the wires inside the SRAM
(the SRAM's LEF does give the gate area, as run 14 found), and so do the router's
own checks. The cure is a diode beside every SRAM input, placed before global
routing and kept on the macro's side of any repeater that a later repair
inserts. It was not made for this release. The deck was not run on run 12's
GDS, so whether that chip had the same place is not known.

Not run or not checked
----------------------

- The bench took 42.1 s in the release run, with the GDS fill and the other
  sign-off groups beside it, against the specification's 40 s for the twelve
  runs. CI on a clean clone of c21a053 took 32.9 s for the same runs.
- The stricter antenna deck ran on the trial's GDS, not on the release GDS
  itself, whose database is equal to it.
