Verification
============

The top-level testbench ``jialing_tb`` drives ``jialing_chip`` at its pins
only, as the board and the host do. It is written from :doc:`specification`
and :doc:`interface`, never looks inside the design, and checks itself. A run
stops at the first error with ``BENCH FAIL`` and the reason, and otherwise
ends with ``BENCH PASS``.

Testbench
---------

The bench contains four modules, one per file in ``tb/``.

.. list-table::
   :header-rows: 1

   * - Module
     - Role
   * - ``jialing_tb``
     - clocks, reset, the runs, the model cases and every check
   * - ``spi_host``
     - mode 0 frames with an 80 ns ``spi_sck``, cut after any number of
       edges if asked
   * - ``fe_driver``
     - front-end bytes, idle cycles and stray ``fe_frame`` pulses, each
       changing 30 ns after the rising ``fe_clk`` edge
   * - ``out_monitor``
     - output bus timing and the capture of soft symbols

``core_clk`` runs at the period given by ``+period_ns`` (8.47 ns unless you
give another), ``fe_clk`` runs at 122.07 ns all the time, and ``spi_sck``
toggles only inside frames. ``test_mode``, ``scan_en`` and ``scan_in`` stay
0, except at the end of ``resets``, which raises ``test_mode`` once. The SPI host holds ``spi_cs_n`` low 80 ns past the last rising edge and
high for exactly 100 ns between frames, so every frame also tests the
shortest select reset.

You select a run with ``+test=NAME`` and may change its random traffic with
``+seed=N`` (1 unless given). Every run has a watchdog of 300 ms of simulated
time. Progress lines carry the simulated time in microseconds.

