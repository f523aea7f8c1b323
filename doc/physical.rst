Scan, clock tree and routing
============================

After placement the flow stitches the scan chains, builds the clock tree,
routes and fills the chip in stages of its own. Each stage reads the database
of the one before and writes its own, so you can restart the flow from any of
them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Database
   * - Scan stitching
     - ``flow/scan.tcl``
     - ``7_scan.odb`` and ``7_scan.v``
   * - Clock tree, setup and hold repair
     - ``flow/cts.tcl``
     - ``8_cts.odb``
   * - SRAM input diodes, global routing, antenna and timing repair
     - ``flow/groute.tcl``
     - ``9_groute.odb``
   * - Detailed routing, antenna repair
     - ``flow/route.tcl``
     - ``10_route.odb``
   * - Timing ECO on extracted parasitics
     - ``flow/eco.tcl``
     - ``11_eco.odb``
   * - Reroute at the last router markers, filler cells and final views
     - ``flow/final.tcl``
     - ``final.odb``, ``final.def`` and ``final.v``

A stage is redone when the content of its inputs or its settings changes, and
never on file dates alone. Each database depends on a stamp in
``build/flow/stamps`` that holds a hash of the files that its stage reads (its
script and the scripts it sources or runs, ``flow/config.mk``,
``flow/settings.mk``, ``flow/load_timing.tcl`` and the SDC named by
``FLOW_SDC``), the values of the flow variables, among them the paths in
``VERILOG_FILES`` and ``FLOW_SDC`` and ``NUM_CORES``, and the stamp of the
stage before. Synthesis hashes the RTL, the SDC and ``flow/config.mk``, and the
GDS merge and fill hash their own scripts on the stamp of the final stage. A
fresh checkout beside a kept build folder therefore redoes nothing, while a
changed byte in ``flow/cts.tcl`` redoes the clock tree and every stage after
it. The Makefile itself is not hashed, so after you change a recipe you must
delete the stamps of the stages that it concerns. The hashes are taken when
make reads the Makefile, so ``make -n`` lists exactly the stages that would
run and writes no stamp.

