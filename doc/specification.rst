Jialing-DFE specification
=========================

Jialing-DFE equalizes the eight hydrophone channels of an underwater acoustic
modem. It takes complex baseband from a companion front end at two samples per
QPSK symbol, estimates up to 12 arrival paths per channel once per 256-symbol
block by matching pursuit, tracks the delay and phase of every path once per
symbol, combines the paths as a matched filter, cancels post-cursor
interference with a sparse feedback filter and sends one soft decision per
symbol on the output bus. A host configures it over SPI.

The chip is `jialing_chip`, a flat IHP SG13G2 design of about 31,000 cells and
ten single-port SRAMs in a 100-lead TQFP. The core clock runs at 118 MHz
(8.47 ns). It is signed off flat in two modes, `func` and `shift`.

This document is the reference for the RTL, the reference model
(`model/jialing_model.py`) and the testbench. Ports and registers are listed
in :doc:`interface`. Every arithmetic step below is bit-exact: the model and
the RTL must agree on every output byte.

Conventions
-----------

All signals are two's complement unless called unsigned. ``>>>`` is an
arithmetic right shift, which rounds toward minus infinity. ``sat<N>(x)``
clamps ``x`` to the range of an N-bit signed number. A complex value ``x`` has
parts ``x.i`` and ``x.q``. Sample and symbol numbers count from the start of
training (see `Training`_), so symbol ``m`` of block ``k`` is ``256k + j``.

Rates and sizes
---------------

At the top rate of 8 ksym/s a sample lasts 7,375 core cycles, a symbol 14,750
and a block of 512 samples 3,776,000.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Channels
     - 8, stored in pairs (channels 2p and 2p + 1 share history macro pair p)
   * - Paths per channel
     - 1 to 12 (register ``EST_CFG``), 96 in total
   * - Delay search range
     - 0 to 255 half-symbols
   * - Tracked delay range
     - -1.0 to below 260.0 half-symbols
   * - Correlator lanes
     - ``LANES``, 4 to 16; the chip uses 4, the count nearest its cell estimate
   * - Feedback taps
     - 16, lags 1 to 127 symbols
   * - Symbol decision point
     - symbol m is decided once sample 2m + 261 has been written

Data flow
---------

Front end
~~~~~~~~~

On each rising edge of ``fe_clk`` with ``fe_valid`` high, ``fe_rx`` takes one
byte from ``fe_data``. A sample time carries 32 bytes: for channels 0 to 7 in
turn, I high byte, I low byte, Q high byte, Q low byte. ``fe_frame`` high with
``fe_valid`` marks byte 0 of sample 0 of a block. ``fe_frame`` with
``fe_valid`` low is ignored.

``fe_rx`` behaves as follows:

* After a reset it drops every byte until a byte with ``fe_frame``.
* A byte with ``fe_frame`` always becomes byte 0 of a new sample, even in the
  middle of a sample. The rest of the interrupted sample is not sent.
* After every eighth byte of a sample (bytes 7, 15, 23, 31) it forms the word
  of channel pair p = 0 to 3 and pushes it into ``fe_fifo``: bits 31:16 and
  15:0 hold I and Q of channel 2p, bits 63:48 and 47:32 hold I and Q of
  channel 2p + 1. The word also carries its pair number and a first-of-block
  bit, which is set on the pair 0 word of a sample that began with
  ``fe_frame``.
* If the FIFO is full the word is dropped, the front-end overflow flag is
  raised, and the receiver drops bytes until the next ``fe_frame``.

``fe_fifo`` is an 8-word asynchronous FIFO with Gray-coded pointers, written
on ``fe_clk`` and read on ``core_clk``.

History
~~~~~~~

``hist_ctrl`` pops FIFO words and writes them into history. Block k is written
into bank k mod 2. Word n of macro ``hist_b<b>_p<p>`` holds sample n of the
channel pair p in the FIFO word layout above.

* After ``rst_n``, ``CORE_SRST`` or a training request, and after an error,
  it drops words until a first-of-block word. That word starts block 0 after
  ``rst_n``, ``CORE_SRST`` or a training request, and otherwise the next
  block.
* A word whose pair number is not the expected one (0, 1, 2, 3 in turn) is an
  error. The block is marked bad.
* Sample n is complete once its pair 3 word is written. A block is good when
  the next first-of-block word finds exactly 512 complete samples and no
  error. Words past sample 511 are dropped and mark the block bad. A bad block
  sets ``STATUS.BAD_BLOCK`` and is not estimated.
* Before the first word of a new block is written, ``hist_ctrl`` waits until
  the tracker has finished every symbol already triggered. It then aborts a
  running estimate (see `List swap`_), performs the list swap if the next list
  is ready, and writes the word.

When sample n of block k is complete and n is odd, symbol
m = 256k + (n - 261) / 2 is triggered if m >= 0. The tracker processes one
symbol at a time. One more trigger may wait. A trigger that finds one already
waiting is dropped and sets ``STATUS.SYM_OVERRUN``; that symbol is never
output.

Symbol m reads samples 2m - 2 to 2m + 261. These lie in the current block or
the one before, which is still in the other bank.

Estimate
~~~~~~~~

The estimate of block k starts when sample 261 of block k + 1 is complete and
the tracker has no symbol in progress or waiting, if block k was good and
``CTRL.EST_EN`` is set. At that point symbol 256k + 256 has been decided and no
later symbol reads bank k mod 2. The estimate must end before block k + 2
begins, which leaves 251 sample times (1.85 million cycles at the top rate).
The specification's goal for ``estimate_cycles`` is 1,800,000.

``EST_EN`` is tested when sample 261 is complete. An estimate takes
``EST_CFG`` as it stands at its start, and clearing ``EST_EN`` after that
does not stop it.

Output
~~~~~~

Each decided symbol produces two bytes on the output bus, the soft I value and
then the soft Q value (see `Output bus`_).

Matching pursuit
----------------

The estimate of block k runs over the channels c that ``EST_CFG.CH_MASK``
enables, in increasing order, and finds P paths for each
(``EST_CFG.PATHS``, 1 to 12). The estimator takes 0 and 13 to 15 as 12, and
the field reads back as written. It uses the samples r[n], n = 0 to 511, of
block k and the decided symbols s[256k + t], t = -127 to 255. Path index
i = 12c + p addresses the path list.

At the start of an estimate the 96 valid bits of the next list and
``LIST_READY`` are cleared, which cancels an earlier ``COMMIT``.

Correlation
~~~~~~~~~~~

For each delay d = 0 to 255, with parity π = d mod 2:

.. code-block:: text

   for j in 0 .. 255:
       n = 2j + π
       t = (n - d) / 2
       (si, sq) = value of s[256k + t]          each +1 or -1
       C.i += r[n].i * si + r[n].q * sq
       C.q += r[n].q * si - r[n].i * sq

C.i and C.q are 40-bit accumulators, which cannot overflow. This is the complex
conjugate multiply-accumulate of the reference document "FPGA Implementation
of a Covariance Matrix Based on Complex Floating-Point Arithmetic", section
1.4, in fixed point with the second operand restricted to QPSK values.

The gain and the magnitude of each delay are

.. code-block:: text

   g.i = sat16((C.i + 256) >>> 9)
   g.q = sat16((C.q + 256) >>> 9)
   M   = g.i * g.i + g.q * g.q              33-bit unsigned