The bench needs no file except the model cases, and it writes none. You run
it from the project root because it reads ``tests/cases/<case>/`` by relative
path. The sign-off command builds and runs it on the RTL and on the netlists,
with the runs listed in ``design.json``. For a build by hand, Verilator needs
models of the pad cells, ``sg13g2_slgcp_1``, ``sg13g2_mux2_2`` and the two
SRAM macros (the PDK's behavioural SRAM model with ``FUNCTIONAL`` defined).

Model cases
-----------

``model/gen_cases.py`` writes each case with the reference model: the
configuration (``cfg.hex``), the front-end stream with its pacing
(``fe.hex``), the expected soft symbols (``soft.hex``) and the transmitted
symbols (``tx.hex``). A case run proceeds as follows:

#. ``PN_SEED``, ``EST_CFG``, ``OUT_SHIFT`` and ``CTRL`` are written, with
   ``CTRL.TRAIN`` set, and the sticky status bits are cleared.
#. The stream is sent while ``STATUS`` is read every 20 us. The first time
   ``LIST_READY`` is seen, ``EST_CYCLES`` is read.
#. Every symbol on the output bus is compared with ``soft.hex``, and from the
   case's stated index the sign of each soft value is compared with
   ``tx.hex``. The bench waits up to 3 ms for the last symbols and then two
   tracker bounds, 2 x (200 + 120 V) core cycles with V the valid paths of
   the configuration, for any extra one.
#. ``STATUS`` must show no ``FE_OVERFLOW``, ``BAD_BLOCK``, ``EST_ABORT`` or
   ``SYM_OVERRUN``, ``BLOCK_COUNT`` must equal the blocks sent, and
   ``ACT_VALID`` must equal the case's value where it gives one.

The tap words, valid bit included, live in the path list SRAMs, which no
reset clears. The bench leaves them as they are, because taps count only while
a path of the active list is valid, and the estimator writes all 16 tap words
of its list before that list becomes active. A random start therefore cannot
change the soft values of the first 382 symbols. Training is requested after
``PN_SEED`` is written because the specification does not say whether the
seed is loaded when training starts or at the first block.

The idle cycles in ``fe.hex`` follow the pacing rules of :doc:`model`, which
give an estimate 1.15 times its cycle budget before the next block. Once
``LIST_READY`` shows that the estimate is done, the bench sends the rest of the
block with only the tracker's share of each gap, (200 + 120 V) / 2 core cycles
a sample time with V the valid paths in ``ACT_VALID``. The first sample time
of the next block keeps its own gap. Until ``LIST_READY`` is seen the stream
is exactly as written, so an estimate that overran its window would still be
aborted. Only ``workload`` and ``small`` have gaps of that kind, and
``workload`` gains about 2 ms of simulated time.

A soft value of 0 has no sign, so it passes the sign check either way. While
fewer than 501 symbols have left the bus, ``TRAINING`` must be set, and from
513 symbols on it must be clear.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ``out_clk`` period of 16 core cycles, high for 8
     - output bus
   * - ``out_data`` and ``out_valid`` change only with the falling
       ``out_clk`` edge, so they are stable around every rising edge
     - output bus
   * - every symbol is two bytes on consecutive ``out_clk`` cycles, and
       ``out_valid`` and ``out_data`` are never unknown while sampled
     - output bus
   * - ``scan_out`` is 0
     - scan, functional mode
   * - bits 31:16 of every SPI frame read 0
     - SPI
   * - ``irq`` stays low while ``IRQ_MASK`` is 0 (case runs)
     - registers

The output checks start 1 us after a reset has been released and pause
around every reset of the output, so a random start state is never judged.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Run
     - Checks
     - Covers
   * - ``workload``
     - The workload case at the top symbol rate with all 96 paths, compared
       exactly. Prints ``FIGURE estimate_cycles N`` from ``EST_CYCLES`` after
       the first estimate.
     - throughput, the estimate goal, second review 4, the pass overhead
   * - ``spi``
     - Reset value of all 128 addresses. Write masks of every RW register,
       read-only registers and unlisted addresses ignore writes. ``CTRL``
       bits, ``TRAIN`` and ``COMMIT`` read 0. ``REFUSED``, ``SWAP`` and
       ``BAD_BLOCK`` with W1C and ``irq``. Next-list writes and reads,
       refused writes to the active list and both history banks, posted
       reads of every role, history contents after a block start. A frame
       cut by ``spi_cs_n`` writes nothing. The first write after each soft
       reset, a frame 40 ns after a 100 ns ``rst_n``, a frame during
       ``rst_n`` and one with ``rst_n`` released in mid-frame are checked.
       Two host lists are swapped in one after the other with no
       symbol between them, and path 7 must carry its delay, rates and
       phase across the second swap. Last, a handover of 9 paths over all 8
       channels is compared word by word against the specification's
       matching and angle arithmetic: matches at 1 and 2 half-symbols, a
       tie, fractions of 0.5 and 0.75, an unmatched path and zero gains.
       During that swap ``BLOCK_COUNT`` is polled with ``IRQ_MASK`` set to
       ``SWAP``, and ``irq`` must be high at the 16th edge of the frame that
       first shows the new block, because a block starts only after its swap.
     - R6, second review 3 and 5
   * - ``memory``
     - A host list with ``NEXT_VALID`` and ``COMMIT`` is swapped in at the
       next block with its valid bits, and a write posted at the swap lands in
       exactly one list. During an estimate, reads of both lists and both
       banks end within 2 us, writes to every role, ``NEXT_VALID`` and
       ``COMMIT`` are refused, and nothing changes. A host path that drifts
       past 260.0 is retired from the active list while the estimated list
       keeps that path's valid bit. After the swap the estimated list is
       active with its valid bits and the host list is next. A read posted
       at the swap returns one of the two lists. ``EST_CFG`` with 15 paths
       acts as 12, and ``CTRL.TRAIN`` during an estimate aborts it.
     - R4, second review 1, retirement
   * - ``fe_errors``
     - A block with ``fe_valid`` gaps and ``fe_frame`` while ``fe_valid``
       is low is stored exactly. Its estimate takes 8 paths and is still
       running when the ``fe_frame`` that ends the 500-sample block 1
       arrives, which sets ``EST_ABORT`` with no swap. The short (500
       sample) and the long (520 sample) block set ``BAD_BLOCK``, are not
       estimated and keep their symbols, and samples past 511 do not
       overwrite the bank. The good block between them is estimated with one
       path and swapped. A misplaced ``fe_frame`` starts a new block. The
       symbol count is exact, and symbols decided with no valid path are 0.
       ``FE_SRST`` and ``CORE_SRST`` in mid-block are followed by a block
       that is stored exactly. A ``CORE_SRST`` pulse while the FIFO still
       holds the first word of a block leaves ``BLOCK_COUNT`` at 1.
     - R5, second review 6
   * - ``overflow``
     - 96 static host paths, then a second list committed, at full rate, so
       that the first word of block 1 waits for the tracker and the swap.
       Block 0 has 300 samples, enough to keep the tracker busy past its
       end.
       ``FE_OVERFLOW`` must be set, the two sample times that the FIFO held
       through the overflow are stored exactly, bytes are dropped until the
       next ``fe_frame``, and the next block is stored exactly. ``irq`` and W1C
       are checked for ``FE_OVERFLOW``, and for ``SYM_OVERRUN`` if the
       tracker fell behind. An access still waiting when ``CORE_SRST`` is
       set is dropped, and a path without its valid bit is never used, even
       with a gain.
     - FIFO overflow, symbol overrun
   * - ``training``
     - ``CTRL.TRAIN`` in the first frame after ``rst_n``, while the tracker
       still fills the decided-symbol buffer, and ``TRAINING``. Random words
       in every path word and invalid random taps, made valid and active,
       then ``CTRL.TRAIN`` clears every valid bit. A host swap makes the
       random list next again, so that the estimate of block 0 overwrites
       only its own paths and taps and the rest is active with random words
       from block 2 on. The small case then runs with the random words still
       in the lists and must match exactly.
     - R7, second review 1
   * - ``resets``
     - Random SPI and front-end traffic from an unreset start, then each of
       ``rst_n`` (100 ns), ``spi_cs_n`` (100 ns), ``CORE_SRST``, ``FE_SRST``,
       both soft resets, and ``rst_n`` with ``spi_cs_n`` and both soft resets,
       each in mid-traffic. After each, a block whose first byte meets the
       third rising ``fe_clk`` edge after the reset is stored exactly, the
       first SPI frame is accepted (40 ns after ``rst_n``), and register
       values are checked. The small case then runs once, after the last
       reset, up to block 2, and its 414 symbols must match exactly. Last, with ``test_mode`` high,
       ``rst_n`` must stop ``out_clk`` at once, because the reset
       synchronizers pass it straight through in test mode.
     - reset rules, R5, R6
   * - ``reset_sweep``
     - ``spi_cs_n`` raised after 0 to 32 edges of a write frame, and
       ``rst_n`` pulsed at and released at each of those edges and in each
       of the 7 core cycles after the 32nd, while the write request crosses
       to the core. ``rst_n``, and the setting and the release of each soft
       reset, each swept over 16 consecutive core cycles around the crossing
       of a FIFO word. After every point the next frame and the next block
       work exactly.
     - reset rules, R5, R6, second review 5
   * - ``doppler``
     - The doppler case compared exactly, decisions error-free from the
       case's index, with a read of the bank under estimate posted in every
       frame while ``EST_BUSY`` is set.
     - R1, second review 4
   * - ``rmw``
     - The rmw case compared exactly, with a read of the bank under
       estimate posted in every frame while ``EST_BUSY`` is set.
     - R2
   * - ``drift``
     - The drift case compared exactly, with the final ``ACT_VALID`` and
       the reads of ``doppler``.
     - R3, second review 1 and 2
   * - ``handover``
     - The handover case compared exactly, with the final ``ACT_VALID`` and
       the reads of ``doppler``.
     - second review 3

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes the reading below.

.. list-table::
   :header-rows: 1

   * - Point
     - Reading
   * - ``STATUS`` after ``rst_n``
     - 0x0900. Training starts at reset, and ``MEM_READY`` must be set or
       the first ``MEM_CMD`` would be refused.
   * - ``MEM_CMD``
     - the value 0 starts a read and 1 a write
   * - unused bits of listed registers, and ``MEM_CMD`` when read
     - read 0
   * - end of a soft reset
     - 5 core cycles after the 32nd rising ``spi_sck`` edge of the frame
       that writes 0
   * - bound on a posted access
     - done within 2 us of its frame (70 core cycles plus the request
       synchronizer)

Timing bench
------------

``jialing_timing_tb`` in ``tests/jialing_timing_tb.sv`` is a second bench of
``jialing_chip`` that times the tracker and the list swap at full lists,
against the two bounds of :doc:`specification` that every derivative keeps:
200 + 120 V core cycles a symbol and 4,000 core cycles a swap. It drives the
pins through the same ``spi_host``, ``fe_driver`` and ``out_monitor``, reads
no case file and writes none. The sign-off configuration lists it as an extra
bench, so the coverage and mutant checks run it, while the bench check runs
``jialing_tb`` alone. Its one run, ``full_lists``, lasts about 6 ms of
simulated time and 1.7 s of CPU time.

The run keeps the estimator off and swaps in two host lists. The first holds
96 paths, 12 to a channel one half-symbol apart, and 16 valid taps, and is
swapped in at block 0 with no handover. In the second, each new path lies a
quarter half-symbol from its own active path and within two half-symbols of
up to three others, so the swap at block 1 hands over all 96 paths. The
delays of the active list are then read back, and every path must carry the
delay of its own active path. Every path has E = 63, so the loops move no
delay by more than a few LSB during the run.

.. list-table::
   :header-rows: 1
   :widths: 20 40 28 12

   * - Figure
     - Measured at the pins
     - Bounds
     - Release 1.1
   * - ``tracker_cycles``
     - mean interval between output symbols over 25 intervals, while block 1
       streams at the full byte rate and ``SYM_OVERRUN`` shows that every
       finished symbol found the next one waiting
     - the tracker's time a symbol at 96 valid paths, from above, since an
       interval also holds any gap between two symbols
     - 8,415
   * - ``swap_cycles``
     - from the ``fe_clk`` edge that takes byte 7 of sample 0 of block 1 to
       the rise of ``irq``, with ``IRQ_MASK`` set to ``SWAP``
     - the time from the first word to ``STATUS.SWAP``, from above, with
       the word's assembly, the FIFO crossing and the ``irq`` register
     - 3,482
   * - ``swap_block_start_cycles``
     - from the same edge to the first symbol of block 1 on the output bus,
       less the time from the last word of sample 1 to the first symbol of
       block 2, which starts with no swap
     - the delay that the swap adds to the start of the block, to within one
       ``out_clk`` period
     - 3,461
   * - ``first_swap_cycles``
     - as ``swap_cycles``, for the swap at block 0
     - the overhead that ``swap_cycles`` holds beside the swap
     - 26

The run fails when ``tracker_cycles`` exceeds 200 + 120 V, with V counted
in ``ACT_VALID``, when a single interval exceeds that bound by more than one
``out_clk`` period, or when either of the first two swap figures exceeds
4,000. Two copies of the RTL show it failing where the twelve runs of
``jialing_tb`` still pass. One waits 18 more cycles before each path of each
tracker pass and reads 11,839 cycles a symbol. The other flushes its swap for
74 cycles a channel in place of 4 and reads 4,042. If that copy also sets
``STATUS.SWAP`` as the handover starts, ``swap_cycles`` reads 25 and
``swap_block_start_cycles`` 4,029, and the run fails on the latter.

The bench cannot see the following:

* The start and end of one symbol inside the tracker. The figure is the
  period of a tracker that always has a symbol waiting. The output bus
  places each symbol to one ``out_clk`` period (16 cycles), so the mean is
  exact to under one cycle, but a single symbol that is up to 16 cycles over
  the bound while the mean stays within it is missed.
* The moment the swap starts inside the core. ``swap_cycles`` therefore
  includes some front-end and register latency, at most the 26 cycles that
  the swap without handover reads.
* Other path counts and other handover patterns. Only V = 96 and one list
  layout, with every path matched, are timed.

The stream runs at the full byte rate, so the front end writes history far
more often than at the top rate, and its writes take priority over the
tracker's reads. With 100 idle ``fe_clk`` cycles after each sample time (a
variant of the bench that is not kept) the mean was the same, 8,414.7
cycles.

