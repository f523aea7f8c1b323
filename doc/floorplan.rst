Floorplan
=========

Jialing-DFE is a pad-limited chip. The 23 pads of the south row set the die
width, the ten SRAMs stand in two columns against the west and east core edges,
and the standard cells fill the spine between the columns, the pin channels
and the logic band below them. Release 2.0's die height was derived from the
cell area of its first synthesis at the target utilization and is now fixed
(``DIE_HEIGHT``), since the pad ring and the bond list follow it. The flow
scripts in ``flow/`` build the rest of the floorplan from the netlist every
time.

.. image:: images/place_2_0.png
   :width: 60%

The picture shows the placed design of release 2.0 in run 17 (cells in green,
flip-flops darker, SRAMs in blue, pad ring in brown, halos in tan).

Die and core
------------

The south row holds 23 pads at a 90 um pitch (an 80 um pad cell and 10 um of
I/O filler). Outside each pad row stand the 70 um bond pads and the 70 um
seal-ring offset, and inside it the 180 um deep pad cells, so the die is
2 x (70 + 70 + 180) + 23 x 90 = 2,710 um wide.

The core keeps 40 um from the inner edge of the pad cells for the core ring,
so it starts 360 um from the die edge and is 2,710 - 2 x 360 = 1,990 um wide.
Its lower edge is raised to 362.88 um, the next multiple of the 3.78 um row
height, because rows count from the die origin.

The die height was derived as the smallest whole number of rows for which the
cells and macros of release 2.0's first synthesis fill 54% of the core:

.. code-block:: text

   rows        = ceil((cell area + macro area) / (0.54 x 1,990 um x 3.78 um))
   core height = rows x 3.78 um
   die height  = core height + 2 x 360 um, rounded up to a whole micrometre

That gave 581 rows and a die 2,920 um high, which ``DIE_HEIGHT`` now holds.
The floorplan fits as many rows as the die leaves inside the pad ring (581)
and reports the utilization that the current netlist gives, which
``check-floorplan`` holds to within one point of 54%. The cell area is taken
after the synthesis buffers are removed and after scan replacement and tie
splitting, so it counts every scan flop and tie cell. The macro area is 8 x
150,100 + 2 x 93,180 um2 = 1.387 mm2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Release 1.0
     - Release 2.0
   * - Cell area at the floorplan
     - 0.6 mm2
     - 1.044 mm2
     - 0.970 mm2
   * - Core
     - 1,990 x 1,850 um
     - 1,990 x 2,264 um
     - 1,990 x 2,196 um
   * - Die
     - 2,710 x 2,570 um
     - 2,710 x 2,988 um
     - 2,710 x 2,920 um
   * - Die area
     -
     - 8,097,480 um2
     - 7,913,200 um2
   * - Utilization at the floorplan
     - 54%
     - 54.0%
     - 53.9%

Release 2.0's clock gating removed 7,620 logic cells, so its core is 68 um
lower than release 1.0's (run ``16``). Both are taller than the plan, because
the RTL at ``LANES`` = 4 has about 1.6 times the planned cell area, and the
pads of the west, north and east sides stand further apart.

Pad ring
--------

Every signal uses ``sg13g2_IOPadIn`` or ``sg13g2_IOPadOut16mA``. Supply pads
carry no signal and are kept in the netlist by ``(* keep *)``. The south row
is fixed by the board. The other sides spread their pads over the row at the
widest whole-micrometre pitch, with supply pads beside each output and a
supply pair on each side of ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads in order (south and north west to east, west and east south to north)
   * - South
     - fe_clk, fe_frame, fe_valid, fe_data[7] to fe_data[0], IOVDD, IOVSS,
       out_data[0] to out_data[7], out_valid, out_clk
   * - West
     - VSS, VDD, spi_miso, IOVDD, IOVSS, spi_mosi, spi_cs_n, VDD, core_clk,
       VSS, spi_sck, rst_n, test_mode, scan_en, VDD, VSS
   * - North
     - VDD, VSS, scan_in[0], scan_in[1], IOVDD, IOVSS, irq, IOVSS, IOVDD,
       scan_in[2], scan_in[3], VSS, VDD
   * - East
     - VSS, VDD, scan_out[0], IOVDD, IOVSS, scan_out[1], VDD, VSS,
       scan_out[2], IOVSS, IOVDD, scan_out[3], VDD, VSS

``core_clk`` is the ninth of the 16 west pads, so 8 pads stand below it and 7
above. I/O fillers close every gap between pads, and corner cells close the
ring, whose supply buses are then joined by abutment. Each pad gets a 70 um
bond pad, and the chip's ports are its terminals.

Macro columns
-------------

Each column is 784.48 um wide, which leaves a spine of 421 um. The west column
is flush with the west core edge and the east column with the last whole site
of the east edge. From the bottom up each column holds:

.. list-table::
   :header-rows: 1

   * - Item
     - Height
     - West
     - East
   * - Path list, R0, pins down into the logic band
     - 118.78 um
     - ``plist_0``
     - ``plist_1``
   * - Halo
     - 30 um
     -
     -
   * - History macro, MX, pins up
     - 191.34 um
     - ``hist_b0_p0``
     - ``hist_b0_p2``
   * - Pin channel
     - 100 um
     -
     -
   * - History macro, R0, pins down
     - 191.34 um
     - ``hist_b1_p0``
     - ``hist_b1_p2``
   * - Halo
     - 30 um
     -
     -
   * - History macro, MX, pins up
     - 191.34 um
     - ``hist_b0_p1``
     - ``hist_b0_p3``
   * - Pin channel
     - 100 um
     -
     -
   * - History macro, R0, pins down
     - 191.34 um
     - ``hist_b1_p1``
     - ``hist_b1_p3``

Each macro's lower edge is raised to the row grid, so halos and channels can
be up to one row taller than listed, and a stack is about 1,150 um tall. Both
channels of a column hold the capture and address registers of the two
macros that face each other across it. The two macros of a channel pair hold
the same channel pair in banks 0 and 1, and their back edges face the next
pair across the second halo.

The stacks are placed so that the centre of the first pin channel lies at the
height of the ``core_clk`` pad. The root clock buffer can then stand at the
west core edge in that channel, and the clock enters the core without passing
a macro. The logic band below the stacks is what remains: 817 um in release
1.0 and 778.68 um in release 2.0 (650 um in the plan).

Read capture flops
------------------

The read data of every macro is registered at once, and the read path has the
least slack of any register path (6.56 ns of 8.47 ns at the slow corner before
wire). The macros stage therefore fixes each wrapper's capture flop under its
own A_DOUT pin, in the second and third rows from the pin edge. The first
row along the pin edge stays empty and is cut, both below an upright macro
and above a mirrored one. The pins stand 11.24 um
apart and a scan flop is 16.8 um wide, so neighbouring bits alternate between
the two rows, which leaves room beside each flop for its tie cell. With the
flops left to the placer, some ended up to 200 um from their pin behind two
wire buffers, and the worst read path had 0.45 ns of slack. Fixed beside the
pins, the worst has 1.14 ns.

Keep-outs
---------

Hard placement blockages fill both halos across the full column width, and a
10 um strip along the spine side of each stack keeps cells off the macro
edges.

No signal layer crosses a macro upright, because Metal2 and Metal4 are
blocked over the macros and Metal5 runs east to west. A gate that the placer
puts in one pin channel but that talks to another must then be routed around
the column, over the pad ring. Each pin channel therefore carries a partial
blockage that caps it at 30% density during global placement. Its own cells
(the capture flops, their tie cells, the address and control registers and
the tie cells on the macro pins) take about 15%, so other logic stays in the
spine and the logic band. The detailed placer takes any blockage as hard, so
the caps are lifted before legalization.

.. list-table::
   :header-rows: 1

   * - Global route after placement, same netlist
     - Without caps
     - With caps
   * - Overflow (5 congestion iterations)
     - 1,415
     - 240
   * - Overflow outside the core
     - 945
     - 240
   * - Wire length
     - 5.44 m
     - 5.49 m
   * - Placed WNS
     - -0.011 ns
     - -0.034 ns

The overflow that remains comes from five ``hist_ctrl`` nets that run around
the east column.

Routing layers and tracks
-------------------------

Signals use Metal1 to Metal5, supplies TopMetal1 and TopMetal2. Metal1
carries the rails and the cell pins, so the router and the placer's congestion
estimate use Metal2 to Metal5. The platform's tracks miss the cell pins, so
the floorplan stage lays tracks at a 0.48 um pitch in x and 0.42 um in y on
Metal1 to Metal5, counted from the core origin.

Power grid
----------

The core ring stands in the 40 um between core and pad cells: 12 um wide
VDD and VSS rings on TopMetal1 (west and east) and TopMetal2 (south and
north), 4 um apart and 4 um from the core. Standard cells take their supply
from Metal1 rails along the rows. The macro stage cuts the rows 2 um short of
every macro at its sides, because a rail across a macro would short to the
macro's own Metal1. Above and below a macro the first row is cut too. A
mirrored row has its N-well along its lower edge and an upright row along its
upper edge, and such an edge within one row of a macro puts the two N-wells
closer than the 1.8 um of rule NW.b1 (two markers in run 10, along the
mirrored first rows above ``u_hist_b0_p0`` and ``u_hist_b0_p2``). A row that
holds placed cells is not cut, so no cell may be fixed in a first row. The
stage fails on a row that crosses or abuts a macro and on a row whose N-well
edge faces a macro within one row height. The second check finds both rows of
run 10 on its final database. TopMetal1 straps run north to south and
TopMetal2 straps east to west, 4 um wide at a 60 um pitch, and via stacks join
the rails to the TopMetal1 straps.

