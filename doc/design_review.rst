Design review
=============

The plan was reviewed twice before design work, each time by reviewers who had
no part in it and who worked concrete cases through it. Every finding below
gave a failing case. The fix is part of :doc:`specification`, and the last
column names the testbench run (``+test=NAME``, see :doc:`verification`) or
the flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. At a list swap a handed-over path keeps its old tracked phase
       with a gain estimated two blocks earlier. At 4 Hz of Doppler the phase
       turns 46 degrees in a block and the loop locks 90 degrees off.
     - serious
     - A handed-over path keeps the angle of conj(g) e^(-jφ) across the swap,
       and other new paths advance by the channel's mean phase rate.
     - ``doppler``: constant 4 Hz across three swaps, decisions error-free
   * - R2. A front-end write and an estimator write-back to different history
       macros in one cycle share the single write data register.
     - serious
     - One history write a cycle across the field, estimator first, and
       front-end writes in the estimator's read cycles.
     - ``rmw``: front-end words at full rate during read-modify-write passes;
       assertion in ``hist_ctrl``
   * - R3. A path found at 255 that drifts past 256 reads samples that have
       not arrived, and an 8-bit delay wraps to 0.
     - serious
     - Symbol m is decided at sample 2m + 261, delays are signed with 16
       fraction bits and held within -1 to 260, and a path outside is retired.
     - ``drift``: a path drifting across 255 is retired
   * - R4. An SPI access waits a whole estimator iteration, and SPI writes to
       the active list can be lost between the tracker's read and write-back.
     - serious
     - SPI reaches memories by role, reads are posted with a ready bit, the
       estimator yields one cycle in 64, and SPI writes only the next list
       while no estimate runs.
     - ``memory``: posted reads during an estimate and across a swap, refused
       writes
   * - R5. FIFO words carry no block or pair mark, so after a soft reset in
       mid-block or a block of the wrong length the core never realigns.
     - serious
     - Words carry a first-of-block bit and their pair number, the core drops
       words until a first-of-block word, a wrong-length block is flagged and
       not estimated, and either soft reset clears both FIFO pointers.
     - ``fe_errors``: each soft reset in mid-block, 500- and 520-sample
       blocks
   * - R6. A synchronizer on a clock that runs only during transfers loses
       the first two bits of the first frame after reset.
     - serious
     - The SPI shift logic is cleared while ``rst_n`` is low or ``spi_cs_n``
       is high and released by the falling ``spi_cs_n``. Only the core side
       has synchronizers.
     - ``spi``: a register write in the first frame after each reset
   * - R7. The path lists hold random words after power-up, so the tracker
       runs random paths during training and some are handed over.
     - serious
     - A valid bit per path in flip-flops, cleared by every reset and by
       training, set by the estimator; no handover at the first swap after
       training.
     - ``training``: start-up from garbage list contents; four-state reset
       simulation
   * - R8. The SRAM clock schedule left out the macros' internal clock delay
       of about 1.0 ns at the slow corner.
     - serious
     - The SRAM clock pins hang on a tap about 1.0 ns ahead of the flop mean,
       and the skew report adds the internal delay of each corner.
     - clock report in both modes and corners (first full pass)
   * - R9. With no full-adder cell a lane with four multipliers exceeds 4,000
       cells, and the pass count assumed that ``LANES`` divides 128.
     - serious
     - QPSK products by addition and subtraction, one multiplier per lane
       used over several cycles, ceil(128 / ``LANES``) passes per parity, and
       ``LANES`` set from the first synthesis.
     - first synthesis, cells per unit (``runs/synth_cells.rst``)
   * - R10. In shift mode the multiplexed ``fe_clk`` and ``spi_sck`` domains
       arrive about 1 ns late.
     - serious
     - Each ``clk_mux`` takes ``core_clk`` from an early trunk tap, and
       shift-mode skew is reported separately.
     - clock report in shift mode (first full pass)
   * - The pass overhead of loading the symbol shift register was left out.
     - minor
     - A pass costs 256 + ``LANES`` cycles: 836,000 cycles at 8 lanes.
     - ``workload``: ``estimate_cycles``
   * - The decided-symbol buffer was missing from the cell budget.
     - minor
     - Budgeted at about 1,500 cells.
     - first synthesis
   * - Eight fraction bits of delay lose slow drift.
     - minor
     - Delays carry 16 fraction bits.
     - ``drift``
   * - Metal5 straps over the macros broke the rule that power uses the two
       top metals.
     - minor
     - Straps on the two top metals join the macros' Metal4 supply pins
       through via stacks. The pins run north to south, parallel to the
       TopMetal1 straps, so the east-to-west TopMetal2 straps cross them.
     - power grid stage, ``check-floorplan``
   * - The 30 mA output pad is no faster into 10 pF and loads the single
       south I/O supply pair.
     - minor
     - Every output uses ``sg13g2_IOPadOut16mA``.
     - chip top, output timing
   * - In shift mode the ``spi_cs_n`` clear holds the SPI flip-flops clear.
     - minor
     - ``test_mode`` holds off the clear.
     - scan shift simulation (first full pass)
   * - The ``core_clk`` pad faces a history macro in the west column.
     - minor
     - The west stack is placed so that a pin channel or halo faces the pad.
     - ``check-floorplan``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1. One set of 96 valid bits serves both lists. A random active entry
       retired after the estimator has written the same path index kills the
       new path for a whole block.
     - serious
     - 96 valid bits per list that change role with it. The estimator sets
       only next-list bits and retirement clears only active-list bits.
     - ``training`` (valid bits per list), ``drift``
   * - 2. A path at delay 0 is retired by its first negative correction, and
       the link does not recover without new training.
     - serious
     - Tracked delays may go down to -1.0. Symbol 256k + 257 still reads only
       block k + 1, so the bank release time is unchanged.
     - ``drift``: a path at delay 0 drifting slightly negative stays valid
   * - 3. Handover matches both a direct path and its inverted reflection to
       one active path, so the matched filter cancels the channel.
     - serious
     - One-to-one matching, smallest distance first, with a stated tie rule.
       Unmatched paths start from their own estimated phase plus the
       channel's mean advance.
     - ``handover``
   * - 4. "Next block boundary" is undefined, and one reading leaves no known
       symbols to lock the phase before decisions take over.
     - serious
     - The swap happens at the first word of block k + 2, before the next
       symbol, and the tracker uses PN symbols as decisions until training
       ends, which leaves 130 known symbols.
     - ``doppler``, ``workload``
   * - 5. ``rst_n`` released during an SPI frame starts decoding in mid-frame
       and can write a wrong register.
     - serious
     - After ``rst_n`` the core ignores SPI requests until its synchronizer
       has seen ``spi_cs_n`` high. That synchronizer runs during reset.
     - ``spi``: reset released in mid-frame, frame 40 ns after reset
   * - 6. An early ``fe_frame`` starts block k + 2 in the bank that the
       estimate of block k still reads and writes.
     - serious
     - The first word of a block aborts a running estimate and discards its
       list, after every triggered symbol has finished.
     - ``fe_errors``: early ``fe_frame`` during an estimate