The winner is the delay with the largest M. Among equal M the smaller delay
wins. When every M is zero the winner is delay 0 with gain 0.

Path record
~~~~~~~~~~~

The winner becomes path p of channel c in the next list (see `Path list
layout`_) with delay d << 16, gain g, zero delay rate, zero phase, zero phase
rate and the gain exponent E, which is the position of the leading one of
2M (``floor(log2(2M))``), or 0 when M is 0. The valid bit of path i in the
next list is then set.

Residual update
~~~~~~~~~~~~~~~

After each path, including the last of a channel, the residual of channel c is
updated over the winner's parity and written back under the channel's half of
the word:

.. code-block:: text

   for every n in 0 .. 511 with n mod 2 = d mod 2:
       t = (n - d) / 2
       (si, sq) = value of s[256k + t]
       r[n].i = sat16(r[n].i - (g.i * si - g.q * sq))
       r[n].q = sat16(r[n].q - (g.i * sq + g.q * si))

Bank k mod 2 therefore holds residuals, not received samples, once the
estimate has started, and pair 0 of it holds the tap sums once the last
residual update is done.

Feedback taps
~~~~~~~~~~~~~

After the last path, the estimator sums tap products by lag. For every enabled
channel and every pair of its paths (p, q) with d_q > d_p, d_q - d_p even and
lag L = (d_q - d_p) / 2 at most 127:

.. code-block:: text

   A[L].i += g_p.i * g_q.i + g_p.q * g_q.q
   A[L].q += g_p.i * g_q.q - g_p.q * g_q.i

The accumulators are 48 bits wide and are kept, with the metrics below, in
pair 0 of the estimated bank, because the residuals there are no longer
needed. Each lag then gets a metric:

.. code-block:: text

   b.i = sat16((A[L].i + 32768) >>> 16)
   b.q = sat16((A[L].q + 32768) >>> 16)
   N[L] = b.i * b.i + b.q * b.q

Symbols after a short block can read these words as samples. Once the tap sums
are done, pair 0 holds:

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - L, for L = 0 to 127
     - A[L].i, sign-extended to 64 bits (0 for lag 0)
   * - 128 + L
     - A[L].q, sign-extended to 64 bits (0 for lag 0)
   * - 256 + L, for L = 1 to 127
     - N[L] in bits 31:0, bits 63:32 zero
   * - 256, and 384 to 511
     - the residual

Up to 16 lags with N > 0 become taps 0 to 15, in decreasing N, and among equal
N the smaller lag first. Tap t stores lag L and
B = (sat28((A[L].i + 2048) >>> 12), sat28((A[L].q + 2048) >>> 12)). Taps that
are not filled are stored as zero words. The next list is then ready
(``STATUS.LIST_READY``) and ``EST_CYCLES`` holds the number of core cycles
from the start of the estimate to this point.

Schedule
~~~~~~~~

The lanes cover ``LANES`` delays of one parity in a pass that streams the 256
samples of that parity, one per cycle. A pass costs at most 256 + ``LANES`` cycles,
because the symbol shift register that feeds the lanes is loaded first. There
are ceil(128 / ``LANES``) passes per parity. The first pass of the next
iteration reads, reduces, writes back and correlates the winner's parity in
512 cycles. The loop from the last accumulate of a pass to the first residual
read of the next iteration takes at most 9 cycles.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cycles per iteration
     - 96 iterations
   * - 4
     - 64 x 260 + 256 + 9 = 16,905
     - 1,623,000
   * - 8
     - 32 x 264 + 256 + 9 = 8,713
     - 836,000
   * - 16
     - 16 x 272 + 256 + 9 = 4,617
     - 443,000

Tap products and tap selection add about 11,000 cycles at 96 paths.

Tracker and equalizer
---------------------

For each triggered symbol m the tracker processes the valid paths of the
active list in increasing index i, in two passes. It takes the active list's
valid bits when the symbol starts and uses them, for the paths and for the
feedback taps, until the symbol ends, so that a clear by training leaves a
symbol in progress whole.

Interpolation
~~~~~~~~~~~~~

A path has delay τ (32 bits, 16 fraction bits). Its integer part is
``I = τ >>> 16`` and its 10-bit fraction is ``μ = τ[15:6]``. The samples
x[j] = r_c[2m + I + j], j = -1 to 2, are read from history. For each part
(I and Q) separately, with 22-bit intermediates that never saturate:

.. code-block:: text

   a3 = -x[-1] + 3 x[0] - 3 x[1] + x[2]
   a2 = 3 x[-1] - 6 x[0] + 3 x[1]
   a1 = -2 x[-1] - 3 x[0] + 6 x[1] - x[2]

   h  = (a3 * μ) >>> 10
   h  = ((h + a2) * μ) >>> 10
   h  = ((h + a1) * μ) >>> 10
   y  = sat16(x[0] + ((h * 10923 + 32768) >>> 16))

   e  = (3 * a3 * μ) >>> 10
   e  = ((e + 2 * a2) * μ) >>> 10
   y' = sat16(((e + a1) * 10923 + 32768) >>> 16)

y is the cubic Lagrange (Farrow) interpolation at τ, and y' its derivative in
units of one half-symbol.

Rotation
~~~~~~~~

The path phase φ is 24 bits, a full circle being 2^24. With q = φ[23:16],
r = q mod 64 and the quarter-wave table T below:

.. code-block:: text

   sin(q) = T[r]       for q in 0..63,    T[64 - r]  for q in 64..127,
            -T[r]      for q in 128..191, -T[64 - r] for q in 192..255
   cos(q) = sin((q + 64) mod 256)

   z.i = sat16((y.i * cos + y.q * sin) >>> 11)
   z.q = sat16((y.q * cos - y.i * sin) >>> 11)

z' is formed from y' in the same way. T[r] = round(2047 sin(2πr/256)):

.. code-block:: text

   0 50 100 151 201 251 300 350 399 449 497 546 594 642 690 737
   783 830 875 920 965 1009 1052 1095 1137 1179 1219 1259 1299 1337 1375 1411
   1447 1483 1517 1550 1582 1614 1644 1674 1702 1729 1756 1781 1805 1828 1850 1871
   1891 1910 1927 1944 1959 1973 1986 1997 2008 2017 2025 2032 2037 2041 2045 2046
   2047

Matched filter and decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first pass each valid path contributes its matched-filter product
P = conj(g) z to the 48-bit sum U:

.. code-block:: text

   P.i = g.i * z.i + g.q * z.q
   P.q = g.i * z.q - g.q * z.i
   U  += P

Then the feedback sum over the taps of the active list whose valid bit is set,
with ŝ the stored decision of symbol m - L. The taps are used only while at
least one path of the active list is valid, because no reset clears the tap
words in the SRAM:

.. code-block:: text

   F.i += B.i * ŝi - B.q * ŝq
   F.q += B.i * ŝq + B.q * ŝi
   V    = U - (F << 12)

The decision is ŝi = +1 if V.i >= 0, else -1, and likewise ŝq. While training
runs a PN symbol takes its place (see `Training`_). The decision goes
into the decided-symbol buffer at slot m mod 512. The soft values are

.. code-block:: text

   soft.i = sat8((V.i + 2^(S-1)) >>> S)     for S = OUT_SHIFT > 0
   soft.i = sat8(V.i)                        for S = 0