Test-mode and retired-path bench
--------------------------------

``jialing_mode_tb`` in ``tests/jialing_mode_tb.sv`` is a third bench of
``jialing_chip``. It drives the pins through the same ``spi_host``,
``fe_driver`` and ``out_monitor`` as the timing bench, reads no case file and
writes none, and the sign-off configuration lists it as an extra bench. Its
three runs cover behaviour that changes nothing in the runs of ``jialing_tb``.
``capture_spi`` lasts 3.4 us of simulated time, ``test_reset`` 28.9 us and
``retired_path`` 0.3 ms, together under 1 s of CPU time.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Run
     - Checks
     - Covers
   * - ``capture_spi``
     - ``test_mode`` high, ``scan_en`` low and ``core_clk`` at the 40 ns of
       shift mode. In test mode the SPI domain runs on ``core_clk``,
       ``rst_n`` reaches it directly and the ``spi_cs_n`` clear is held off,
       so a frame starts at the first rising ``core_clk`` edge after ``rst_n``
       rises. Two read frames are shifted on ``core_clk`` in this way, one
       after each release of ``rst_n``, and each bit is sampled before its
       rising edge. They must return ``ID`` (0x4A44) and the reset value of
       ``EST_CFG`` (0xFF0C) in bits 15:0 and 0 in bits 31:16.
     - the test-mode clock of the SPI domain
   * - ``test_reset``
     - In functional mode 0x0001 is written to ``NEXT_VALID0`` and
       ``CTRL.COMMIT`` is set while no block arrives. ``NEXT_VALID`` must
       then hold path 0 only and ``STATUS`` must read 0x0D00, with
       ``LIST_READY`` set. Two read frames are then shifted on ``core_clk``
       in test mode as in ``capture_spi``. The release of ``rst_n`` before
       each must reset the datapath as well as the registers, so they must
       return the reset value of ``STATUS`` (0x0900) and 0x0000 in
       ``NEXT_VALID0``. The run fails with the datapath reset held off in
       test mode.
     - the datapath reset by ``rst_n`` in test mode
   * - ``retired_path``
     - The estimator is off. A host list with one path (channel 0, gain
       1000 + 500j, delay 259.81 half-symbols, ρ = 32,767, E = 63) and 16
       zero tap words is swapped in at block 0, and block 1 streams 24
       sample times at the full byte rate. The path moves by 2,047 / 65,536
       half-symbol a symbol, so the update of symbol 5 takes it past 260.0
       and retires it. ``ACT_VALID`` must then read 0, symbol 5 must have a
       soft value other than 0, and symbols 6 to 11, which have no valid
       path and no valid tap, must be exactly 0000. The bus must carry 12
       symbols.
     - retirement, the soft value of a symbol with no valid path