A build folder made before the stamps existed has databases but no stamps.
If, and only if, it was built from exactly the flow files of your checkout,
``make adopt-stamps`` writes the stamps of every stage whose output exists
without running a stage. ``make check-stamp-inputs`` fails when a stage script
sources or runs a project file that its stamp does not list (add it to that
stage's ``STAGE_READS`` variable), and ``make check-stamps`` runs the flow with
stub tools in a copy of the checkout and checks which stages every case redoes,
and that no dry run changes a file of the build folder.
The test was run once on a copy that kept the date rule (the Makefile of commit
``7e01768``), and it failed 6 of its 14 cases there: a ``touch`` of every file
and a fresh copy each redid all 15 steps, a return to the default SDC redid
none, and the input check and ``adopt-stamps`` had no target.

Scan chains
-----------

The floorplan stage swaps every flop for ``sg13g2_sdfrbpq_1`` and loops each
scan input from the flop's own output. The scan stage then stitches four chains
from ``scan_in[3:0]`` to ``scan_out[3:0]`` and balances them to within one
flop. The flops of each clock branch are ordered along a serpentine of 40 um
bands. Chain 0 starts with the front-end flops and chain 1 with the SPI flops,
so each muxed branch meets only ``core_clk`` flops. A lockup latch
(``sg13g2_dllrq_1``, clocked by the launching branch and with its reset tied
off) sits at each of those two hops.

A synchronizer's first stage is always followed in its chain by its own
second stage. The first stage then drives nothing but the second, and no
chain ends on it. The stage writes the chains, flop by flop, to
``build/flow/reports/scan_chains.txt``.

Clock tree
----------

The tree builder makes the ``core_clk`` tree from the pad's output with
clusters of at most 8 sinks, because the kit's fanout limit of 8 also binds
clock buffers. Four kinds of sink are taken off the tree before it is built
and get branches of their own afterwards:

* the ten SRAM clock pins, one branch for each macro, about 1.0 ns ahead of
  the mean flop arrival, since the macro samples its inputs about 1.0 ns
  after ``A_CLK`` at the slow corner,
* the read-data flops of the six pin channels and the other flops placed
  inside a macro column, one branch for each channel, because the tree builder
  sees each macro column as a single blockage and would put their leaves at
  its edges, up to 1 mm away,
* the test inputs of the two clock muxes, so that in shift mode the
  front-end and SPI flops end with the core flops,
* the unit clock gates (see `Clock gates`_).

Every branch hangs at the root of the tree. It has a driver there, a buffer at
the middle of its sinks and one leaf buffer for each group of 8 sinks, with a
middle buffer for every 8 leaves where a channel has more. The five SRAM
branches of each macro column share a buffer at the root, and the two column
buffers share one more, so that no clock driver has more than 8 loads. The
free flops get a driver of their own too.

A gated branch ends later than the free flops even when fed from the root, so
the other branches are delayed to the latest gated branch instead. The free
flops first get a driver of their own at the root, and the stage then
measures every branch, adds delay stages at the branch drivers' inputs in
three rounds and measures again after each, with the tree legalized before
each measurement. A delay stage is an ``sg13g2_buf_2`` that drives only the
next stage, about 0.14 ns at the slow corner once legalized and routed.
Release 2.0's first full pass used ``sg13g2_buf_16`` stages, and its 564
stages took 10.17 mW of the workload's power. The capture branches share a
buffer at the root, as the SRAM branches do, so the pad drives 7 loads and
the tree needs no level of root buffers.

Clock wires longer than 600 um are buffered. A flop more than 250 um from its
leaf, where placement left it apart from its bank or cluster, gets a buffer
beside it (59 flops in run ``19``; one of them, 460 um from its leaf, had
0.41 ns of clock slew). Flops that hang on a buffer that also drives buffers
would end a level early, so they get a leaf buffer of their own. Any leaf
more than 0.1 ns ahead of its target then gets delay stages in front of it.
The target is the mean of its tree, or 0.35 ns before the tree's latest leaf
where the tree spreads wider. If the pad still drives more than 8 loads,
they are shared among buffers at the root, a level at a time. Buffers of the
built tree that are left without loads are removed before setup and hold are
repaired.

Clock gates
~~~~~~~~~~~

A clock gate is any cell with a ``GCLK`` output, and the stages find the
gates and their nesting from the netlist. A gate belongs one level above the
flops that it clocks. Global placement weighs a gate's enable against a clock
net of hundreds of pins and left release 1.0's three gates 328, 636 and
1,244 um from the middle of their flops, so the placement stage moves every
gate to the mean place of the pins that it clocks before it legalizes, inner
gates first.

The tree stage sorts the gates into two kinds:

.. list-table::
   :header-rows: 1

   * - Kind
     - Rule
     - Tree
   * - Unit gate
     - clocks other gates or more than 128 flops
     - moves onto the root of its register tree, gets a strong buffer at its
       output, because the gate cell is too weak for the wire to its tree's
       first buffers, and hangs on a branch of its own from its parent's net
   * - Bank gate
     - any other gate
     - stays a sink of the tree that the tree builder made from its parent's
       net, beside its bank, and drives a tree of its own: one buffer beside
       the gate and a leaf for each group of at most 8 sinks, with a middle
       level for banks of more than 64

A unit gate's branch starts at the driver of its parent's net, the pad's
output or the parent gate's strong buffer, so a nested branch hangs right
after its parent's buffer and moves with its parent's delay stages. A unit
gate that clocks other unit gates is moved to the point where its own tree
and theirs part, so that the nested branch does not cross the logic band
twice (the tracker gate in release 1.0).

The tree builder would give a bank gate's output the same H-tree as a large
net. In run ``18`` a bank of 67 flops had five levels of ``sg13g2_buf_16``
below its gate (1.04 ns from the gate's clock pin to the flops), the first
buffer of 17 such trees drove 16 loads against the fanout limit, and every
level kept the tree builder's double spacing. The tree stage therefore
removes those buffers and builds each bank's tree itself. The sinks are cut
into groups by location: a set that must become k groups is halved across its
longer side, in proportion to the groups that each half gets, so no group
holds more than 8 sinks. These nets take the default routing rule, and 39
clock nets keep the double spacing (318 in run ``18``).

A bank gate and the buffer beside it still put the bank about 0.45 ns after
the flops beside it on the same tree. Within each parent net, the net of the
pad, of a clock mux or of a unit gate, each bank gate's clock pin therefore
climbs the tree builder's buffers a level at a time, while its bank would end
no more than 0.05 ns before the flops beside it, onto the highest net on the
way with room under the fanout limit. The banks still early after that are
delayed at their clock pins to the flops beside them. Then whichever ends
earlier, the subtree that holds the bank gates or the one that holds the
other flops, gets delay stages at its top, the banks left early by that get
stages once more, and the branches are balanced as above. A clock mux's
branch is judged by every flop below the mux, the banks behind its gates
included. In run ``18`` it was judged by the free flops alone, and the
front-end banks ended 1.36 ns after the core flops' mean in shift mode.

Release 1.0 has three unit gates and no bank gate, and the stage builds the
same tree as before (every branch within 6 ps of its earlier arrival, setup
-0.032 ns and hold +0.051 ns on placement estimates). A test database with
120 bank gates added in front of groups of 12 to 24 flops of release 1.0, 40
on the pad's tree and 80 inside the three unit gates, placed at their parent
gate or the core's middle, ran through the placement, scan and tree stages:
the placement stage moved the added gates 98 to 1,741 um to their banks,
and the tree stage found 3 unit gates and 120 bank gates. It balanced the
banks of each net with 452 delay stages at their clock pins and delayed the
flops beside them by 0 to 6 stages (setup -0.002 ns and hold +0.050 ns on
placement estimates). The core clock's flops then spread from 2.878 to
3.771 ns, against 2.792 to 3.083 ns without the added gates. The banked
flops ended 0.15 ns after the others on average, and one bank on the pad's
tree ended at 3.77 ns. That spread is over the skew limit, and the tree stage
must be measured again on the real banks of the new RTL.

On release 2.0's RTL (run ``19``) the placement stage moved the 135 gates to
their loads, and the tree stage found 3 unit gates and 132 bank gates,
replaced 1,225 of the tree builder's buffers below the bank gates by 729,
moved 58 bank gates up 84 levels in all and added 115 delay stages for the
banks. The tree then holds 1,724 clock buffers and 243 delay stages (235 of
them ``sg13g2_buf_2``), against run ``18``'s 564 ``sg13g2_buf_16`` stages,
and the free core flops end from 2.669 to 2.897 ns on placement estimates
(2.939 to 3.168 ns in run ``18``).

The tree stage judges its branches on placement estimates, which understate
the routes around the macro columns to the far SRAMs. At the end of global
routing the SRAM branches are therefore measured again on the global routes
and balanced once more: a branch gains or loses ``sg13g2_buf_16`` delay
stages at its driver (about 0.11 ns each) until its pin leads the flop mean
by the macro's sampling delay (``SRAM_CLOCK_LEAD``, 1.05 ns at the slow
corner). A branch that has no delay stage left to remove stays late, and the
log names it. The step comes after the repairs of that stage, because
``repair_design`` and ``repair_timing`` refuse to start (EST-0104) once
clock nets have been edited on global-route parasitics.

Placement estimates also miss the long wires of the gates that climbed their
trees: in run ``19``'s first tree the lanes' banks spread over 0.6 ns at
global route, and the front end's bytes bank ended 0.45 ns after the core
flops' mean in shift mode. The same stage therefore measures shift mode,
where every flop is on ``core_clk``, on the global routes. Each clock mux's
branch gains or loses delay stages at its driver until the flops below the
mux end at the core flops' mean. Then each bank gate whose flops end more
than 0.15 ns from that mean gains ``sg13g2_buf_2`` stages at its clock pin,
or loses the stages that the tree stage put there. In run ``19`` the
front-end branch lost one stage, and 19 banks moved (11 gained and 8 lost
stages).

Clock and hold reports
----------------------

``make clock-report`` measures the clock tree of ``build/flow/final.odb``, or
of the database that you give as ``CLOCK_ODB``, in both modes at the slow and
fast corners. Each mode and corner is timed in its own OpenROAD session,
because OpenSTA mixes slow and fast latencies when both corners are loaded.
Clocks are propagated and the SDC's on-chip variation derates stay on (late
1.05, early 0.95, on cells and nets), so each sink has a late and an early
arrival from the clock port, pad included. A session whose SDC sets no late
or no early derate fails.