and likewise soft.q. A symbol with no valid path gives V = 0 when no tap is
valid, so its soft values are 0 and its decision is +1 + j.

Loops
~~~~~

In the second pass each valid path recomputes z and z', forms P as above and
P' = conj(g) z', and updates its loops with the decision (ŝi, ŝq):

.. code-block:: text

   eφ = P.q * ŝi - P.i * ŝq
   eτ = P'.i * ŝi + P'.q * ŝq
   normalize each: x = x >>> (E - 16) if E >= 16, else x << (16 - E)
   then clamp each to -131071 .. 131071

   φ = (φ + 4ω + (eφ << 1)) mod 2^24
   ω = sat16(ω + (eφ >>> 5))
   τ = τ + (ρ >>> 4) + (eτ >>> 5)
   ρ = sat16(ρ + (eτ >>> 9))

ω is in units of 2^-22 of a circle per symbol, and ρ in units of 2^-20
half-symbol per symbol. The updated path is written back. If τ is now below
-1.0 (-65536) or at or above 260.0 (17039360), the path is retired: its valid
bit in the active list is cleared.

The tracker finishes a symbol within 200 + 120 x (valid paths) core cycles,
11,720 at 96 paths, against 14,750 available at the top rate. The first
symbol after skipped symbol numbers (a short block or a dropped trigger) can
take one more cycle per skipped number, at most 511, because the
decided-symbol buffer turns one slot a cycle past the skipped slots before it
takes the decision.

Decided-symbol buffer
~~~~~~~~~~~~~~~~~~~~~

512 entries of two bits in flip-flops, slot m mod 512 for symbol m. Bit 0 is 1
for ŝi = -1 and bit 1 is 1 for ŝq = -1. It holds block k while block k + 1 is
decided, and the estimate of block k reads symbols 256k - 127 to 256k + 255
from it.

Training
--------

Training starts after ``rst_n``, after the core soft reset and on a write of
``CTRL.TRAIN``. It clears the valid bits of both lists, aborts a running
estimate (``STATUS.EST_ABORT``), clears ``LIST_READY`` and restarts block
numbering at the next first-of-block word. A symbol in progress when
``TRAIN`` is written finishes and is output, and a waiting trigger is dropped
without ``SYM_OVERRUN``. The PN generator is then loaded from ``PN_SEED`` (0
is taken as 1) and fills slots 384 to 511 of the decided-symbol buffer with
the PN symbols of m = -128 to -1. Each decided symbol takes the next PN
symbol as its decision, for the buffer and for the loops, up to and including
the first decided symbol with m >= 511, which ends training. A skipped or
dropped symbol takes none. ``STATUS.TRAINING`` is set until training ends.

The PN generator is a 16-bit Fibonacci shift register. One step computes
``b = s[15] ^ s[13] ^ s[12] ^ s[10]`` and sets ``s = {s[14:0], b}``. A symbol
takes two steps: the first bit gives ŝi, the second ŝq, 1 meaning -1.

The first swap after training is at the start of block 2, with the list of
block 0, from symbol 382 on. The 130 PN symbols that remain let the loops lock
the phase and its rate before decisions take over.

List swap
---------

Path list layout
~~~~~~~~~~~~~~~~

Each path list is one 256 x 64 macro. Path i = 12c + p uses words 2i and
2i + 1. Taps use words 192 to 207. Words 208 to 255 are unused.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 2i
     - 63:48
     - gain g.i
   * - 2i
     - 47:32
     - gain g.q
   * - 2i
     - 31:0
     - delay τ, 16 fraction bits, half-symbols
   * - 2i + 1
     - 63:48
     - delay rate ρ
   * - 2i + 1
     - 47:24
     - phase φ
   * - 2i + 1
     - 23:8
     - phase rate ω
   * - 2i + 1
     - 5:0
     - gain exponent E
   * - 192 + t
     - 63:36
     - tap value B.i
   * - 192 + t
     - 35:8
     - tap value B.q
   * - 192 + t
     - 7
     - tap valid
   * - 192 + t
     - 6:0
     - lag L

Bits 7:6 of word 2i + 1 are written as zero.

Each list has 96 valid bits in flip-flops. Valid bits belong to a list and
change role with it. The estimator sets only next-list bits, and retirement
clears only active-list bits. ``rst_n`` and ``CORE_SRST`` make ``plist_0``
the active list and leave the words of both lists as they were.

Swap
~~~~

At the first word of a block, after the tracker is idle, ``plist_ctrl``
checks the next list. If an estimate is still running it is aborted
(``STATUS.EST_ABORT``) and its list is not swapped in. The words that it
wrote and the next-list valid bits that it set stay. If the next list is ready
(estimate complete, or ``CTRL.COMMIT`` from the host) the lists swap roles,
the new next list's valid bits are cleared, ``LIST_READY`` clears and
``STATUS.SWAP`` is set. The swap ends within 4,000 core cycles.

Handover
~~~~~~~~

Before the roles change, the new paths are matched to the active ones. There is
no handover at the first swap after training. For each channel:

* A new path p (valid in the next list, delay d_p = τ_p >>> 16) and an active
  path a (valid in the active list, delay τ_a) are eligible when
  D = |(d_p << 16) - τ_a| <= 131072.
* Pairs are matched one to one, smallest D first. Among equal D the smaller p
  wins, then the smaller a.
* A matched new path takes τ, ρ and ω of its active path, and
  φ = (φ_a + θ(g_a) - θ(g_p)) mod 2^24, so the coefficient conj(g) e^(-jφ)
  keeps its angle across the swap.
* An unmatched new path keeps τ = d_p << 16 and gets ρ = 0, ω = ω̄ and
  φ = (1016 ω̄) mod 2^24, which advances it by the channel's mean rate over
  the 254 symbols from the middle of the estimated block to the swap.

ω̄ is the mean phase rate of the channel's valid active paths before the swap,
``sat16((Σω × R[n]) >>> 16)`` with n paths and R = 65536, 32768, 21845, 16384,
13107, 10923, 9362, 8192, 7282, 6554, 5958, 5461 for n = 1 to 12, and 0 when
the channel has none. R rounds some reciprocals up, so the product can leave
the 16-bit range by up to 2; sat16 clamps it to -32768 to 32767, and the rate field and φ
both take the clamped value.

θ(g) is the angle of g in units of 2^-24 circle, by CORDIC:

.. code-block:: text

   x = g.i, y = g.q, θ = 0                      20-bit signed x and y
   if g = 0: θ = 0, done
   if x < 0: x = -x, y = -y, θ = 2^23
   for i in 0 .. 15:
       if y >= 0: x, y, θ = x + (y >>> i), y - (x >>> i), θ + A[i]
       else:      x, y, θ = x - (y >>> i), y + (x >>> i), θ - A[i]
   θ = θ mod 2^24

   A = 2097152 1238021 654136 332050 166669 83416 41718 20860
       10430 5215 2608 1304 652 326 163 81

Limitations
-----------

The algorithm above has three known weaknesses. The RTL implements it as
specified, so each one is a property of the chip, not a fault of the RTL. Each
is shown by a model case in ``tests/cases/``, and ``make model-limits`` prints
the main figures of all three. These cases report figures
and are not pass or fail tests of the design, and the testbench does not run
them.

