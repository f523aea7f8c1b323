Release run with the antenna repair on the written database
===========================================================

This run builds release 2.0's final stage and everything after it on commit
7afde3e. The build folder of run ``30`` (da61c4a) was copied to a new folder
beside a clean clone of 7afde3e, and ``make -k -j4 signoff`` ran at 14
threads from 04:15 UTC. Every stage stamp up to the ECO matched, because no
file that those stages read changed after da61c4a, so make ran the final
stage and everything after it from run ``30``'s ECO database. Against run
``31`` (6093573), 7afde3e adds ``flow/final_antennas.tcl``: after the router
rounds, the written database is checked for antenna violations in a session
of its own, repaired with diodes where a net breaks a rule, and the rounds
run again. A full rebuild from the RTL on 7afde3e was not run.

A clean clone of 550d8fa, whose flow files are those of 7afde3e, passed CI
(``.ci/run``, empty HOME) beside this run: 7 of 7 steps in 1,745 s.

Final stage
-----------

Up to the sixth router round the stage's log repeats run ``31``'s line for
line (5,476 lines), apart from folder names and the lines of times and
memory, at the same thread count: the mirrored root buffer, both windows,
and rounds of 24, 19, 8, 4, 2 and 0 markers. Then:

.. code-block:: text

   Final: round 6, 0 router markers in a new session
   Final antennas: 1 nets break an antenna rule on final.odb
   Final antennas: pass 1, 0 nets left
   Final: antenna pass 1, 1 nets broke an antenna rule, 0 left
   Final: round 1, 0 router markers in a new session
   Final antennas: 0 nets break an antenna rule on final.odb
   Final: antenna pass 2, 0 nets broke an antenna rule, 0 left

The one net was run ``31``'s ``u_core/spi_h_rdata[55]`` (Metal4 ratio
266.51), and ``repair_antennas`` gave it one diode. The stage ended at
05:46 UTC.

Own checks
----------

.. code-block:: text

   CLOCK REPORT PASS
   HOLD SHARE PASS      648 cells, 10,581.6 um2 of 1,146,595.6 um2, 0.92% (limit 8.0%)
   SIGNAL LAYERS PASS
   ROUTER CHECK PASS
   SCAN PASS: 4 chains, every bit arrived after exactly its chain's flop count (1932, 1932, 1931, 1931)
   RESET X PASS: 435 control signals known from the release of rst_n on

Each bad-input twin failed as it must: ``route-check-wide`` (606 markers),
``scan-shift-broken`` (1 of 4 chains wrong) and ``reset-x-noreset`` (294 of
435 unknown).

The clock report of the final database, at the SDC's 5% derates with
common-path pessimism removed, each SRAM counted with its sampling delay:

.. code-block:: text

   mode  corner clock    flops sram  early   mean   late   skew nominal insert  result
   func  slow core_clk  7048   10  2.704  3.078  3.238  0.515  0.238  3.238  ok
   func  fast core_clk  7048   10  1.062  1.326  1.411  0.343  0.226  1.411  ok
   shift slow core_clk  7726   10  2.704  3.081  3.294  0.575  0.291  3.294  ok
   shift fast core_clk  7726   10  1.062  1.320  1.411  0.343  0.226  1.411  ok
   shift slow worst pair: late u_core/u_fe_fifo/g_word[3].word[65]$_DFF_P_/CLK,
              early u_core/u_tracker/u_phase_rot/z_i[13]$_DFF_P_/CLK, parting at u_pad_core_clk/p2c

Sign-off groups
---------------

``signoff run signoff/jialing_chip.toml --only ... --record --out
build/signoff/full`` (signoff 1.6d) on the final database:

.. code-block:: text

   SIGNOFF PARTIAL jialing_chip (not signed off): 26 passed; open: routing;
   not applicable: frozen, rebuilt, levels, faults, record; not run: drc, lvs

Routing is open on ``top_layer`` alone, the 38 signal bond pads on
TopMetal2 of the ``tool:`` row; its ``rules``, ``shorts``, ``opens`` and
``inside`` items pass. Figures from its ``report.json``:

.. code-block:: text

   setup slack   func slow +0.063 ns, typ +3.270, fast +4.401; shift slow +16.586
   hold slack    func fast +0.031 ns, shift fast +0.031 ns
   antenna       0 nets break an antenna rule
   power         40.51 mW (clock 17.67, sequential 12.25, combinational 4.03, macros 5.61, pads 0.94)
   IR drop       0.215% (2.58 mV)
   utilisation   58.17%, 75,987 placed cells, 55,504 logic cells, 7,726 registers
   wire length   4,418,290 um, 548,032 vias, router_violations 0
   bench         estimate 1,631,136 cycles; 130.44 s of RTL simulation, 333 s for the group
   coverage      99.23% of lines, 98.07% of branches
   mutants       90% (27 of 30), control 80% (16 of 20)

The group ran beside the other parts of ``make -k -j4`` and the last part of
the CI run above, on the same machine; run ``30`` gave 74 s of simulation.

The picture ``doc/images/chip_2_0.png`` is drawn from this run's
``build/flow/final.gds`` by the rule of ``make chip-image``.

Decks and views
---------------

.. code-block:: text

   PASS  lvs          24 of 24 items passed, 2221 s
   PASS  drc          3 of 3 items passed, 3683 s
   strict antenna: read 0 markers in 0 of 31 categories; PASS, 0 places over the limit
   Density of build/flow/final.gds, kit density deck: No density rule is broken (Metal2 38.01%)
   VIEWS READBACK PASS

The drc run notes 926 markers inside black boxes, where a bond pad meets
its I/O cell, which it does not count; runs ``13`` and ``30`` recorded the
same 926. The strict antenna deck's three generated cases and the truncated
views' readback failed or passed as each must.

``make`` ended at 07:35 UTC with exit 0.