Every flop, latch and SRAM clock pin is a sink. An SRAM counts at its
``A_CLK`` arrival plus the sampling delay of the macro, which is taken from
the SRAM Liberty as the midpoint between the ``A_DIN`` setup and hold limits
at the pin's clock slew, derated as the cells are. It is about 1.0 ns at the
slow corner and 0.36 ns at the fast corner.

Skew is taken with common-path pessimism removed. For two sinks it is the
late arrival of one less the early arrival of the other, less the credit of
their common path, which is the late less the early arrival at the deepest
tree node (clock cell output) that both lie below. The report judges every
pair this way and names the worst pair and the node where its paths part.
Every ``core_clk`` tree of this chip parts at the output of the ``core_clk``
pad, whose credit is about 0.02 ns at slow, so the skew is close to the
latest late arrival less the earliest early one.

.. list-table::
   :header-rows: 1

   * - Check, per mode and corner
     - Limit
   * - ``core_clk`` skew, worst pair as counted, late against early, less
       the common-path credit
     - 0.6 ns
   * - ``core_clk`` insertion, latest late clock pin arrival
     - 3.5 ns
   * - clock buffers ahead of every sink, which traces back to its clock port
     - none missing
   * - slew at every pin of the tree, where the SDC limits the clock path
     - the SDC's limit

In ``func`` the ``fe_clk`` and ``spi_sck`` trees are listed on lines of their
own without a limit. In ``shift`` they hang on ``core_clk`` through the clock
muxes and count in its skew. The SRAM lines give each macro's offset from the
mean flop arrival, which should stay near -1.0 ns at the slow corner. Neither
mode's SDC limits the clock-path slew, so the report says that the slew check
was not run.

Parasitics are read from ``CLOCK_SPEF`` if you set it, with ``%c`` standing
for the corner. Otherwise they are extracted when the database is routed,
estimated from the global routing when it holds routes and from the placement
when it holds neither. An extraction is scaled as sign-off scales its own:
the capacitance is multiplied by ``RC_SCALE_SLOW`` (1.12) at the slow corner
and by ``RC_SCALE_FAST`` (0.88) at the fast corner. The report names the
source it used.