The delay of 259.81 keeps every symbol from sample 3 of the block on
reading samples of block 1 that have been written. E = 63 holds the delay
error to at most one LSB a symbol, against a margin of 1,000 LSB, so the
retirement falls on the same symbol whatever the samples. A soft value of 0 before the retirement would leave the
check with nothing to detect, so the run fails in that case as well.

Each run was seen to fail on a copy of the RTL that has the fault it is
meant to find, and to pass on the RTL. With the ``core_clk`` input of
``u_spi_clk_mux`` tied to 0, ``capture_spi`` reads ``00000000`` for ``ID``.
With ``soft_done`` set at the decision, ``retired_path`` reads ``7f7f`` for
symbol 6, the soft value of symbol 5, because a symbol with no valid path
then ends before its shift is done and the tracker's clock stops with the
soft registers unloaded.

An earlier form of ``retired_path`` swapped in an empty list at block 2
after a 16-sample block 1, and the faulty copy passed it. The first symbol of
block 2 is 249 slots after the last one of block 1, so the decided-symbol
buffer turns for 249 cycles before it takes the decision, the shift ends
first, and that symbol loads its 0. The run now retires the path in
mid-block, where the slots are consecutive.

Fault bench
-----------

``jialing_fault_tb`` in ``tests/jialing_fault_tb.sv`` is a fourth bench of
``jialing_chip``, built from the same ``spi_host``, ``fe_driver`` and
``out_monitor`` and listed as an extra bench. Its five runs hold the
handover's mean rate, the output bus, the lists' valid bits and a symbol in
progress at a ``TRAIN`` write to the specification at edges that the other
runs do not reach. The two ``TRAIN`` runs read the ``small`` model case from
``tests/cases``; the others read no case file. ``mean_rate_clamp`` lasts
1.15 ms of simulated time and ``out_clk_srst`` 1.02 ms, about 2 s of CPU
time each, ``srst_valid_bits`` 0.35 ms, under 1 s, and ``train_in_taps`` and
``train_in_paths`` 4.76 ms each.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Run
     - Checks
     - Covers
   * - ``mean_rate_clamp``
     - Three cases, each from reset with ``TRAIN`` set: n zero-gain paths on
       channel 0 at one rate are committed and swapped in at block 0, then
       one new path (g = 1000, delay 10.0, E = 21) is committed and swapped
       in with handover at block 1, where it is unmatched. Cases: 6 paths at
       -32,768 (the product gives -32,769), 10 at +32,767 (+32,768) and 10 at
       -32,768 (-32,770). Word 1 of the new path must hold ω =
       sat16((Σω × R[n]) >>> 16), φ = 1016 ω̄ mod 2^24 and ρ = 0, and word 0
       its gain and delay.
     - the clamp of the mean phase rate
   * - ``out_clk_srst``
     - A one-path list keeps the bus busy. In 16 trials a write of ``CTRL`` =
       0x0009 lands one core cycle later in the divider's phase each time,
       and ``CTRL`` = 0x0008 follows 300 core cycles after it. At the pins,
       every phase of ``out_clk`` must last 8 core cycles, ``out_data`` and
       ``out_valid`` may change only in a core cycle where ``out_clk`` falls,
       every symbol must send both bytes, and the bus must read 0 while
       ``CORE_SRST`` is held.
     - ``out_clk`` and the bus through ``CORE_SRST``
   * - ``srst_valid_bits``
     - The estimator is off. Every ``ACT_VALID`` and ``NEXT_VALID`` word
       must read 0x0000 after ``rst_n``. A host list of two zero-gain paths
       on channel 0 and 16 zero taps is committed with ``NEXT_VALID0`` =
       0x0003 and swapped in at block 0, and the six ``NEXT_VALID`` words
       are written with 0x0001, 0xA5A5, 0x0F0F, 0xC3C3, 0x5A5A and 0x8000
       and must read back so, with ``ACT_VALID0`` at 0x0003. ``CTRL`` =
       0x0001 then sets ``CORE_SRST``, and all twelve words must read
       0x0000 in two passes of reads while it is held and once more after
       ``CTRL`` = 0x0000.
     - the reset value of both lists' valid bits
   * - ``train_in_taps``, ``train_in_paths``
     - The ``small`` case (three paths on each of channels 0 and 3, the
       estimated list swapped in at block 2) is set up as the model cases
       of ``jialing_tb`` are and streamed up to sample 87 of block 2, which
       completes symbol 425. An idle of 64 ``fe_clk`` periods ahead of
       sample 86 lets the tracker finish symbol 424 first. ``CTRL`` =
       0x000C is then written with its 32nd rising ``spi_sck`` edge 26 core
       cycles (``train_in_taps``) or 150 core cycles (``train_in_paths``)
       after the ``fe_clk`` edge that takes the sample's last byte, and no
       further sample is sent. Symbol 425 must not be out at that edge, the
       bus must carry 426 symbols, each equal to the case's ``soft.hex``
       (symbol 425 is 0xCF23, both parts nonzero, which the run also
       checks), ``STATUS`` must show ``TRAINING`` without ``SYM_OVERRUN``,
       and both lists must read 0.
     - a symbol in progress when ``TRAIN`` is written, during its tap reads
       and among its path records

