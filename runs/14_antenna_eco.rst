Release 1.1, antenna ECO
========================

This run rebuilt release 1.0 in a clean clone with an empty build folder at 8
threads, ran the metal-only antenna ECO of release 1.1 on its final database,
and judged both. The clone was made at 062b298, whose flow files are those of
release 1.0 (e44202d), and built release 1.0 to its GDS. Commit e50b529,
which adds the ECO and changes no frozen file, was then pulled into the same
clone, so every stamp of release 1.0 stayed as it was, and ``make -k -j4
signoff`` ran there. ``signoff run signoff/jialing_chip_eco1.toml --release``
ran once beside it, as soon as the ECO's GDS existed. Release 1.0's sign-off
figures came out as recorded for run 13 (setup +0.030967 ns, hold
+0.025963 ns, 68,317 cells at synthesis), and the ECO's DEF equals that of
the trial on the same database.

Cause
-----

The strict copy of the PDK's antenna deck, which gives a diode credit only at
the layers that join it, found six nets over the ratio of 200 on release
1.0's GDS (``build/eco/reports/strict_antenna_bad.rpt``):

.. list-table::
   :header-rows: 1

   * - Rule
     - Ratio
     - Gate
     - Net
   * - Ant.b_Metal3
     - 260.87
     - ``u_hist_b1_p2/u_macro/A_ADDR[5]``
     - ``u_hist_b1_p2/net35477``
   * - Ant.b_Metal3
     - 203.63
     - ``u_hist_b0_p2/u_macro/A_DIN[12]``
     - ``u_hist_ctrl/net35244``
   * - Ant.b_Metal2
     - 203.35
     - ``u_plist_0/u_macro/A_DIN[25]``
     - ``u_plist_0/net31668``
   * - Ant.b_Metal4
     - 200.30
     - ``u_hist_b1_p2/u_macro/A_ADDR[4]``
     - ``u_hist_b1_p2/net35240``
   * - Ant.b_Metal4
     - 200.22
     - ``u_lane[1]/u_cmac/_4052_/A1``
     - ``u_cmac/net34707``
   * - Ant.b_Metal3
     - 200.21
     - ``u_hist_ctrl/mem_addr[51]$_DFF_PN0_/D``
     - ``u_hist_ctrl/net26485``

Four are SRAM inputs. The SRAM abstracts give each input its gate area, and
the macro's GDS has the same (0.20085 um2 on ``A_ADDR[5]``), but
``check_antennas`` leaves out the wires inside the macro. On ``A_ADDR[5]``
those are 14.18 um2 of Metal2 and Metal1, a ratio of 70.6 (``eco/gate_areas.py``).
``check_antennas`` read the outer wires at 190.3, and the deck read 190.3 +
70.6 = 260.9. The net runs 240 um on Metal3 from the SRAM pin to the repeater
``wire35478`` that placement's long-wire repair inserted, and the router
joined the repeater's output only from Metal4, so the Metal3 run had no
diode at its own level. The two standard cell gates are at 200.2, where
``check_antennas`` read just under 200. Note that the PDK's deck as shipped
passes all six, because it takes any diffusion on a net as its diode.

Fix
---

The ECO gives every SRAM input the gate area that leaves its outer wires the
share of the limits that the inner wires leave, and checks every gate 2%
below its area. ``check_antennas`` then listed 13 nets:

.. code-block:: text

   Antenna ECO: 764 inputs take their effective gate area
   Antenna ECO: 13 nets over the limits: fe_data_core[4] ... u_hist_b1_p2/net35477 u_hist_ctrl/net35835
   Antenna ECO: u_core/u_hist_ctrl/u_hist_b1_p2/net35477 gets 1 jumpers at u_core/u_hist_ctrl/u_hist_b1_p2/u_macro/A_ADDR[5]
   Antenna ECO: 0 nets over the limits after routing:
   route_changes: 0 cells added, removed, moved or changed
   route_changes: 114 nets with other wires

Each of the 13 nets lost its wires and its guides on Metal2 to Metal4 within
two gcells of the gate. The gate got a guide stack up to Metal5, and Metal5
guides marked as jumpers bridged the gap to the old route. The detailed router
went from 296 markers to none. It rerouted 114 nets: the 13, 17 clock nets
that any router pass on this database respaces (44 markers at the clock wires'
double spacing beside VDD and VSS shapes, which the release's own last pass
had not reported), and neighbours of the jumpers. Wires changed on Metal1 to
Metal5 and Via1 to Via4. TopMetal1, TopMetal2 and their vias are unchanged.