The report (``build/flow/reports/clock_report.txt``) ends with ``CLOCK REPORT
PASS`` or ``CLOCK REPORT FAIL``, and make stops on a failure. Its summary
gives each clock's earliest early and latest late sink, its skew, the spread
with the derates taken out (nominal, for comparison with older runs), its
insertion from the port and the largest slew at a sink's clock pin. Two
tables are written beside it:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``clock_sinks.tsv``
     - one line per sink and session: mode, corner, clock, kind, pin,
       master, late pin arrival, SRAM sampling delay, late arrival as counted,
       clock-pin slew, buffers ahead of it, gates and muxes on its way, root,
       early pin arrival, early arrival as counted, the tree node that drives
       it
   * - ``clock_arrivals.tsv``
     - one line per sink with the clock, late and early arrivals, pin and as
       counted, and clock-pin slew of every mode and corner side by side

On run ``32``'s final database (7afde3e; routed, extracted, capacitance
scaled as sign-off scales it), the report reads as follows (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ``core_clk`` skew, derated
     - Nominal spread
     - Insertion, late
     - Result
   * - ``func``, slow
     - 0.515
     - 0.238
     - 3.238
     - pass
   * - ``func``, fast
     - 0.343
     - 0.226
     - 1.411
     - pass
   * - ``shift``, slow
     - 0.575
     - 0.291
     - 3.294
     - pass
   * - ``shift``, fast
     - 0.343
     - 0.226
     - 1.411
     - pass

Every worst pair parts at the ``core_clk`` pad's output (credit 0.016 ns at
slow). The latest ``shift`` sink at slow is a front-end FIFO flop
(``u_fe_fifo/g_word[3].word[65]``), the earliest a phase rotator flop.

``make hold-share`` divides the area of the hold buffers in the final database
by the standard-cell area and ends with ``HOLD SHARE PASS`` below 8%. A hold
buffer is a cell listed in ``build/flow/reports/hold_buffers.txt``, to which
every stage that repairs hold adds its new cells, or a cell named
``hold<n>``, the name that ``repair_timing -hold`` gives each buffer that it
inserts. The standard-cell area contains logic, flops, latches, clock buffers,
gates and muxes, repair and hold buffers and tie cells, but no macros, pads,
fillers, decaps, taps or antenna diodes. The check also fails when neither the
list nor a name finds any hold buffer.

The constraint sets in ``tests/cases/clock_slew_limit``,
``tests/cases/clock_late_branch``, ``tests/cases/clock_source_latency`` and
``tests/cases/clock_no_derate`` each make one check of the clock report fail. Give one as
``CLOCK_SDC=tests/cases/<case>/jialing_chip.%m.sdc``.

Routing
-------

Signals are routed on Metal2 to Metal5, and the supplies use TopMetal1 and
TopMetal2. Global routing derates every signal layer by 10% and must end
without overflow, because detailed routing never clears what global routing
leaves over capacity. Stronger derating of Metal2 and Metal3 (0.45 and 0.30,
or 0.65 and 0.50) left global routing overflowing in the spine, where only
Metal2 and Metal4 carry the vertical traffic between the macro columns.
Derating only the spot where detailed routing stalls (``GRT_REGION_ADJUSTMENTS``)
failed the same way, since most nets there have pins in the spot. Design
repair at global routing keeps 15% of slew and 30% of capacitance in hand
(``REPAIR_SLEW_MARGIN``, ``REPAIR_CAP_MARGIN``) for the extracted wires.
The design repairs of placement and scan stitching also buffer signal wires
longer than 500 um (``REPAIR_MAX_WIRE_LENGTH``). The repair at global routing
leaves that rule out, because there each repeater reroutes its nets at once
and the repair did not end in 40 minutes. The capture flops of the west path list drive
about 700 um of wire to the update logic between the columns, and the
history write bus crosses both columns. Neither breaks a Liberty limit, so
without the length rule the weak flops drove them unbuffered.

Detailed routing stops after ``DETAIL_ROUTE_ITERATIONS`` (10) iterations. On
this floorplan, with the rows cut short of the macros, the router brings about
58,000 markers down to none in run 10 (a few dozen in earlier runs, most of
them Metal2 spacing and shorts at the macro edges and beside the lane clock in
the spine). Antennas are repaired after global routing and once more on the
detailed wires (see `Antennas`_).

Every stage times the wires as sign-off extracts them. Sign-off extracts
once with the kit's rules and scales the capacitance by 1.12 at the slow
corner and by 0.88 at the fast one (``RC_SCALE_SLOW``, ``RC_SCALE_FAST``).
The stages scale the kit's layer values for their wire estimates per corner
by the same factors, and the ECO writes a copy of its SPEF for each corner
with the scaled unit (``flow/spef_scale.tcl``). On run 10's routed chip the
flow's timer then read setup -0.3455 ns, TNS -1.343 ns and hold +0.0279 ns,
exactly sign-off's figures. Before, the flow read its one nominal SPEF at both
corners, and its ECO ended at +0.079 ns where sign-off read -0.345 ns.

