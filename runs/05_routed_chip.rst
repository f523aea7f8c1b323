Routed chip and the first full sign-off run
===========================================

The global-route database of run 04 (first clock tree, flow of bff87f1) was
routed in detail, repaired by the ECO stage, filled and streamed to GDS with
the stages of 8386f93, and the sign-off command ran on it in full. It is the
first routed chip. It is not clean: detailed routing leaves markers in one
spot of the spine, and timing misses setup at the slow corner and hold on the
front-end inputs in shift mode.

Detailed routing
----------------

With the router's default of 64 iterations the markers fell from 58,968 after
the first iteration to 214 after the fifteenth and then stalled between 200
and 500 for several more, at about 6 minutes an iteration with one worker
busy. That run was stopped. The stage now ends after six iterations and one
antenna round, which took 1 h 25 min at 11 threads::

    iteration        0       1       2      3      4      5
    markers     58,968  40,280  38,177  5,694  2,994  1,928

The ECO stage's routing brought the rest from 2,009 to 888. The sign-off
checker then counts 342 markers and 88 shorts, nearly all between x = 1,300
and 1,400 um and y = 1,600 and 1,625 um, where the history pin channel
between the macro columns meets the spine. Many are signal wires against the
VDD and VSS straps there. Global routing with Metal2 and Metal3 derated by
0.45 and 0.30, or 0.65 and 0.50, did not end without overflow, so the flow
keeps the flat 10%.

ECO
---

The first ECO run stopped in the detailed router on slanted wires (DRT-1010),
which extraction in the same session had left. The stage now extracts in an
OpenROAD session of its own and only reads the SPEF. From
``11_eco_summary.txt``::

    Routed: setup -0.367 ns, hold -0.320 ns; after the ECO: setup -0.041 ns,
    hold -0.022 ns, 80 cells changed (slow corner setup, fast corner hold, extracted)

Sign-off
--------

``signoff run`` on ``final.odb`` and ``final.gds``, every check but drc and lvs
in one run with ``--record``, and drc and lvs in runs of their own. size,
equiv and gatesim first stopped because the working copy lacked
``1_synth.v`` and were run again with it.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, bench, coverage, mutants, gatesim (24 of 24), size, equiv,
       rtl, structure, crossings, placement, macros, grid, power, ir, corners,
       parasitics, sdc, exceptions, goals, record
   * - open
     - routing, antenna, slack, clocks, electrical, constrained, drc, lvs
   * - not applicable
     - frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func slow
     - -0.457 ns, 53 endpoints, worst in the lane 3 multiply-accumulate
   * - Hold, func fast
     - +0.028 ns
   * - Hold, shift slow
     - -1.745 ns, 13 front-end inputs to their first flops
   * - Power at 8.47 ns, typical corner
     - 59.6 mW, 28.4 mW of it in the clock network
   * - Static IR drop
     - 4.97 mV, 0.41% (limit 5%)
   * - Utilization
     - 57.3%
   * - Wire length
     - 4.63 m, 598,973 vias
   * - Router markers
     - 342, and 88 shorts
   * - Antenna
     - 4 nets over 200, worst 366

The shift-mode hold misses are the front-end inputs. In that mode the
front-end flops run on ``core_clk`` through their clock mux, while the inputs
keep their ``fe_clk`` budget, so the core clock's insertion appears as hold
slack. The setup misses follow from the extracted maximum RC, which the flow's
own extraction at nominal RC (-0.041 ns) does not see.

Own checks on the routed chip
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock report
     - FAIL, skew 0.892 ns (func slow), 1.042 ns (shift slow), 0.530 ns
       (func fast); insertion 2.721 ns, extracted parasitics
   * - Hold share
     - PASS, 398 cells, 0.55% of the standard-cell area
   * - Scan shift
     - SCAN PASS on ``final.v``; the broken chain gives SCAN FAIL
   * - Density deck on the filled GDS
     - FAIL, 11 markers in 3 rules: Metal2 at 31.1% against the minimum of
       35% (M2.j), M2Fil.h 7, M3Fil.h 3; every other layer within its limits

Not checked
-----------

The balanced tree of run 06 was not routed, so none of these figures shows
it. The hand-off views were written from this chip (LEF, both netlists, SPEF,
Liberty of each corner in a session of its own, SDC of each mode, and the pad
list of 66 pads), but none was read back or compared. ``make signoff`` was not
run from a clean checkout: the stages ran one by one in a copy of the
checkout.