Side-lobe paths
~~~~~~~~~~~~~~~

The triangular pulse puts half of each symbol into the odd samples beside its
instant, so an arrival at delay d also correlates at d - 1 and d + 1 with half
its gain. Once the arrivals of a channel are taken, matching pursuit fills the
remaining entries with these neighbours and then with noise peaks. The delay
loop of a side-lobe path pulls it onto its arrival, so with more paths than
arrivals an arrival is tracked several times and some paths track nothing.

``doppler8`` is ``doppler`` with eight paths per channel, over 2,760 sample
times (blocks 0 to 4 and 200 samples of block 5). The list of block 0 holds
12, 47, 11, 13, 48, 46, 82 and 124 on channel 2 and 5, 88, 6, 4, 89, 87, 221
and 88 again on channel 7 (``--estimate 0``). At symbol 1054 (``--symbol 1054``)
channel 2 tracks the arrival at 12 with three paths (12.05 to 12.26) and the
one at 47 with three (46.79 to 46.92), and channel 7 likewise, while four
paths sit at 7.61, 251.98, 243.42 and 215.60 where there is no arrival.

.. list-table::
   :header-rows: 1

   * - Case
     - Paths
     - Decisions from symbol 382 that differ from ``tx.hex``
   * - ``doppler``
     - 2
     - 1 of 800 (symbol 386, block 1)
   * - ``doppler8``
     - 8
     - 3 of 868 (symbols 383 and 386, block 1, and 1054, block 4)

Symbols 382 to 386 fall in the pull-in after the first swap. Symbol 1054 is
lost with V = (70,138,630, -216,084) and soft values (33, 0), so the
soft byte hides the wrong decision. ``doppler`` decides the same symbol
correctly. The figures come from::

   python3 model/jialing_model.py tests/cases/doppler8 --errors
   python3 model/jialing_model.py tests/cases/doppler --errors

Note that two paths are not always enough to avoid the effect. In
``doppler`` the estimate of block 3 lists the side lobe at 11 on channel 2
in place of the arrival at 47, so the swap before symbol 1150 drops the
tracked path at 47.10.

Mean rate of a vanished arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mean phase rate ω̄ that an unmatched new path gets (see `Handover`_)
averages every valid active path of the channel. A path whose arrival has
vanished stays valid until the next swap, and its phase loop then runs on
noise and interference, so its ω pulls ω̄ away from the channel's rate.

In ``handover`` the arrival at 61 is present in block 0 only. At the swap of
block 3, channel 0 has active paths at 10.00 (ω = 1,239) and 60.47
(ω = -3,846), and the new path at 12 is unmatched and gets ω̄ = -1,304. The
arrivals turn at 0.5 Hz, which is ω = 262 (one unit of ω is 1.907 mHz at
8 ksym/s).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - ω̄ given to path 1
     - -1,304 (-2.49 Hz)
   * - Error against the arrival's rate
     - -1,566 (-2.99 Hz)
   * - Error of the starting phase 1016 ω̄
     - -34.1 degrees
   * - ω̄ without the vanished path
     - 1,239 (+977 against the arrival's rate)
   * - Decisions from symbol 382 that differ from ``tx.hex``
     - 0 of 306

No decision is lost in this case, because channel 4 carries the decisions.
The loop of path 1 also moves its ω far more than the start error within a
few symbols (20,440 at symbol 660), so the case does not show how much
the wrong start costs. The figures come from::

   python3 model/jialing_model.py tests/cases/handover --errors --swaps
   python3 model/jialing_model.py tests/cases/handover --symbol 660 --path 1

Drift past the search range
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate searches delays 0 to 255, while a path is tracked up to 260.0.
An arrival beyond about 257 half-symbols is no longer found, and a new path
found at 255 is not handed over once the active path is more than two
half-symbols away. The swap then drops the tracked path while it is still in
range, and retirement at 260.0 is reached only by a path that crosses from
256 to 260 within one list period (``drift``, 0.02 half-symbols per symbol).

``drift_drop`` lets channel 0 drift up from 256.0 at 0.005 half-symbols per
symbol from arrival time 528, which reaches 260.0 near symbol 1198. Channel
1 holds still at 0.0 and carries the decisions.

.. list-table::
   :header-rows: 1

   * - Swap before symbol
     - τ of the dropped path
     - New path starts at
     - Tracking after the swap
   * - 638
     - 257.04
     - 255.0
     - within 0.25 of the arrival by symbol 708
   * - 894
     - 258.43
     - 255.0
     - still at 255.17 at symbol 916, with the arrival at 258.58

The path is dropped about 560 symbols before it would have been retired, and
from then on every list period restarts channel 0 two to three and a half
half-symbols away from its arrival. No decision is lost, 0 of 544 from symbol
382, because channel 1 carries the decisions. The figures come from::

   python3 model/jialing_model.py tests/cases/drift_drop --errors --path 0 --symbol 708 --symbol 916

Memories and arbitration
------------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Role
   * - ``hist_b0_p0`` to ``hist_b1_p3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - history, bank b, channel pair p
   * - ``plist_0``, ``plist_1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - path lists, active and next by turns

The wrappers ``sram_512x64`` and ``sram_256x64`` tie the BIST inputs low and
A_DLY high and register the read data in the pin channel, with no logic ahead
of the flop. Each macro has its own address and control registers. A read
granted in cycle t returns data in cycle t + 3.

Each macro serves one access a cycle. Its priority is front-end write, then
tracker, then estimator, then SPI. The history write data leaves one register
for all eight history macros, so at most one history write is granted per cycle
across the field, and an estimator write comes before a front-end write. In a
read-modify-write pass the estimator alternates reads and writes, and
front-end writes take its read cycles. The FIFO absorbs the wait.

While an SPI request waits, the estimator yields one cycle in 64 to it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``core_clk``
     - pad ``core_clk``
     - 8.47 ns (40 ns in shift)
     - every datapath unit, registers
   * - ``fe_clk``
     - pad ``fe_clk``
     - 122.07 ns
     - ``fe_rx``, FIFO write side
   * - ``spi_sck``
     - pad ``spi_sck``
     - 80 ns or longer
     - ``spi_slave`` shift logic
   * - ``out_clk``
     - divider flip-flop, ``core_clk`` / 16
     - 135.52 ns
     - generated clock on the port

The three input clocks are asynchronous to each other. Crossings use
``sync_2ff``, the Gray-pointer FIFO and the SPI request handshake. In shift
mode ``clk_mux`` puts the ``fe_clk`` and ``spi_sck`` domains on ``core_clk``.
Clock gates stop every register bank between its loads, as `Clock gating`_
describes.

Clock gating
------------

Every register bank of 8 or more flip-flops that load under one condition is
clocked through a clock gate of its own (``clk_gate``, the PDK's
``sg13g2_slgcp_1``) and loads on every edge of its gated clock, so it has no
hold multiplexer. The gate's latch takes the enable while the clock is low,
and the enable must be stable by the rising edge at the gate. A bank with a
synchronous clear or a second load condition is gated on the OR of its
conditions and keeps the data selection as logic. Registers whose condition
loads fewer than 8 flip-flops keep their load enable.

Each gate also opens while the reset of its own bank is asserted. The
flip-flops behind it then see clock edges during reset as ungated flip-flops
do, so a simulation that starts with the reset already low still loads their
reset values. The reset is the one that the bank's unit takes (see `Resets`_):
``rst_n`` alone for the registers, which keep their state across the soft
resets, and for the output bus, which a soft reset clears synchronously (see
`Output bus`_), ``rst_n`` or ``CTRL.CORE_SRST`` for the datapath units, ``rst_n`` or ``CTRL.FE_SRST`` for ``fe_rx``, either soft reset for the
FIFO write side, and ``spi_cs_n`` high for the SPI shift logic. A bank without
a reset that opens during a soft reset only loads data that its unit discards
after the reset.

Every enable is known once reset has acted, which the four-state reset
simulation checks for each gate. Some enables compare words read from
memories or from the FIFO: the handover's closer pair, the tap search's
previous metric, and the history control's gates, which read the pair field
of the FIFO word. They are used only in steps that read written words, and in
a four-state simulation they are unknown only where such a step reads a word
that was never written. The test
enable of every gate is ``scan_en``, so all gates are open in shift mode.

The three unit gates stay: the lanes' gate (``u_lane_clock``, open during an
estimate), the tracker's datapath gate (``u_clk_gate``, open while a symbol is
processed and during the training fill, which loads the PN seed and writes
slots 384 to 511) and the decided-symbol buffer's gate (open on a write). Bank gates
inside the lanes and the tracker take the unit's gated clock, so two gates
are cascaded there, and the decided-symbol buffer's gate sits below the
tracker's.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Flip-flops on gated clocks
   * - Estimator (``mp_est``, 4 lanes)
     - 44 and the lanes' gate
     - 1,890
   * - Tracker and equalizer
     - 32, the tracker's gate and the buffer's gate
     - 2,615
   * - Path-list control with its two CORDICs
     - 24
     - 619
   * - History control
     - 6
     - 160
   * - Front end and FIFO
     - 9
     - 597
   * - Output bus
     - 5
     - 73
   * - SPI and registers
     - 12
     - 236
   * - Chip
     - 135
     - 6,094