The timing ECO extracts parasitics from the routed wires, repairs slew and
capacitance with ``repair_design`` (``ECO_REPAIR_DESIGN = 1``), then setup by
sizing and pin swaps only, to a margin of ``ECO_SETUP_MARGIN`` (0.1 ns), and
hold. The margin covers the rerouting of the changed nets, which took 0.32 ns
back in run 10. Rebuffering is left out because it stops on routed nets. The firm flops of the pin channels stay untouched
while setup is repaired. The stage legalizes the new and resized cells with
every other cell locked, drops the wires of each net whose pins changed or
moved, and routes those nets again.

Ahead of the repair the ECO balances the clock tree once more, now on the
extracted wires (``flow/clock_balance.tcl``). The tree and global-route
stages balance on estimates, and run ``20``'s extracted tree spread 0.719 ns
at slow. Each flop, each scan lockup latch (at ``GATE_N``) and each SRAM
(at its pin plus its sampling delay) is measured in ``shift`` mode, so the front-end and SPI flops below the scan
clock muxes count as ``core_clk`` sinks too. Run ``23`` missed the skew
limit by 0.2 ps in ``shift`` because its earliest flop sat below the
front-end mux, which the balance then left out. A change below a mux moves
``fe_clk`` or ``spi_sck`` by as much in ``func`` mode, which their periods of
122 and 80 ns absorb.

The balance works on nominal arrivals A and judges its band as the clock
report does, with the derates: the latest sink at 1.05 A against the
earliest at 0.95 A, less the credit of the common path, which ends at the
``core_clk`` pad's output for every pair (0.1 A there, about 0.02 ns). Since
the tree below the pad is about 2.6 ns deep, the derates add about 0.25 ns
to the nominal spread, and the band of ``ECO_CLOCK_SKEW`` (0.50 ns derated)
is about 0.25 ns of nominal spread.

A flop that ends more than ``ECO_CLOCK_LATE`` (0.30 ns) after the mean
usually hangs on a chain of single-load buffers (a repeater and the buffer of
a far flop). The flop's clock pin is moved to the input net of the buffer
that drives it. Where that move is refused, the top of the flop's chain of
single-load buffers is moved to the input net of the buffer that feeds the
chain. Either move is made only while the moved pin lies within
``ECO_CLOCK_LIFT_REACH`` (250 um) of a pin of its new net and that net stays
within the fanout limit of 8. A buffer that
drives nothing afterwards is removed. The saving is predicted as the
bypassed buffer's delay, which holds only for a short new branch. In run
``23`` the top of lane 1's ``mul_sum[32]`` chain moved 563 um from the
nearest pin of its new net, and the flop ended 0.14 ns later than predicted, at the
chip's latest arrival. Run ``22`` lifted seven flops of one leaf onto a net
of five loads before the fanout limit was kept, and failed the electrical
group on that net.

Then each subtree whose earliest sink lies below the band gets
``sg13g2_buf_2`` stages at its input, as many as bring the earliest sink into
the band without pushing the subtree's latest sink past the chip's latest.
A subtree that also holds late sinks takes what it can, and its early
branches take the rest in up to three more passes. The cells above an SRAM
or a scan clock mux are never changed, so the global-route stage's balance
of the muxed branches is kept. An SRAM takes its stages at its own clock pin,
placed just outside the macro beside the pin, so that it moves with the
flops around it. The changed nets are routed and the chip is extracted
again. The stages' delays are predicted before routing, so a second round
balances what the extracted chip still shows, and the chip is routed and
extracted again before the repair. The ECO routes its
changed nets with no tracks held back (the global-route stage keeps 10% of
them for the detailed router), since every other net is already routed. With
the 10% held back, a trial on run ``22``'s routed database sent three
changed clock nets 740 to 970 um out of their way. The ECO reports each
changed clock net whose route leaves its pins' box by more than 100 um.

Even so, on run ``27``'s routed database the incremental global route sent
seven changed clock nets 109 to 745 um out of their way: ``u_core/fe_clk_int``,
whose first route crossed the SRAM column on Metal5, went round the column's
west end, and the sinks below it ended about 0.7 ns later than predicted. So
a changed clock net whose new global route leaves the box of its earlier
route and its pins by more than a gcell keeps its earlier route, and each
of its pins off that route gets an L-shaped branch, one gcell wide on every
routing layer, to the nearest earlier guide. The band never reaches above
the insertion limit less 0.10 ns (3.238 ns nominal), since run ``27``'s
second round would have raised every subtree to a 3.85 ns sink. A buffer
that a lift leaves without loads is removed only after the incremental
global route has ended: run ``27``'s ECO crashed (signal 11) in that route
after its second round had removed 40 buffers while the route was open.

