Final stage with a mirrored root buffer at the clock pad
========================================================

This run repeats release 2.0's final stage on commit 6093573, from run
``30``'s ECO database. The build folder of run ``30`` (da61c4a) was copied
to a new folder beside a clean clone of 6093573, and ``make -k -j4 signoff``
ran at 14 threads from 02:46 UTC. Every stage stamp up to the ECO matched,
so make ran the final stage and everything after it. Two commits changed
the final stage since da61c4a:

* a296110 mirrors a root buffer on a clock pad's net in place where that
  leaves its input pin more room from the next cell's pins, and routes the
  nets on it again;
* 6093573 lets the router rounds in new sessions run eight times instead of
  four.

Final stage
-----------

.. code-block:: text

   Final: free_clk_root_delay_195 mirrored to R180 on pad net core_clk_core, room at its pin 1.425 um, was 0.930 um
   Final: wires of 2 nets on mirrored cells removed
   Final: 8 router markers, wires of 297 nets within 15 um rerouted
   Final: 5 router markers left
   Final: 5 router markers, wires of 344 nets within 30 um rerouted
   Final: 5 router markers left
   Final: round 1, 24 router markers in a new session
   Final: round 2, 19 router markers in a new session
   Final: round 3, 8 router markers in a new session
   Final: round 4, 4 router markers in a new session
   Final: round 5, 2 router markers in a new session
   Final: round 6, 0 router markers in a new session

Round 4's four markers and round 5's two lay at the input pin of another
root buffer on ``core_clk_core``, ``u_core/u_mp_est/lane_clk_tap_root_delay_193``,
between the pad's net and the nets of ``sram_clk_u_plist_0_root_delay_209``
and ``u_hist_p2_capture_root_delay_155``. The stage ended at 03:45 UTC.

The 30 um window's route in the stage's own session left one antenna
violation, which the stage's ``repair_antennas`` (2 diodes) and second route
did not clear; the router rounds route without an antenna check, and every
round's report lists the same net:

.. code-block:: text

   Net: u_core/spi_h_rdata\[55\]
     Pin:   u_core/u_cfg_regs/_2085_/A0 (sg13g2_mux2_1)
       Layer: Metal4  Cumulative area ratio: 266.51  Required ratio: 200.00 (Cumulative area) (VIOLATED)

The net runs 378 um from ``u_core/u_hist_ctrl/_3658_`` down to the gate, on
Metal4 up to the last via.

Checks
------

The own checks on the final database:

.. code-block:: text

   ROUTER CHECK PASS
   CLOCK REPORT PASS
   HOLD SHARE PASS
   SIGNAL LAYERS PASS
   SCAN PASS: 4 chains, every bit arrived after exactly its chain's flop count
   RESET X PASS: 435 control signals known from the release of rst_n on

``signoff run ... --out build/signoff/full`` (signoff 1.6d):

.. code-block:: text

   SIGNOFF FAIL jialing_chip (not signed off): 25 passed; failed: antenna; open: routing;
   not applicable: frozen, rebuilt, levels, faults, record; not run: drc, lvs

   antenna  1 nets break an antenna rule: u_core/spi_h_rdata[55] on Metal4 at
            u_core/u_cfg_regs/_2085_/A0 (ratio 266.51, at most 200.00)
   setup slack   func slow +0.063 ns; hold slack func fast +0.031 ns, shift fast +0.031 ns
   power         40.51 mW; IR drop 0.215%; utilisation 58.17%, 75,986 placed cells
   router_violations 0

The run was stopped at 04:14 UTC during the GDS fill, before drc and lvs,
because its final database breaks the antenna rule. The next commit, 7afde3e,
repairs antennas on the written database in a session of its own and runs
the router rounds again after it (run ``32``).