The tables below give each bank gate, the registers that it clocks and the
condition under which they load. A name with ``[k]`` stands for one gate per
array word, and a gate written ``g_name[k].u_cg_name`` in the RTL is listed
by its short name.

Estimator
~~~~~~~~~

The four lanes each have the first four gates, below the lanes' gate.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Bits
     - Loads when
   * - ``u_cmac.u_cg_accumulator``
     - accumulator halves and carries
     - 82
     - the first sample of a pass arrives, or a product term is added
   * - ``u_cmac.u_cg_part_sum``
     - partial sum and carry
     - 66
     - a multiplier operand is valid
   * - ``u_cmac.u_cg_mul_sum``
     - product sum
     - 33
     - a partial sum is valid
   * - ``u_cg_gain``
     - lane gain, I and Q
     - 32
     - the last accumulation of a pass ends
   * - ``u_cg_settings``
     - bank, origin, path count, channel mask
     - 22
     - an estimate starts
   * - ``u_cg_cycle_count``
     - estimate cycle counter
     - 32
     - an estimate starts or runs
   * - ``u_cg_est_cycles``
     - ``EST_CYCLES``
     - 32
     - the tap sums are done
   * - ``u_cg_path``
     - path and path index
     - 11
     - a channel opens, or a path closes with more to find
   * - ``u_cg_pass_count``
     - read count of a pass
     - 9
     - a history read is granted, or the estimate aborts
   * - ``u_cg_pass_delay``
     - pass number and base delay
     - 14
     - a pass ends with another to run, or a channel opens or closes
   * - ``u_cg_result``
     - result delay, mask and channel flags
     - 14
     - a correlation pass ends
   * - ``u_cg_write_count``
     - residual write count
     - 8
     - a winner is ready, or a write is granted
   * - ``write_queue[k]``, 4 gates
     - one residual queue word each
     - 32
     - the word is pushed
   * - ``u_cg_best``
     - running best magnitude, delay and gain
     - 72
     - each compare of a path search (the hold select stays, see below)
   * - ``u_cg_winner``
     - update sum and difference, write position, path record
     - 84
     - a winner is ready
   * - ``u_symbols.u_cg_lane_slot``
     - lane slot
     - 9
     - the symbol register restarts or shifts
   * - ``u_symbols.u_cg_stream_count``
     - stream count
     - 8
     - the symbol register restarts or a sample shifts in
   * - ``u_symbols.u_cg_pass``
     - pass number and base
     - 12
     - the symbol register restarts, or the last sample of a pass shifts in
   * - ``u_symbols.u_cg_taps``
     - symbol taps
     - 8
     - the symbol register shifts
   * - ``u_symbols.u_cg_update_slot``
     - update slot
     - 9
     - a residual update loads or fetches
   * - ``u_taps.u_cg_step``
     - tap-sum step
     - 8
     - the tap-sum sequencer starts or advances (an abort leaves it until the
       next start)
   * - ``u_taps.u_cg_outer``, ``u_taps.u_cg_inner``
     - outer and inner path, I, Q and delay
     - 40 each
     - that path's list word returns
   * - ``u_taps.u_cg_acc_i_low``, ``_i_high``, ``_q_low``, ``_q_high``
     - the tap accumulators, in 24-bit halves
     - 24 each
     - a read of that part, rounding, or that half's multiply step
   * - ``u_taps.u_cg_best``
     - best metric and lag
     - 39
     - each metric read of the lag search (the hold select stays, see below)
   * - ``u_taps.u_cg_prev``
     - previous metric and lag
     - 39
     - a tap is written and another follows

The two running-best registers (``u_cg_best`` in the estimator and in the tap
sums) are clocked on every compare and keep a hold select, because their exact
load condition depends on the lanes' unreset results and on SRAM read data,
which may be unknown after reset. The symbol selection (``est_select``) loads
every cycle and has no gate.

Tracker and equalizer
~~~~~~~~~~~~~~~~~~~~~

Every gate but ``u_cg_symbol`` is below the tracker's gate.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Bits
     - Loads when
   * - ``u_cg_symbol``
     - symbol m, sample n, bank and the active list's valid bits
     - 130
     - a symbol starts
   * - ``u_cg_word0``
     - path index, gain, delay
     - 71
     - word 0 of the path returns for processing
   * - ``u_cg_word1``
     - delay rate, phase, phase rate, exponent
     - 62
     - word 1 of the path returns
   * - ``u_fetch.u_cg_position``
     - history position
     - 18
     - the path's delay returns, or a history read is granted
   * - ``u_fetch.sample[k]``, 4 gates
     - one history sample each
     - 32
     - that sample returns
   * - ``u_loop.u_cg_update``
     - next phase, phase rate, delay and delay rate
     - 88
     - the loop's last step
   * - ``u_loop.u_cg_phase_step``
     - phase step
     - 18
     - the loop is idle
   * - ``u_loop.u_cg_delay_step``
     - delay step
     - 18
     - the loop's first step
   * - ``u_frac_interp.u_cg_operands``
     - fraction, derivative flag, centre sample
     - 55
     - an interpolation starts
   * - ``u_frac_interp.coefficient[k]``, 2 gates
     - Farrow coefficients of one part
     - 60
     - that part's coefficient step
   * - ``u_frac_interp.u_cg_y_i``, ``_y_q``, ``_dy_i``, ``_dy_q``
     - interpolated sample and derivative
     - 16 each
     - that result's step
   * - ``u_phase_rot.u_cg_phase``
     - phase
     - 9
     - a rotation starts
   * - ``u_phase_rot.u_cg_sine``
     - sine
     - 12
     - the rotator is idle
   * - ``u_phase_rot.u_cg_cosine``
     - cosine
     - 12
     - the first rotation step
   * - ``u_phase_rot.u_cg_z_i``, ``_z_q``, ``_dz_i``, ``_dz_q``
     - rotated sample and derivative
     - 16 each
     - that result's step
   * - ``u_mf_eq.u_cg_tap``
     - feedback tap symbol and weight
     - 58
     - a tap word returns
   * - ``u_mf_eq.u_cg_phase_error``, ``_delay_error``
     - loop errors
     - 34 each
     - an error is pending (delay error on a restart)
   * - ``u_mf_eq.u_cg_shift``
     - output shift count and rounding
     - 8
     - a decision, or while shifting
   * - ``u_mf_eq.u_cg_soft``
     - soft values
     - 16
     - shifting ends
   * - ``u_mf_eq.u_cg_fill``
     - buffer fill count
     - 8
     - a fill starts, or a fill write is taken
   * - ``u_pn_gen.u_cg_state``
     - PN register
     - 16
     - the seed loads, or the sequence advances