The repair's own timer sees every endpoint met after resizing, while the
extracted chip can still miss (-0.120 ns on run ``20``'s routed database).
The ECO therefore extracts the repaired chip and, if setup is within half of
``ECO_SETUP_MARGIN``, delays the capture clock of each flop that ends within
that half. The flop's leaf takes one ``sg13g2_buf_2`` stage at a time, or the
flop's own clock pin does if another flop on the leaf cannot afford one,
until the flop has half the margin or ``ECO_CLOCK_SKEW_STAGES`` (4) stages.
A flop affords a stage while its launched paths keep the setup margin after
it, its captured paths keep 0.02 ns of hold slack after
``ECO_CLOCK_STAGE_FAST`` (0.08 ns) at the fast corner, and its clock keeps
the derated skew against the earliest sink of the extracted chip in ``shift``
mode within ``ECO_CLOCK_SKEW`` + 0.05 ns.
The new stages' nets are a few microns long, so the timer's figures for them
hold once routed. The changed nets are routed and the chip is extracted once
more. A second round takes the flops that the first one leaves within half
the margin.

The first round's ``repair_design`` judges its new buffers on wire-load
models (EST-0027), so some of its slew fixes fail once the buffers are routed.
The ECO therefore extracts the chip again and lists every pin over its slew or
capacitance limit at the slow corner, leaving out the pad pins of the output
pads, which face the board. Each driver of such a net is sized up in its
family (``sg13g2_buf_4`` to ``sg13g2_buf_8``, for example) until the extracted
wires pass. A driver that has no larger size, or that an earlier stage fixed in
place, gets an ``sg13g2_buf_8`` beside it that takes its long wire. The buffer
is made in the database, because ``insert_buffer`` crashed on this flat
netlist (signal 11 in ``makeNewInstName``). The changed nets are routed and the
chip is extracted again, for at most two rounds. On run 12's routed database
the first round left 13 pins over (11 SRAM ``A_DIN`` pins behind
``sg13g2_buf_4`` drivers that also drive a repeater 480 um away, and one
``sg13g2_a21oi_2`` driving 410 fF). Nine resized buffers and one new buffer
brought that to none in one round, and setup went from +0.020 to +0.029 ns.

The final stage reroutes the neighbourhood of every router marker that the
ECO leaves. Each signal net with a pin on a cell within 15 um of a marker
loses its wires, and the router lays the patch again, so that it can move
neighbours out of the way. If markers are left, the window grows to 30 um.
Clock nets keep their wires. The marker that this cures sat under a
TopMetal1 VSS strap, whose via stack covers every Metal2 track across the
rail for the strap's 4 um width. A net whose two pins both lay under the
strap, in the rows on either side of the rail, had to leave the strap on
Metal3 to cross, and in the crowded history controller the router shorted it
to the via stack instead. Rerouting that net alone, or moving its gate, left
a short (run 12). The 15 um window rerouted 136 nets and left no marker.

The clock nets keep the tree builder's double spacing on Metal2 to Metal5.
Near a pin the router lays a clock wire under the default rule (a taper) and
judges it so in its own session, but it reads every wire back from the
database under the net's double spacing. Any new router pass on release 1.0's
final database therefore found 44 markers at clock pins that the flow's last
pass had not reported: 36 on Metal1, 7 on Metal2 and 1 on Metal3, between the
landings of 17 clock nets and the buffers' own VDD and VSS shapes or a
neighbouring signal wire. The last pass had laid 15 of those nets again
itself, after it had found older markers of the same kind, and each new pass
that repairs them lays new ones (33 left after one such pass). Two changes
close this:

* The route stage gives the clock rules the default spacing on Metal1. No
  clock wire runs there, and the router cannot hold a landing 0.36 um from a
  buffer's own supply shape.
* The final stage checks the written database in a new session and, while it
  finds markers, routes it again there, for at most eight rounds.

On release 1.0's final database the Metal1 rule alone left 8 markers of 44,
and two rounds in new sessions took them to 3 and then to none, which a third
session confirmed.

The root buffers on the ``core_clk`` pad's net ``core_clk_core`` stand side
by side at the pad, and a taper to one input pin can pass close to the
output pin of the next cell in the row. Before its windows, the final stage
therefore measures each input pin of a non-default-rule clock net that a pad
drives against the nearest pin of another net on the cells beside it in its
row. Where the cell mirrored about its vertical axis leaves more room, the
stage mirrors it in place and routes the nets on it again. On run ``32`` it
mirrored ``free_clk_root_delay_195``, whose input pin had 0.930 um to the
next cell's output pin and has 1.425 um now. The rounds in new sessions then
found 24, 19, 8, 4 and 2 markers, the last two at the input pin of another
root buffer on that net, and none in the sixth round.

The windows' second route can take a new path after the stage's own antenna
repair, and the router rounds route without an antenna check. After the
rounds, ``flow/final_antennas.tcl`` therefore checks the written database in
a session of its own. Where a net breaks an antenna rule, it takes the
fillers out, lets ``repair_antennas`` add diodes, routes, checks again for at
most three passes and places the fillers again, and the final stage then runs
its router rounds once more. On run ``32`` the windows left one net,
``u_core/spi_h_rdata[55]``, at a Metal4 ratio of 266.51 against 200 on a
378 um run to one gate; one diode and one route cleared it, and the next
round in a new session found no marker.

``make route-check`` runs that router pass on ``build/flow/final.odb`` (or on
the stage given as ``CHECK_STAGE``) in a session of its own, with every rule
as the database holds it, and ends with ``ROUTER CHECK PASS`` or ``ROUTER
CHECK FAIL``. It lists the markers in ``build/flow/reports/route_check.rpt``.
On release 1.0's final database it fails with 44 markers. ``make
route-check-wide`` holds the clock wires to 0.6 um instead and must fail.
On run ``32``'s final database it passes with no marker.

Filler cells close the rows last. No decap cell is used, because the kit's
decap cells break a Metal1 spacing rule.

Antennas
--------

Each SRAM input carries wires inside the macro that the kit's abstract leaves
out of its antenna figures, while the PDK's antenna deck counts them. On
``A_ADDR[5]`` of the 512x64 macro they are 14.2 um2 of Metal2 and 0.2 um2 of
Metal1 on a gate of 0.20085 um2, a ratio of 70.6 of the limit of 200 before
any outer wire. The global routing stage therefore treats the SRAM inputs
before it routes:

#. Each SRAM input that logic drives gets an ``sg13g2_antennanp`` diode,
   joined to the pin's net and placed in the first free sites beside the pin.
   The other cells are locked while the diodes are legalized, so placement
   and the clock tree keep their places. Inputs tied off by a tie cell get
   none, because the tie cell's own output diffusion joins the net on
   Metal1. On release 1.0's tree database this places 1,280 diodes (1,556
   tied BIST, mask and delay inputs left out), 16.7 um from their pins on
   average and 163.7 um at most, where the pin row of a macro corner is
   crowded.