Release 2.0 review
------------------

The release 2.0 plan was reviewed before its RTL was written (findings D1 to
D5). Once the RTL was drafted, the changed specification was reviewed again by
a reviewer who had no part in the change and read only the requirements and
the specification (findings R2.1 to R2.11). Each fix is in the
specification. The RTL needed no change for them, because it already behaved
as R2.1, R2.2, R2.4 and R2.9 now state.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1. A serial handover match, one compare a cycle, takes about 650
       cycles a channel, so a full swap (8 channels, 12 new and 12 active
       paths, all matched) grows from 3,457 to about 8,030 cycles against the
       4,000 that the cases allow.
     - serious
     - The match stays parallel, and the path-list control is not counted on
       for area.
     - ``jialing_timing_tb``, ``test=full_lists``: swap 3,482 cycles (run
       ``16``)
   * - D2. The cases pace each symbol at 200 + 120V core cycles (11,720 at 96
       paths), not at the top rate's 14,750. Replayed at 122 cycles a path,
       ``doppler8`` gives 3 symbol overruns and ``small`` 1.
     - serious
     - 200 + 120V cycles a symbol and 4,000 cycles a swap are fixed bounds of
       every derivative.
     - ``jialing_timing_tb``: tracker 9,175 cycles at 96 paths (run ``16``)
   * - D3. The causes first named (a serial tracker and match, copied
       path-list state) reach about 3,500 cells, not the 18,000 sought: the
       decided-symbol buffer alone is 1,033 flip-flops that no list holds.
     - serious
     - Clock gating of register banks, which removes an enable multiplexer
       for each gated flip-flop, with targets checked by a second count and
       the outline computed after the first synthesis.
     - Run ``15``: cells per unit and kind, flip-flops with load shares
   * - D4. With the stack placed so that a pin channel faces the
       ``core_clk`` pad at mid-height, the logic band on a die about 2,705 um
       tall is near 665 um, not 540 um. Forcing 540 um puts the pad opposite
       a history macro.
     - minor
     - The pad-facing channel stays and the band's depth is not quoted.
     - ``make check-floorplan`` on run ``16``'s placement
   * - D5. 7,888 flip-flops, 4,176 of them in 116 banks of 8 or more under one
       enable, leave at best about 58,700 cells and 50.5 mW when only the
       banks outside the unit gates are gated, against first targets of
       58,000 cells and 46 mW.
     - serious
     - Targets of 60,000 cells and 50 mW, with the banks inside the gated
       units gated too, and load shares measured before the RTL.
     - Run ``15`` (estimate 43.1 mW, 56,600 to 59,400 cells); run ``16``
       (55,820 cells)
   * - R2.1. The PN seed load, the training fill and the decided-symbol
       buffer's gate all stand below the tracker's gate, which the
       specification opened only while a symbol is processed. Training with
       no symbol in progress would then load no seed and write no slot.
     - serious as written
     - The tracker's gate is open during the training fill too (the tracker's
       ``FILL`` state), which the specification now states.
     - ``training``, ``resets`` and every case: the PN symbols and decisions
       match the model
   * - R2.2. A gate that loads ``out_data`` and ``out_valid`` only when a
       byte is to be sent never loads ``out_valid`` low after the second
       byte, so the board takes a third byte.
     - serious as written
     - The gate also opens on a falling ``out_clk`` while ``out_valid`` is
       high, so ``out_valid`` falls after the second byte. Stated in the
       gate table.
     - ``workload`` and every case: the output monitor checks two bytes a
       symbol
   * - R2.3. The 50 mW target is met only with sign-off's per-instance
       clock-pin energy (43.3 fJ a cycle). With the Liberty's hold-state
       tables (21.1 fJ) the estimate is 51.4 mW.
     - serious (a limit not shown)
     - The specification names the basis of the estimate and leaves the
       target to the measurement on the routed chip.
     - Sign-off's power check on the full pass
   * - R2.4. "The reset of its domain" does not say which reset opens a gate.
       Opened by ``CORE_SRST``, the register banks would load their inputs
       and lose the state that they must keep.
     - minor
     - Each gate opens on its own bank's reset, which the specification now
       names per unit. The registers take ``rst_n`` alone, and ``fe_rx`` does
       not take ``CORE_SRST``.
     - ``fe_errors``: ``EST_CFG`` reads back unchanged after ``CORE_SRST`` in
       mid-block
   * - R2.5. At one multiplexer cell a gated flip-flop, the saving cannot
       exceed the 4,107 flip-flops in bank gates that lose their select, so
       the estimate of 4,000 to 6,800 cells and the lower bound of 56,600
       cannot hold.
     - minor
     - An enable multiplexer takes 1.7 cells a flip-flop on average (7,820
       cells for 4,681 flip-flops in run ``15``), which the specification now
       says.
     - Run ``16``: 55,820 logic cells
   * - R2.6. "Every enable is built from reset flip-flops and ports" is not
       true of the handover's closer pair, the tap search's previous metric
       and the history control's gates, which compare memory or FIFO data.
     - minor
     - The specification names these enables and when they can be unknown
       in a four-state simulation.
     - ``make reset-x``: 135 gate enables known after reset
   * - R2.7. ``sg13g2_slgcp_1`` drives at most 0.3 pF, so a gate cannot sit
       one level above the leaf buffers of a 1,024-flip-flop bank, and the
       twice-gated sinks get more insertion.
     - minor
     - The specification buffers each gate's output within the cell's limits
       and names the cascaded sinks as the deepest.
     - The own clock report on the full pass (skew and insertion in both
       modes)
   * - R2.8. The budgets give no skew, insertion or hold-buffer figure for
       release 2.0, although shift-mode skew had 43 ps of room.
     - minor
     - Rows for skew, insertion and hold buffers added to the budgets.
     - The own clock report and hold share on the full pass
   * - R2.9. The tap-sum step's load condition omits the abort, so its state
       on an abort is undefined.
     - minor
     - The step is left on an abort and loaded again at the next start, as in
       release 1.1. Stated in the gate table.
     - ``fe_errors``: an early block aborts the estimate, and the next
       estimate's list matches the model
   * - R2.10. The extra path-list read of each path meets host writes to the
       active list between the tracker's two reads of a word.
     - no fault
     - Host writes to the active list are refused (see the interface's
       table of requests that meet), and host reads of it take cycles that
       the tracker leaves free.
     - ``memory``
   * - R2.11. The specification does not say whether release 2.0 is an ECO
       of release 1.0 or a new build, nor whether its targets join the
       sign-off configuration.
     - minor
     - Release 2.0 is a new build with its own outline, whose die area joins
       the design's sign-off configuration as a goal.
     - ``signoff/jialing_chip.toml``