The reset value of the valid bits shows at the pins only while the datapath
reset is held. ``rst_n`` holds the SPI logic as well, and training clears
both lists at the first ``core_clk`` edge after either reset ends, so a read
after the release finds 0 whatever the reset value. ``CORE_SRST`` holds the
datapath while the registers and SPI keep running, so ``srst_valid_bits``
reads the lists then.

``mean_rate_clamp`` and ``out_clk_srst`` fail on the RTL of commit 52ab094,
which kept the 21-bit mean and reset the divider with the datapath.
``mean_rate_clamp`` reads a rate of 32,767 for the six paths at -32,768 (6
of 24 checks fail), and ``out_clk_srst`` finds 8 of 6,852 high phases cut to
0 to 7 core cycles and 11 symbols cut to one byte (20 of 22 checks fail).
Both pass on the current RTL.

``srst_valid_bits`` was run by the coverage check on two copies of the RTL
outside the repository, with 2 of its 11 checks failing on each. With
``next_valid`` reset to all ones in ``plist_ctrl``, ``NEXT_VALID`` reads
0xFFFF in every word while ``CORE_SRST`` is held, and with ``act_valid``
reset to all ones, ``ACT_VALID`` does. It passes on the RTL.

``train_in_taps`` and ``train_in_paths`` were run by the coverage check on
two copies of the repository outside it, with only these two runs listed.
On the RTL before the tracker held its symbol's valid bits, each fails one
of its 8 checks: symbol 425 reads 0xFE03, the feedback taps alone, when the
write lands during the tap reads, and 0xDA20, a partial sum, when it lands
among the path records; the symbol then leaves 108 or 284 core cycles after
its last byte in place of 684. Both pass on the current RTL.

The two ``TRAIN`` runs place the write at two moments of one symbol's first
pass. By the RTL, a write that lands during the second pass changes no soft
value, since the soft value is taken at the end of the first; no run places
one there. The case in which training
starts in the very cycle that launches a waiting symbol, which
``hist_ctrl`` drops with the waiting trigger, is one core cycle wide and is
not placed by any run; it is covered by the RTL's reading only.

``out_clk_srst`` cannot see the delay from the 32nd SPI edge to the clear, which
the specification does not give, so the bus is held to 0 only from the
second fall of ``out_clk`` after the frame. A clear one ``out_clk`` period
late would pass. ``CORE_SRST`` is held for about 620 core cycles, and in
``srst_valid_bits`` for about 70 us, so its minimum length is not exercised.

Run time
--------