#. ``flow/gate_areas.py`` extracts each SRAM input's net in the kit's GDS as
   the deck connects it and measures its gate, metal and via areas. Each
   input then gets the gate area that leaves its outer wires the share of the
   limits (200 for metal, 20 for vias) that its inner wires leave, and every
   gate, standard cells included, is taken 2% smaller, because the deck read
   two standard cell gates of release 1.0 at 200.2 where ``check_antennas``
   read just under 200. A master or pin of the table that the database does
   not hold stops the stage, and so does a macro without a row.
#. ``repair_antennas`` after global routing and the check and repair after
   detailed routing then judge the SRAM inputs as the deck does. The masters
   keep the areas in the database, so every later stage and sign-off's
   antenna check use them too.

The diodes stay movable, because fixed diodes beside the fixed capture flops
stopped the stage's placement check once ``repair_timing`` had sized two of
those flops up. The SRAM outputs get no diode. An
SRAM output is driven by a transistor inside the macro, and its abstract
gives that diffusion (``ANTENNADIFFAREA`` 0.988 um2 on Metal2), so
``check_antennas`` already judges the capture flops' inputs as the deck does.
None of the six places over 200 on release 1.0's GDS was such an input.

``make strict-antenna`` runs a strict copy of the PDK's antenna deck on
``build/flow/final.gds``, or on the GDS that you give as ``STRICT_GDS``. The
PDK's deck as shipped takes any diffusion on a net as its diode, so it passes
a gate whose long lower wires join the driver only on a higher metal. The
copy, written at run time from the PDK's deck, counts a diode only at the
layers that join it. The check lists every place over a ratio of 200 with its
rule, gate and instance in ``build/flow/reports/strict_antenna.rpt``, and fails
on a place over 220 (110% of the limit). ``make strict-antenna-cases`` runs it
on three generated layouts, at 260.5, 210.3 and 50.0, and only the first may
fail. ``make signoff`` runs both.