The tracker keeps no copy of a path-list word. The feedback tap word goes to
the equalizer in the cycle it returns, and each path's two words are read
again once the path registers are free and load them directly (``u_cg_word0``
and ``u_cg_word1``). That adds one path-list read a path and takes the
tracker from 8,414 to 9,175 cycles a symbol at 96 paths. The path registers
themselves stay, because the host can read the active list between the
tracker's reads and the path's fields are used for 40 to 60 cycles.

Path-list and history control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Bits
     - Loads when
   * - ``u_plist_ctrl.new_delay[k]``, 12 gates
     - delay of new path k
     - 16
     - that path's word returns during the swap set-up
   * - ``u_plist_ctrl.write_data[k]``, 2 gates
     - list write data of macro k
     - 64
     - that list is written
   * - ``u_plist_ctrl.u_cg_best``
     - best distance and pair
     - 26
     - a closer pair is found
   * - ``u_plist_ctrl.u_cg_match``
     - free flags and match valid
     - 36
     - a channel starts, or a pair is decided
   * - ``u_plist_ctrl.u_cg_omega_sum``
     - phase-rate sum and count
     - 24
     - a channel starts, or a rate is added
   * - ``u_plist_ctrl.u_cg_multiply``
     - mean-rate product and step
     - 25
     - the multiply starts or runs
   * - ``u_plist_ctrl.u_cg_omega_mean``
     - mean phase rate
     - 21
     - the multiply ends
   * - ``u_plist_ctrl.u_cg_channel``
     - channel and base address
     - 11
     - a channel loads
   * - ``u_plist_ctrl.u_cg_remaining``
     - paths remaining
     - 12
     - the count loads
   * - ``u_plist_ctrl.u_cg_current``
     - current new and active path
     - 8
     - a path is issued
   * - ``u_angle_act.u_cg_rotate``, ``u_angle_new.u_cg_rotate``
     - CORDIC x, y, angle and step
     - 68 each
     - the CORDIC starts or runs
   * - ``u_hist_ctrl.u_cg_write_data``
     - history write data and mask
     - 66
     - an estimator or front-end write is granted
   * - ``u_hist_ctrl.u_cg_sample``
     - sample count
     - 9
     - a sample time completes, or a swap ends
   * - ``u_hist_ctrl.u_cg_block_count``
     - block count and previous-block flag
     - 17
     - a swap ends, or training starts
   * - ``u_hist_ctrl.u_cg_symbol``
     - symbol m, sample n and bank
     - 34
     - a symbol is launched
   * - ``u_hist_ctrl.u_cg_pending``
     - pending half and bank
     - 9
     - a symbol trigger is taken
   * - ``u_hist_ctrl.u_cg_estimate``
     - estimate origin and bank
     - 25
     - an armed estimate starts

Front end, output, SPI and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Registers
     - Bits
     - Loads when
   * - ``u_fe_rx.u_cg_bytes``
     - ``fe_clk``
     - byte buffer and count
     - 61
     - a byte is accepted
   * - ``u_fe_fifo.word[k]``, 8 gates
     - ``fe_clk``
     - FIFO word k
     - 67
     - word k is written
   * - ``u_out_tx.symbol[k]``, 4 gates
     - ``core_clk``
     - output buffer word k
     - 16
     - word k is pushed
   * - ``u_out_tx.u_cg_out_data``
     - ``core_clk``
     - ``out_data`` and ``out_valid``
     - 9
     - ``out_clk`` falls with a byte to send or with ``out_valid`` high, so
       that ``out_valid`` falls after the second byte
   * - ``u_spi_slave.u_cg_frame``
     - ``spi_sck``
     - write data and edge count
     - 22
     - in a frame
   * - ``u_cfg_regs.u_cg_request_data``
     - ``core_clk``
     - synchronized write data
     - 16
     - a write request arrives through its synchronizer
   * - ``u_cfg_regs.u_cg_pn_seed``, ``u_cg_estimate_config``, ``u_cg_memory_address``
     - ``core_clk``
     - ``PN_SEED``, ``EST_CFG``, ``MEM_ADDR``
     - 16, 12, 13
     - the register is written
   * - ``u_cfg_regs.write_word[k]``, 4 gates
     - ``core_clk``
     - ``MEM_WDATA`` word k
     - 16
     - the word is written
   * - ``u_cfg_regs.u_cg_command``
     - ``core_clk``
     - memory command
     - 13
     - a command is accepted
   * - ``u_cfg_regs.u_cg_read_data``
     - ``core_clk``
     - memory read data
     - 64
     - a memory read returns
   * - ``u_cfg_regs.u_cg_read_value``
     - ``core_clk``
     - register read value
     - 16
     - a register read starts

No flip-flop runs on ``out_clk``, which is itself the divider's flip-flop.
Synchronizers are never gated.

Savings
~~~~~~~

Release 1.1's sign-off gives 61.39 mW on the workload at the typical corner,
28.45 mW of it in the clock network and 22.40 mW in the flip-flops, with three
clock gates in the chip. Its synthesis counts 63,386 logic cells in the nine
units at ``LANES`` = 4, where the plan had about 31,000 at 8 lanes. The
register inventory (run ``15``) found 7,820 enable multiplexer cells and 116
banks of 8 or more flip-flops under one load condition, which load in 10.6% of
workload cycles on average (weighted by flip-flops). An enable multiplexer
takes 1.7 cells a flip-flop on average (often a NAND2 and an O21AI), so the
saving in cells can exceed the count of gated flip-flops. From those figures,
gating every bank saves an estimated 18.3 mW and 4,000 to 6,800 cells. The
power estimate takes a holding flip-flop's clock-pin energy from sign-off's
own per-instance power (43.3 fJ a cycle). With the Liberty's hold-state
tables alone (21.1 fJ) the saving would be 10.0 mW, which leaves 51.4 mW, so
the 50 mW target rests on the sign-off figure and is measured on the routed
chip. The
targets are at most 50 mW on the same workload and at most 60,000 logic cells,
counted as release 1.0 counted its 63,386. ``LANES`` stays at 4: the chip
exceeds 31,000 cells at every lane count from 4 to 16, so 4 is nearest.