Nearly all of a run's time goes into simulated core cycles of the RTL, about
0.32 s of CPU time per simulated millisecond whatever the run does, so the
simulated time sets it. The position list's combinational scan over its 96
entries takes about a fifth of the CPU time and the tracker's candidate scan
about a tenth. The bench's own processes take about a tenth, because the
clocks and the front-end driver time their edges by delays and the monitors
report without waiting.

The stimulus sets the floor. A block of 512 sample times lasts 2.0 ms at the
full front-end byte rate, every model case spends its first two blocks in
training before the first swap, and the full-size estimate in ``workload``
takes 1,631,136 core cycles (13.8 ms). The end of a case waits for the
tracker's bound of two symbols rather than a fixed time, and the other waits
poll ``STATUS``.

The table compares the bench of commit ae092c5 with the current one.
Simulated time is exact. CPU time is the least of six runs of each, one at a
time on one core of a 15-core machine that other jobs were using, with
Verilator 5.046 and the options of the sign-off command (``-O1``, the bench's
long initial process without optimization).

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated time, ae092c5 (ms)
     - Simulated time, now (ms)
     - CPU time, ae092c5 (s)
     - CPU time, now (s)
   * - ``workload``
     - 24.5
     - 22.3
     - 8.31
     - 7.35
   * - ``fe_errors``
     - 12.5
     - 11.3
     - 3.96
     - 3.49
   * - ``doppler``
     - 11.2
     - 10.5
     - 3.79
     - 3.43
   * - ``training``
     - 8.9
     - 8.6
     - 3.00
     - 2.82
   * - ``handover``
     - 8.4
     - 6.6
     - 2.76
     - 2.09
   * - ``drift``
     - 8.4
     - 6.0
     - 2.77
     - 1.91
   * - ``memory``
     - 7.6
     - 6.7
     - 2.49
     - 2.14
   * - ``rmw``
     - 6.6
     - 6.4
     - 2.19
     - 2.09
   * - ``resets``
     - 5.9
     - 5.7
     - 1.82
     - 1.81
   * - ``reset_sweep``
     - 5.2
     - 5.1
     - 1.64
     - 1.61
   * - ``overflow``
     - 4.2
     - 3.4
     - 1.34
     - 1.05
   * - ``spi``
     - 3.1
     - 3.1
     - 0.99
     - 0.96
   * - Total
     - 106.6
     - 95.5
     - 35.05
     - 30.75

The ``BLOCK_COUNT`` poll that commit c15744b added to ``spi`` adds 2 us of
simulated time. The twelve runs of the bench before and after it, run three
times each with the two benches side by side, took 31.2 s and 30.6 s (least
of three for each run), so the table stands.

The sign-off command's bench check, which runs three at a time, added up to
39.4 s (``rtl_simulation_s``) on ae092c5 and 36.9 s on the current bench in
the same setting, each under the machine's other load of the moment. The
full sign-off run of run 10 read 36.1 s, and CI on a clean clone of e56bd58,
beside detailed routing, read 39.7 s. The cuts below removed simulated time
that checked nothing:

* The model cases no longer zero the tap words first (0.22 ms a run).
* ``workload`` drops the estimate's share of its gaps once the estimate is
  done (2.0 ms).
* ``memory`` sends the rest of block 1 while the estimate runs (1.0 ms).
* ``overflow`` stops block 0 at 300 samples (0.8 ms).
* ``fe_errors`` lets the end of the 500-sample block abort the estimate of
  block 0, in place of a separate 263-sample block (1.0 ms).
* The ``doppler``, ``handover`` and ``drift`` cases end sooner after their
  last event (4.3 ms), see :doc:`model`.

Two further cuts would save about 2 s each, but each would drop checks: the
replay of the small case in ``resets``, and the 50 symbols with 96 paths after
the swap in ``workload``, which also give the power check its tracker
activity.

Coverage
--------