Release 1.0's GDS had six nets over 200 in the strict deck, four of them SRAM
inputs (worst 260.87 at ``u_hist_b1_p2``'s ``A_ADDR[5]``). Release 1.1
(commit e50b529) repaired them with a metal-only ECO on release 1.0's final
database, and its own commit still builds it.

Hand-off views
--------------

``make views`` builds the GDS and every view of the chip from
``build/flow/final.odb`` and its DEF, and writes them to ``build/flow/views/``.
The rules are in ``flow/views.mk``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``jialing_chip.gds``
     - the layout with seal ring and fill, top cell ``jialing_chip``, a copy
       of ``build/flow/final.gds``, which the sign-off decks read
   * - ``jialing_chip.lef``
     - abstract with the 66 bond pad terminals on TopMetal2 (38 signal pins
       and the four supply pins), every layer blocked
   * - ``jialing_chip.v``
     - netlist without fill cells and bond pads, for simulation and timing
   * - ``jialing_chip.pg.v``
     - netlist with supplies and every instance, for LVS
   * - ``jialing_chip_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of each sign-off corner
   * - ``jialing_chip_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of the functional mode at each corner
   * - ``jialing_chip.func.sdc``, ``jialing_chip.shift.sdc``
     - constraints of each mode, written against the final netlist with
       propagated clocks and the mode's input transition or driving cell on
       every input, clock ports included
   * - ``jialing_chip.clock_report.txt``, ``.clock_sinks.tsv``,
       ``.clock_arrivals.tsv``
     - the clock report on the corner SPEF files, with the arrival and slew
       at every flop and SRAM clock pin in both modes at the slow and fast
       corners
   * - ``jialing_chip.pads.txt``
     - every lead of the package with its pad, cell, net and bond pad centre,
       following the lead table of :doc:`specification`

The GDS is streamed from the DEF by ``flow/gds.py``, with the standard cells,
pads and memories taken from the PDK's libraries and the bond pad from the
OpenROAD platform. The merge fails when a master has no layout, when an
instance is not at its DEF place or when a via of the routing has no layout.
Note that KLayout looks for a technology file's LEF files from the DEF's
folder, so the script writes its own copy with absolute paths to
``build/flow/gds/klayout.lyt``. The seal ring is drawn by the PDK's
``sealring.py`` for the die in the DEF, in the 70 um that the pad ring leaves.

``flow/fill.py`` fills in tiles of 200 um. Metal fill brings each tile towards
50% on Metal1, 65% on Metal2 and 40% on Metal3 to Metal5, where there is room,
because the pad cells already carry much of the upper metals while the
memories and pads carry little Metal2. Metal2 and Metal3 fill keeps 0.45 um
from drawn metal and takes 1 um strips between the routes, so that the logic
band reaches the 25% of every 800 um window. The logic band's Metal2 routes
leave most of their room in channels 1.3 or 1.8 um wide, where a fill shape
on one grid for the whole tile rarely fits. Metal2 therefore takes 1 um
strips of 5, 3, 2 and 1 um length at exactly the clearance and 0.6 um of
space, each channel on its own origin, and drops a strip that comes closer
than the space to a strip of the next channel. On run ``20``'s merged GDS
this raised the worst window, (800, 400) to (1,600, 1,200) um, from 24.73%
to 28.76%. TopMetal fill uses 8 um squares, and Activ and GatPoly fill stand
in separate 20 um squares outside every cell.
No fill enters a pad cell or a bond pad, and none below Metal5 enters a
memory. ``make gds-density`` runs the PDK's density deck on the final GDS,
writes the density of each layer to ``build/flow/reports/density.rpt`` and
fails on any marker.

The parasitics are extracted once with the PDK's OpenRCX rules, which hold a
single process model. Each corner file is a copy whose ``*C_UNIT`` line is
scaled by ``RC_SCALE_SLOW``, ``RC_SCALE_TYPICAL`` or ``RC_SCALE_FAST``
(1.12, 1.00 and 0.88 pF), the same scaling that sign-off applies to its own
extraction. The typical timing model uses the kit's typ libraries at 1.2 V
and 25 C (``TYPICAL_LIB_FILES`` in ``flow/views.mk``).

Each timing model is written in an OpenROAD session of its own, because with
several corners loaded the fast model takes the slow corner's delays. The
model sessions delete the ``out_clk`` generated clock first, so that the
``out_clk`` port gets its arc from ``core_clk``. The SDC views keep it.

The SDC views are written by OpenSTA from the mode's own SDC. Their rule
fails when a written view lacks the input transition or driving cell of an
input, because the pad delays, and with them the clock latencies that
sign-off reads, follow the board's edge on the clock ports.

When the clock report fails, the report is kept among the views, dated back
so that the next ``make views`` runs it again, and make stops with an error.

Reading the views back
----------------------

``make views-readback`` reads every view in ``build/flow/views/`` in the tool
that a user would read it with, and ends with ``VIEWS READBACK PASS`` or
``VIEWS READBACK FAIL``. It builds nothing, so run ``make views`` first. A
view that is missing or empty, a session that fails or times out and a
session that prints none of its figures fail the readback. The logs and the
worst setup and hold paths of each session are in
``build/flow/reports/views_readback/``.

.. list-table::
   :header-rows: 1

   * - View
     - Tool
     - What is printed
   * - LEF
     - OpenROAD, on the kit's technology LEF
     - macro size and class, pins and terminals by use, blocked layers
   * - Liberty, each corner
     - OpenROAD
     - cell, area, pins, timing arc sets by role
   * - netlist with supplies
     - Yosys
     - cell count, cells on each supply net
   * - netlist, SPEF, SDC
     - OpenSTA, each mode at each corner, with the kit's libraries
     - unannotated drivers, worst setup and hold slack
   * - GDS
     - KLayout
     - top cell, die box, seal ring, labels per layer, fill
   * - clock report
     - none
     - its verdict line