Trials on the same database came first, in a scratch folder. A trial with
the four SRAM nets alone, without the margin and with a gap of one gcell,
rerouted 22 nets, passed sign-off's frozen, slack, electrical and clocks
groups, and the strict deck on its GDS found only the two standard cell gates
at 200.2. With the margin, a gap of one gcell and unmarked jumpers left 4 of
the 13 nets over the limits. Two gcells and unmarked jumpers left one
(``net34707``, its long Metal3 wire joined to the gate off the guides) with 32
nets rerouted, and a second round that marked that net's jumpers alone left
it over the limits as well.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 13 database, rebuilt)
     - Release 1.1 (ECO)
   * - Strict antenna deck, worst ratio
     - 260.87, 6 nets over 200
     - no marker, 0 nets over 200
   * - Setup slack, func at slow (ns)
     - +0.0310
     - +0.0308
   * - Hold slack at fast (ns)
     - +0.0260
     - +0.0260
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - Nets rerouted
     - 
     - 114
   * - Router markers
     - 0
     - 0

.. list-table:: Slack before and after the ECO (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, release 1.0
     - Setup, release 1.1
     - Hold, release 1.0
     - Hold, release 1.1
   * - ``func``
     - slow
     - +0.031
     - +0.031
     - +0.210
     - +0.211
   * - ``func``
     - typical
     - +3.287
     - +3.284
     - +0.107
     - +0.108
   * - ``func``
     - fast
     - +4.130
     - +4.124
     - +0.026
     - +0.026
   * - ``shift``
     - slow
     - +16.113
     - +16.113
     - +0.210
     - +0.211
   * - ``shift``
     - typical
     - +17.216
     - +17.216
     - +0.107
     - +0.108
   * - ``shift``
     - fast
     - +17.896
     - +17.896
     - +0.026
     - +0.026

The worst setup path moved by 0.2 ps and the worst hold path by 0.1 ps. The
clock report is unchanged to the picosecond (core-clock skew 0.452 ns in
``func`` and 0.557 ns in ``shift`` at slow, insertion 2.932 ns), and power
(61.39 mW) and static IR drop (0.39%) are as in release 1.0.

Sign-off
--------

``make -k -j4 signoff`` ran from 13:33 UTC, and ended with exit 0 at 15:24 UTC.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - Release 1.0, every group but the decks
     - ``SIGNOFF PARTIAL``, 27 passed, routing open on the ``top_layer``
       ``tool:`` row only
   * - Release 1.1, every group but the decks
     - ``SIGNOFF PARTIAL``, 27 passed, routing open on the ``top_layer``
       ``tool:`` row only; ``frozen`` 11 of 11, ``goals`` with
       ``cells_added``, ``cells_removed``, ``cells_moved`` and
       ``cells_resized`` at 0 and ``nets_rerouted`` = 114
   * - Release 1.1, drc
     - PASS, no marker, 3 of 3 items (3,368 s)
   * - Release 1.1, lvs
     - PASS, 25 of 25 items (2,672 s)
   * - Release 1.1, own checks
     - clock report, hold share (0.27%, 204 cells), signal layers, scan shift
       (4 chains), four-state reset: PASS; each bad input failed
   * - Release 1.1, fill density
     - no rule broken, Metal2 at 35.82% the closest
   * - Release 1.1, views
     - built from the ECO's database and GDS, ``VIEWS READBACK PASS``; the
       truncated abstract failed the readback
   * - Strict antenna deck, release 1.1's GDS
     - PASS, no marker (2,005 s at 4 threads)
   * - Strict antenna deck, release 1.0's GDS
     - fails as it must: 6 nets over 200, worst 260.87 (2,842 s)

``signoff run signoff/jialing_chip_eco1.toml --release -j 4`` started at
14:28 UTC, once the ECO's GDS was written, and ended at 15:26 UTC. Its only failing item is ``top_layer``, which stands
as a ``tool:`` row and so fails under the release bars. Its drc left out the
kit's extra rules, as it does for a release of over 10,000 cells, and passed
in 1,751 s. Its lvs passed 25 of 25 items in 3,446 s.

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1348 s
           fail top_layer: 38 nets above Metal5: core_clk on TopMetal2 at 105.000 1567.000 um, ...
   PASS  drc          3 of 3 items passed, 1751 s
   PASS  lvs          25 of 25 items passed, 3446 s
   SIGNOFF FAIL jialing_chip-eco1 (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

Not run
-------

- Release 1.0's decks, views and own checks were not run again in this run,
  as planned. Its drc and lvs results are those of run 13.
- The bench took 53.9 s in release 1.0's sign-off run, 85.8 s in the ECO's
  and 76.1 s in CI on e50b529, each beside other runs, against the 40 s of
  the specification. It was not timed on a machine without other load.
- ``createDefaultAntennaModel`` gives each input a new antenna model, so the
  ECO's database holds the effective gate areas. Whether it keeps the
  ``ANTENNAMAXAREACAR`` values of the kit's abstracts for those pins was not
  checked. Sign-off's antenna check judged the ECO's database with them.
- The jumpers were judged by ``check_antennas`` and the strict deck only.
  No picture of them was drawn.
- The 17 clock nets that the router respaced were judged by sign-off's clock,
  slack and electrical groups and by the clock report, all of which passed
  with the same skew and insertion to the picosecond. Their NDR markers in
  release 1.0 were not looked into further.
- The cause, no diode beside the SRAM inputs before global routing, is not
  fixed in the flow, because release 1.0's flow files are frozen here.