The coverage check merges line and branch coverage over the twelve runs of
``jialing_tb`` and the nine runs of the three extra benches. On the current
RTL, in the CI run on a clean clone of ad35f94, it reports 99.2% of lines
(2,464 of 2,483) and 98.1% of branches (1,115 of 1,137), against a limit of
90%, and ``jialing_tb`` alone, which is what binds at a release, reaches
99.1% and 97.9%. The 22 branches not reached are
default arms of state machines and of the sine table, the saturation of the
lane gain, the lag metric and the tap value, grants that are never refused
(the tracker's list reads and writes, the swap's wait for the next list, and
the estimator's writes of tap sums, metrics and taps), and the upper half of
the lane compare tree, which is tied to zero at four lanes. Coverage runs in
CI.

Mutants
-------

The mutant check draws 30 mutants over all modules and 20 in control logic,
and the benches must catch 26 and 14 of them. The draw comes from the RTL's
own text, so it changes with the RTL. On the RTL of ae65655 (the handover
clamp and ``out_clk`` mends), in the CI run on a clean clone, the benches
caught 26 of 30 (one more proved equivalent) and 16 of 20 (two more
equivalent). Mutant 19 survived that run. With ``test_reset`` added to the
mode bench, CI on 2204479 caught 27 of 30 and 16 of 20, and so did CI on
24c06b9, with ``srst_valid_bits`` added to the fault bench. On the current
RTL, with the tracker holding its symbol's valid bits and the two ``TRAIN``
runs in the fault bench, CI on a clean clone of ad35f94 caught 27 of 30 (one
more proved equivalent) and 16 of 20 (two more equivalent), and mutants 6,
23, 28, 98, 99, 103 and 108 survived: the same mutants as on 24c06b9, where
the first of them was numbered 5. Mutant 4 of that draw holds
``!training_start`` at 0 in ``hist_ctrl``'s ``sym_start`` and is caught by
``overflow``. ``mutants/mutants.csv`` in the run's output folder names each
mutant by the number used below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Outcome
   * - 30, ``clk_mux.sv:10``, the ``core_clk`` input (A1) of
       ``u_spi_clk_mux`` stuck at 0
     - Caught by ``capture_spi``. In test mode the SPI shift logic then has
       no clock, so ``spi_miso`` stays at its reset value and the read of
       ``ID`` returns 0. Functional mode never selects that input, and no run
       of ``jialing_tb`` shifts a frame with ``test_mode`` high.
   * - 110, ``mf_eq.sv:399``, ``soft_done`` set with ``shifting`` at the
       decision
     - Caught by ``retired_path``. ``soft_done`` then rises at the decision,
       so a symbol ends once its second pass is done and its decision is in
       the buffer, whether or not the shift by ``OUT_SHIFT`` has ended. With
       a valid path the second pass took longer than the shift in every run
       of ``jialing_tb``, which the mutant passes. With no valid path it takes
       a few cycles, the tracker's clock stops before the soft registers
       load, and the symbol leaves with the soft values of the one before.
   * - 6, ``mp_est.sv:635``, bit 2 of the next ``outstanding`` count stuck
       at 0
     - Not caught, and no test can judge it within the specification. The
       count then wraps at 4, so the throttle ``outstanding < 4`` never stops
       a read. In a fused pass the estimator reads every second cycle and
       writes back in the cycles between, and the count reaches 4 only in a
       write cycle, where ``read_last_cycle`` blocks the read anyway. The
       throttle binds only after a write-back is refused. Front-end writes
       go to the other bank and lose to estimator writes, and the tracker
       never reads the bank under estimate, so only the SPI yield refuses the
       estimator. A read of the bank under estimate waits on the estimator
       alone and is served in the yield cycle, so it refuses the estimator
       once. A read of the other bank waits only on the front end's and the
       tracker's accesses to its macro, a few cycles each, and never reaches
       the yield. After each refused write-back the mutant issues the next
       read in place of the late write, and its queue holds one more word
       until the pass ends. The four-word queue would overflow and corrupt a
       residual only at the fourth refusal in one 512-cycle fused pass, but
       two SPI requests are at least 2.56 us (302 core cycles) apart, so a
       pass sees at most two. What does change is ``EST_CYCLES``, one cycle
       less for each refusal. In ``rmw``, with 288 reads posted during the
       estimate, a copy of the RTL with the mutant reads 70,045 and the RTL
       70,046. The specification does not fix the estimate's length under
       SPI traffic, so no check uses it.
   * - 19, ``rst_sync.sv:24``, ``rst_in_n`` of ``u_dp_rst_sync`` stuck at
       1 in test mode
     - Caught by ``test_reset``. The datapath is then never reset by
       ``rst_n`` in test mode, so ``STATUS`` keeps ``LIST_READY`` from a
       commit made before the reset.
   * - 23, ``out_tx.sv:50``, ``clear_pend`` stuck at 0
     - Not caught, and no stimulus within the specification tells it apart.
       The pending clear matters only when the datapath reset ends before
       the next fall of ``out_clk``. That reset lasts as long as
       ``CTRL.CORE_SRST``, which two SPI frames at least 2.56 us (302 core
       cycles) apart set and clear, so at least 18 falls pass while it is
       held and the bus is cleared at one of them. In test mode the soft
       resets are masked, and ``rst_n`` clears ``out_tx`` at once.
   * - 28, ``est_select.sv:87``, ``done`` never reset
     - Equivalent at the pins. ``done`` copies ``middle_valid``, which the
       reset clears at once, at every ``core_clk`` edge. In functional mode
       the estimator's reset is released through ``rst_sync``, so it spans
       at least two edges and ``done`` is 0 when it ends. In test mode
       ``rst_n`` passes straight through, and a pulse between two edges
       leaves ``done`` high for the first edge after it. That edge loads
       the running best from the last pass result, but ``closing_now``
       needs the state ``SEARCH``, so no winner is taken, and the first pass
       result of the next estimate has ``result_opening`` set and replaces
       the running best before anything reads it.
   * - 98, ``cmac.sv:124``, ``op_valid`` of lane 3 stuck at 1
     - Equivalent at the pins. The tap operands of lanes 1 to 3 are tied to
       0, so between squarings lane 3 adds the Booth tree of 0 x 0, whose
       rows sum to 0x0_5555_0000 and with ``SIGN_CONSTANT``
       (0x1_AAAB_0000) to exactly 2^33, which is 0 in the 33-bit sum. The
       running sum and ``mul_sum`` therefore keep their values, and each
       pass end still starts the squaring with ``op_clear``, so the
       magnitude that ``est_select`` takes is the design's.
   * - 99, ``tracker.sv:221``, ``retire_now`` inverted as the enable of
       ``retire_index``
     - Equivalent at the pins. ``retire_index`` is used only while
       ``retire`` is high, one cycle after ``retire_now``. The mutant then
       holds ``path_index`` from one cycle before ``retire_now``, when the
       path was in ``WRITE_WORD0`` or ``WRITE_WORD1``. ``path_index`` is
       loaded only from the second read of the path's first word, which
       ``trk_fetch`` issues while the path is in ``WAIT_RECORD`` and which
       returns before the path can leave it, so both values are the index
       of the retiring path. ``retired_path`` retires a path and passes on
       the mutant.
   * - 103, ``trk_fetch.sv:217``, ``trk_l_gnt`` stuck at 1 in
       ``write_granted``
     - Equivalent at the pins. The grant differs from the request only
       while ``swap_busy`` is high. ``hist_ctrl`` requests a swap only after
       it has seen the tracker idle with no symbol waiting, and no symbol is
       triggered until the first word of the block is written after the
       swap, so ``write_req`` is low for the whole swap. Host reads of the
       active list wait for a cycle that the tracker leaves free and never
       refuse it. ``plist_ctrl`` states the same in its assertion that the
       tracker makes no list request during a swap.
   * - 108, ``mf_eq.sv:408``, ``shift_count != 0`` stuck at 1 in
       ``shift_load``
     - Equivalent at the pins. The shift registers then load once more, in
       the cycle in which ``shifting`` is high with a count of 0 and the soft
       registers load. ``shift_count`` wraps to 63 and the rounding bits take
       bit 0 of the sum, but the soft registers take the old rounding bits at
       that same edge and ``shifting`` clears. Neither register is read
       again until the next decision reloads both. This holds for every
       ``OUT_SHIFT``, 0 included, where the extra load is the cycle after the
       decision.

Two faults outside the draw pass every run of ``jialing_tb`` and are caught
by the fault bench (see `Fault bench`_): ``next_valid`` reset to all ones in
``plist_ctrl``, caught by ``srst_valid_bits``, and the tracker reading the
active list's live valid bits through a symbol, caught by ``train_in_taps``
and ``train_in_paths``.

Mutants 30 and 110 come from the draw of the RTL before the mends, where they
were applied by hand to a copy of the RTL outside the repository and run on
``jialing_mode_tb``. Only those two failed there, each in the run named
above. Mutant 19 was applied by hand in the same way to the current RTL and
fails ``test_reset``.

Scan shift and reset simulations
--------------------------------

Two Icarus simulations cover what the testbench does not. Each prints its
progress, ends with one verdict line and returns its status.

``make scan-shift`` holds the chip in shift mode with ``core_clk`` at 40 ns
and shifts a pseudo-random bit into every ``scan_in`` pin for the longest
chain plus 200 cycles. Every ``scan_out`` pin must show exactly the bits
sent, delayed by its chain's flop count in
``build/flow/reports/scan_chains.txt``, and the delay measured from the
pattern must equal that count. Lockup latches add no cycle. The netlist is
``build/flow/final.v``. The flops, latches and clock gates are modelled on
the kit's primitives with 10 ps on each output, because at zero delay bits
are lost behind the clock tree. Only the cells that reach a scan, clock or
reset pin are simulated, and ``FULL=1`` simulates every cell.

``make reset-x`` starts the RTL with every register and SRAM word unknown,
holds ``rst_n`` low for 100 ns with both clocks running, then runs about
1,500 core cycles with two sample times of front-end traffic. At every
falling ``core_clk`` edge, 300 control signals must be 0 or 1. These are the
outputs, resets, clock-gate enables, SRAM controls, FIFO pointers, state
machines, valid bits and the list swap state. SRAM read data is not judged,
and an RTL assertion that fails after reset fails the run.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Expected result
   * - ``scan-shift``
     - final netlist and chain file
     - ``SCAN PASS``
   * - ``scan-shift-broken``
     - middle flop of chain 1 bypassed
     - ``SCAN FAIL``, chain 1 one flop short
   * - ``reset-x``
     - RTL
     - ``RESET X PASS``, 300 signals
   * - ``reset-x-noreset``
     - ``rst_n`` never asserted
     - ``RESET X FAIL``

The reset simulation runs in CI. Icarus takes a branch on an unknown ``if``
or ``case`` value and ignores a write with an unknown index, so an unknown
select can hide behind a known result. The four-state run was made on the
RTL only, not on the gate netlist, and neither simulation applies real
delays: scan hold and the lockup latches are left to static timing.

Not covered
-----------

* A soft reset of 250 ns. Two ``CTRL`` writes are at least one frame apart,
  so the shortest pulse the host can give is about 2.7 us.
* ``MEM_CMD`` while ``MEM_READY`` is 0, because an access ends long before
  the next frame can start.
* The core accepting FIFO words from the third ``core_clk`` edge after a
  reset, because the first word cannot arrive that early.
* ``SYM_OVERRUN`` is checked only when the tracker falls behind with 96
  paths at full rate, and ``FE_OVERFLOW`` relies on the first word of a
  block waiting more than about 1,000 core cycles for the tracker and the
  swap.
* Soft values after a swap in the error and reset runs are counted but not
  compared, since they have no model case.
* A replay of the small case after every single reset. It follows the last
  reset of ``resets`` and the training request of ``training`` only, and
  after the other resets the first block is compared word by word.
* SPI clocks slower than 80 ns, and front-end input delays other than 30 ns.
* The check that ``scan_out`` stays 0 in functional mode can fail only on a
  netlist, because the RTL ties ``scan_out`` low.