Release 2.0 is a new build from its RTL, not an ECO of release 1.0: it is
synthesized again and gets its own outline, and its die area joins the
design's sign-off configuration as a goal beside the specification's limit
of 8,097,480 um2.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n`` low
     - every domain: asserted at once, released through ``rst_sync`` in the
       core and front-end domains; the SPI shift logic is released by the
       next falling ``spi_cs_n``
     - 100 ns
   * - ``CTRL.CORE_SRST`` = 1
     - core datapath (history control, estimator, tracker, equalizer, lists'
       valid bits) and both FIFO pointers, then training starts; the output
       queue and bus are cleared where ``out_clk`` falls, and ``out_clk``
       runs on (see `Output bus`_); registers and the SPI side keep their
       state
     - 250 ns (two ``fe_clk`` periods, for the FIFO write side)
   * - ``CTRL.FE_SRST`` = 1
     - ``fe_rx`` and both FIFO pointers. Block numbering goes on from the
       next first-of-block word. A block that the reset cuts short is bad,
       and a complete block stays good.
     - 250 ns
   * - ``spi_cs_n`` high
     - SPI bit counter and frame state
     - 100 ns

The soft resets are level bits: the host writes 1 and later 0. Any two SPI
frames are at least 2.56 us apart, so they always meet their minimum length.
The front end accepts bytes from the third rising edge of ``fe_clk`` after a
reset ends. The core accepts FIFO words from the third rising edge of
``core_clk`` after a reset ends.

After ``rst_n`` rises, the core ignores SPI requests until it has seen
``spi_cs_n`` high through its synchronizer, which runs during reset. A frame
that was in progress when ``rst_n`` rose is therefore ignored, and a frame
whose ``spi_cs_n`` falls 40 ns or more after ``rst_n`` rises is accepted.

SPI
---

SPI uses mode 0 framing with 32-bit frames, most significant bit first. The
host drives ``spi_mosi`` and reads ``spi_miso``; both are sampled on rising
edges of ``spi_sck``. Frame bit 31 is 1 for a write, bits 30:24 hold the
register address, bits 23:16 are ignored and bits 15:0 hold the write data.
``spi_miso`` changes after each rising edge. The bit that the host samples at
the rising edge of frame bit j is read-data bit j, so the register value
appears in bits 15:0 of the frame. All other bits read 0.

A write takes effect after the 32nd rising edge. A read is started after the
8th rising edge and its value is captured at the 16th. ``spi_cs_n`` must stay
low for at least 40 ns after the last rising edge and high for at least 100 ns
between frames.

Output bus
----------

``out_clk`` is ``core_clk`` divided by 16 and is high for 8 core cycles.
``out_data`` and ``out_valid`` change when ``out_clk`` falls, so the board
samples them on the rising edge, 67.8 ns after each change. Each decided
symbol sends two bytes on consecutive ``out_clk`` cycles with ``out_valid``
high: soft I, then soft Q. ``out_valid`` is low otherwise.

Only ``rst_n`` stops ``out_clk``, which is low while ``rst_n`` is low. While
``CTRL.CORE_SRST`` is 1, ``out_clk`` runs on with every high phase 8 core
cycles long. At the first fall of ``out_clk`` after ``CORE_SRST`` is set, or
at the next one where a symbol's Q byte is still to go, the queued decisions
are discarded and ``out_valid`` and ``out_data`` go to 0; they stay 0 until
the first decision after ``CORE_SRST`` is released, and change only where
``out_clk`` falls.

Scan
----

In shift mode ``test_mode`` and ``scan_en`` are 1. Four chains, balanced to
within one flip-flop, run from ``scan_in[3:0]`` to ``scan_out[3:0]``. Reset
synchronizers pass ``rst_n`` straight through, ``test_mode`` holds off the
``spi_cs_n`` clear and every clock gate is open. ``scan_out`` is gated by
``test_mode`` so that it is 0 in functional mode.

Pads and floorplan
------------------

The chip has 66 pads: 38 signal, 8 VDD and 8 VSS core supply, 6 IOVDD and 6
IOVSS. Every output uses ``sg13g2_IOPadOut16mA``, which into 10 pF is as fast
as the 30 mA pad at the slow corner and draws less current from the single
south I/O supply pair.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads, in order (south west to east, others as placed)
   * - South
     - fe_clk, fe_frame, fe_valid, fe_data[7] to fe_data[0], IOVDD, IOVSS,
       out_data[0] to out_data[7], out_valid, out_clk
   * - West
     - core_clk in the middle; rst_n, test_mode, scan_en, spi_sck, spi_cs_n,
       spi_mosi, spi_miso; 3 VDD, 3 VSS, 1 IOVDD, 1 IOVSS
   * - North
     - scan_in[3:0], irq; 2 VDD, 2 VSS, 2 IOVDD, 2 IOVSS
   * - East
     - scan_out[3:0]; 3 VDD, 3 VSS, 2 IOVDD, 2 IOVSS

Pads stand at a 90 um pitch (80 um cell and a 10 um filler). With 70 um bond
pads outside the 180 um I/O cells and a 70 um seal-ring offset, the 23 south
pads set the die width to 2 x (70 + 70 + 180) + 23 x 90 = 2,710 um. The core
is about 1,990 um wide, which leaves 40 um on each side for the core ring.

The ten macros (784.5 um wide) stand in two columns of five, flush with the
west and east core edges, leaving a spine of about 420 um. The west column
holds pairs 0 and 1 and ``plist_0``, the east pairs 2 and 3 and ``plist_1``.
From the bottom each column holds its path list (R0, pins down into the logic
band), a 30 um halo, and two pairs of history macros: the lower macro of each
pair MX with pins up, the upper R0 with pins down, facing each other across a
100 um pin channel that holds the capture and address registers of both. The
columns are placed so that the lower pin channel faces the ``core_clk`` pad in
the middle of the west side, and the logic band takes the rest of the core
below them. The core height follows from 54% utilization at the floorplan.

Release 2.0 keeps the die width and derives its height from the cell area of
its first synthesis: 970,065 um2 of cells with scan flip-flops and 1,387,180
um2 of macros at 54% give a core of 1,989.60 x 2,196.18 um. The die spans
(0, 0) to (2,710.00, 2,920.00) um, 7,913,200 um2, and the core (360.00,
362.88) to (2,349.60, 2,559.06) um. Release 1.0's die was 2,988.00 um tall.
An RTL change needs a reason from a report, a review finding or a failing
test.

Package leads
~~~~~~~~~~~~~

The die is mounted in the 100-lead TQFP with its north edge toward leads 76 to
100. The package counts its leads counter-clockwise from lead 1 at the pin-1
corner, 25 to a side. Leads 1 to 25 run down the west side, 26 to 50 along the
south side from west to east, 51 to 75 up the east side and 76 to 100 along the
north side from east to west. The 66 pads are bonded in the order of the pad
ring, so that no bond wire crosses another, and the other 34 leads are not
connected.

The bonded leads were chosen side by side as the leads nearest to their bond
pads when the die edge is scaled to the 25 leads of its side, keeping the ring
order with the least sum of squared distances. The 23 south pads stand closer
together than that, so they take leads 27 to 49 and leave only the corner
leads free. On the other sides the pads stand wider apart than the scaled
leads, so the free leads fall at the corners and, every few leads, between two
pads.