TopMetal1 runs north to south in this kit, parallel to the macros' Metal4
VDD!, VDDARRAY! and VSS! pins, so it cannot cross them. Over the macros the
TopMetal1 straps therefore stop, and the TopMetal2 straps cross every pin and
join it through a via stack. Metal5 then carries only the 2.8 x 4 um landing
pads of those stacks and stays free for signals over the macros.

The ring joins the pad ring's supply bus beside every pad cell of the west and
east sides. The pad cells of the north and south rows obstruct TopMetal1 up to
their inner edge, so the ring cannot reach them there, and the two north VDD
and VSS pads feed the ring through the pad ring bus. No core supply pad stands
on the south side, so the logic band is fed from the ring's south-west and
south-east corners and through the straps.

Scan and placement
------------------

The floorplan stage replaces every flip-flop by a scan flop before it sizes
the core, because ``scan_replace`` crashes on IHP once the power grid exists.
Until the chains are stitched, each scan input is looped from its own flop's
output and each scan enable joins ``scan_en``.

The spine is the only way from the band to the pin channels and the strip
above the stacks, and it has about 1,500 upright tracks on Metal2 and Metal4.
About 2,800 nets cross it just above the band. With the scan chains stitched
in band order the placed design routes globally without overflow (run 04).
Placement regions that kept the estimator and the history control in the
spine cut the crossing nets to about 640, but the spine region then became
too dense for its own wiring and the overflow rose, so they are not used.

A placement region that kept the front-end receiver and the FIFO that it
writes at the west end of the south edge, beside the fe pads, is not used
either. With it, global placement ended at a worst slack of -4.68 ns and a
total of -644 ns on the sign-off wires, against -1.91 ns and -8.4 ns without
it, and the placed design missed setup by 2.94 ns (run 12).

Placement runs timing-driven and routability-driven global placement at a
target density of 0.60, then ``repair_design``, legalization,
``repair_timing`` for setup and a second legalization. The timing repair
follows the first legalization on purpose. Before it, the repaired cells were
moved up to 240 um by legalization, and the worst slack fell from +0.01 ns to
-0.61 ns. After it, the largest move is 6 um.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth``
     - ORFS synthesis, ``build/flow/1_synth.odb`` and ``1_synth.v``
   * - ``make floorplan``, ``pads``, ``macros``, ``pdn``
     - ``build/flow/2_floorplan.odb`` to ``5_pdn.odb``
   * - ``make global_place``, ``place``
     - ``build/flow/6_1_global_place.odb`` and ``6_2_place.odb``, with the
       timing report and ``build/flow/reports/layout_place.png``
   * - ``make ci-flow``
     - every stage through global placement
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.tcl`` on ``6_2_place.odb``
   * - ``make early``, ``bench``, ``ci``
     - the sign-off runs of CI, the early run on ``7_scan.odb``
   * - ``make synth-report``, ``layout-image``
     - copy the cell count to ``runs/`` and the picture to ``doc/images/``

Each stage reads the database of the one before, so make restarts from the
stage whose script, settings or input changed. Settings live in
``flow/config.mk`` (libraries and synthesis) and ``flow/settings.mk`` (layout
stages). ``make openroad SCRIPT=file.tcl`` runs a script of your own with the
same settings.

Flow checks
-----------

The stages stop on the faults below. Each was seen to fail on the bad input
listed, which you can repeat with the command given.

.. list-table::
   :header-rows: 1

   * - Fault
     - Stage
     - Command with a bad input
   * - A constraint that matches nothing
     - every stage that reads the SDC
     - ``make openroad SCRIPT=flow/floorplan.tcl FLOW_SDC=tests/cases/flow_unmatched.sdc``
   * - An unconstrained endpoint (clock ports aside)
     - global placement
     - ``make openroad SCRIPT=flow/global_place.tcl FLOW_SDC=tests/cases/flow_clocks_only.sdc``
   * - Overlapping macros
     - macros
     - ``make openroad SCRIPT=flow/macros.tcl MACRO_HALO=-100``
   * - A macro outside the core
     - macros
     - ``make openroad SCRIPT=flow/macros.tcl MACRO_HALO=500``
   * - An unconnected supply pin
     - power grid, placement
     - ``make openroad SCRIPT=tests/cases/flow_open_supply.tcl``
   * - A flipped macro
     - ``make check-floorplan``
     - ``make openroad SCRIPT=tests/cases/flow_flipped_macro.tcl`` and then
       ``make check-floorplan CHECK_ODB=build/flow/cases/flipped_macro.odb``

``scripts/check_floorplan.tcl`` also holds the utilization at the floorplan
to within one point of 54%, the keep-outs, the side and order of every pad and
the direction of its bond pad terminal, the order, orientation, column and
spacing of every macro, the clock pad facing a gap of the west column, scan
flops in place of every flip-flop, the tracks and the supply layers, and the
routing settings against the specification's limits.