``scripts/pad_list.tcl`` reads the table below to build the pad and bond list,
so the assignment is changed here and nowhere else.

.. table:: Lead assignment

   ====  =====  ====================
   Lead  Side   Pad
   ====  =====  ====================
   1     West   not connected
   2     West   not connected
   3     West   not connected
   4     West   u_pad_vss_west_2
   5     West   u_pad_vdd_west_2
   6     West   u_pad_scan_en
   7     West   not connected
   8     West   u_pad_test_mode
   9     West   u_pad_rst_n
   10    West   u_pad_spi_sck
   11    West   u_pad_vss_west_1
   12    West   u_pad_core_clk
   13    West   not connected
   14    West   u_pad_vdd_west_1
   15    West   u_pad_spi_cs_n
   16    West   u_pad_spi_mosi
   17    West   u_pad_iovss_west
   18    West   u_pad_iovdd_west
   19    West   not connected
   20    West   u_pad_spi_miso
   21    West   u_pad_vdd_west_0
   22    West   u_pad_vss_west_0
   23    West   not connected
   24    West   not connected
   25    West   not connected
   26    South  not connected
   27    South  u_pad_fe_clk
   28    South  u_pad_fe_frame
   29    South  u_pad_fe_valid
   30    South  u_pad_fe_data_7
   31    South  u_pad_fe_data_6
   32    South  u_pad_fe_data_5
   33    South  u_pad_fe_data_4
   34    South  u_pad_fe_data_3
   35    South  u_pad_fe_data_2
   36    South  u_pad_fe_data_1
   37    South  u_pad_fe_data_0
   38    South  u_pad_iovdd_south
   39    South  u_pad_iovss_south
   40    South  u_pad_out_data_0
   41    South  u_pad_out_data_1
   42    South  u_pad_out_data_2
   43    South  u_pad_out_data_3
   44    South  u_pad_out_data_4
   45    South  u_pad_out_data_5
   46    South  u_pad_out_data_6
   47    South  u_pad_out_data_7
   48    South  u_pad_out_valid
   49    South  u_pad_out_clk
   50    South  not connected
   51    East   not connected
   52    East   not connected
   53    East   not connected
   54    East   u_pad_vss_east_0
   55    East   u_pad_vdd_east_0
   56    East   not connected
   57    East   u_pad_scan_out_0
   58    East   u_pad_iovdd_east_0
   59    East   not connected
   60    East   u_pad_iovss_east_0
   61    East   u_pad_scan_out_1
   62    East   u_pad_vdd_east_1
   63    East   not connected
   64    East   u_pad_vss_east_1
   65    East   u_pad_scan_out_2
   66    East   u_pad_iovss_east_1
   67    East   not connected
   68    East   u_pad_iovdd_east_1
   69    East   u_pad_scan_out_3
   70    East   not connected
   71    East   u_pad_vdd_east_2
   72    East   u_pad_vss_east_2
   73    East   not connected
   74    East   not connected
   75    East   not connected
   76    North  not connected
   77    North  not connected
   78    North  not connected
   79    North  u_pad_vdd_north_1
   80    North  not connected
   81    North  u_pad_vss_north_1
   82    North  u_pad_scan_in_3
   83    North  not connected
   84    North  u_pad_scan_in_2
   85    North  u_pad_iovdd_north_1
   86    North  not connected
   87    North  u_pad_iovss_north_1
   88    North  u_pad_irq
   89    North  u_pad_iovss_north_0
   90    North  not connected
   91    North  u_pad_iovdd_north_0
   92    North  u_pad_scan_in_1
   93    North  not connected
   94    North  u_pad_scan_in_0
   95    North  u_pad_vss_north_0
   96    North  not connected
   97    North  u_pad_vdd_north_0
   98    North  not connected
   99    North  not connected
   100   North  not connected
   ====  =====  ====================

Clock tree
----------

The root buffer stands at the west core edge facing the ``core_clk`` pad. The
trunk runs east to the spine, and branches go to each pin channel and to the
logic band. Leaves drive at most 8 sinks. The SRAM clock pins hang on a tap
about 1.0 ns ahead of the mean flop arrival at the slow corner, so that with
the macro's internal delay (1.0 ns slow, 0.35 ns fast) the macro samples with
the flops. Skew across flops and SRAMs, each SRAM counted at its pin arrival
plus that internal delay, stays within 0.6 ns, and insertion from the pad
within 3.5 ns. Both are taken with the 5% on-chip variation derates: a sink
late at 1.05 times its delays against another early at 0.95 times, less the
credit of their common path. The tree's seven roots (the SRAM, capture,
free-running, lane, datapath and two test-clock branches) all hang on the
pad's output, so that credit is about 0.02 ns, and the derates add about
0.25 ns to the nominal spread of a tree 2.6 ns deep below the pad.

Each clock gate stands beside its bank and the tree is buffered from its
output to the bank's flip-flops within the Liberty limits of
``sg13g2_slgcp_1`` (an X1 cell, 0.3 pF at most on ``GCLK``), so a large bank,
such as the decided-symbol buffer's 1,033 flip-flops, gets more than one
buffer level below its gate. A bank gate drives a tree of its own, with
leaves of at most 8 flip-flops, routed at the default spacing. The tree is
balanced across gated and ungated sinks, so a gate's own delay is taken out
of the buffers above it: a bank gate is hung higher up its parent's tree
than the flip-flops beside it. The deepest
sinks are behind two cascaded gates. Shift mode, where the front-end and
SPI flops join ``core_clk`` through the clock muxes, has the least room.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
   * - SRAM read path, slow corner
     - 6.56 ns x 1.05 + 0.1 ns setup + 0.25 ns uncertainty = 7.24 ns of 8.47,
       plus about 1 ns from the early SRAM clock
   * - Front-end input
     - 122.07 - 55 = 67 ns for pad and tree
   * - SPI output
     - launched on the rising edge, 80 - 36 = 44 ns
   * - Output bus
     - data changes on the falling ``out_clk`` edge, 67.8 ns before the
       board's rising edge, against 61 ns of output delay
   * - Estimate
     - 1,631,000 cycles at 4 lanes against 1,850,000 available
   * - Tracker
     - at most 200 + 120V cycles per symbol at V paths (11,720 at 96 paths, 14,750
       at the top rate), plus one cycle per skipped symbol number, at most
       511, for the first symbol after skipped numbers; 9,175 measured at 96
       paths
   * - List swap
     - at most 4,000 cycles; 3,482 measured at full lists with every path
       matched
   * - Power
     - at most 50 mW on the workload at the typical corner; estimated
       43.1 mW (up to 51.4 mW)
   * - Logic cells
     - at most 60,000 at synthesis without synthesis buffers; estimated
       56,600 to 59,400, 55,820 at the first synthesis
   * - Core-clock skew and insertion
     - at most 0.6 ns of skew across flip-flops and SRAMs (each SRAM at its
       pin plus its internal delay) and 3.5 ns of insertion from the pad, in
       both modes at the slow and fast corners, with the 5% derates and
       common-path pessimism removed
   * - Hold buffers
     - under 8% of the cell area
   * - Static IR drop
     - 3% of each rail
