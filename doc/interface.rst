Jialing-DFE interface
=====================

This page lists what you see at the ports and registers of ``jialing_chip``,
and what happens when requests meet on one address or resource. The arithmetic
behind the values is in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 
     - core clock, 118 MHz; scan clock in shift mode
   * - ``rst_n``
     - in
     - async
     - chip reset, active low, at least 100 ns
   * - ``test_mode``
     - in
     - static
     - 1 in scan modes, 0 in functional use
   * - ``scan_en``
     - in
     - ``core_clk``
     - scan shift enable
   * - ``scan_in[3:0]``
     - in
     - ``core_clk``
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - ``core_clk``
     - scan chain outputs, 0 while ``test_mode`` is 0
   * - ``fe_clk``
     - in
     - 
     - front-end clock, 8.192 MHz
   * - ``fe_frame``
     - in
     - ``fe_clk``
     - first byte of a block
   * - ``fe_valid``
     - in
     - ``fe_clk``
     - byte valid
   * - ``fe_data[7:0]``
     - in
     - ``fe_clk``
     - sample bytes
   * - ``spi_sck``
     - in
     - 
     - SPI clock, up to 12.5 MHz, runs only during frames
   * - ``spi_cs_n``
     - in
     - async
     - SPI select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sck``
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sck``
     - SPI data out, changes after each rising edge
   * - ``out_clk``
     - out
     - 
     - output bus clock, ``core_clk`` / 16
   * - ``out_data[7:0]``
     - out
     - ``out_clk``
     - soft decision bytes, change on the falling edge
   * - ``out_valid``
     - out
     - ``out_clk``
     - byte valid
   * - ``irq``
     - out
     - level
     - any enabled status bit

Registers
---------

Registers are 16 bits wide at 7-bit addresses. Unlisted addresses read 0 and
ignore writes. Bits outside the listed fields read 0, and ``MEM_CMD`` reads 0.
Reset values apply after ``rst_n``; the soft resets leave the registers
alone.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 0x4A44
     - chip identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0008
     - 0 ``CORE_SRST``, 1 ``FE_SRST``, 2 ``TRAIN`` (reads 0), 3 ``EST_EN``,
       4 ``COMMIT`` (reads 0)
   * - 0x02
     - ``STATUS``
     - R, W1C
     - 0x0900
     - 0 ``FE_OVERFLOW``, 1 ``BAD_BLOCK``, 2 ``EST_ABORT``, 3 ``REFUSED``,
       4 ``SYM_OVERRUN``, 5 ``SWAP`` (sticky, write 1 to clear); 8
       ``TRAINING``, 9 ``EST_BUSY``, 10 ``LIST_READY``, 11 ``MEM_READY``
       (live)
   * - 0x03
     - ``PN_SEED``
     - RW
     - 0x0001
     - training PN seed
   * - 0x04
     - ``EST_CFG``
     - RW
     - 0xFF0C
     - 3:0 ``PATHS``, 15:8 ``CH_MASK``
   * - 0x05
     - ``OUT_SHIFT``
     - RW
     - 0x0010
     - 5:0 soft output shift S
   * - 0x06
     - ``IRQ_MASK``
     - RW
     - 0x0000
     - 5:0, one bit per sticky status bit
   * - 0x07
     - ``BLOCK_COUNT``
     - R
     - 0x0000
     - blocks started since training began
   * - 0x08
     - ``EST_CYCLES_LO``
     - R
     - 0x0000
     - cycles of the last complete estimate, bits 15:0
   * - 0x09
     - ``EST_CYCLES_HI``
     - R
     - 0x0000
     - bits 31:16
   * - 0x10
     - ``MEM_ADDR``
     - RW
     - 0x0000
     - 15:14 role (0 active list, 1 next list, 2 history bank 0, 3 history
       bank 1); 10:0 address (lists: word 7:0; history: pair 10:9, word 8:0)
   * - 0x11
     - ``MEM_CMD``
     - W
     - 
     - bit 0: 0 starts a read, 1 a write; other bits ignored
   * - 0x12 to 0x15
     - ``MEM_RDATA0`` to ``3``
     - R
     - 0x0000
     - read data, bits 15:0 at 0x12 up to 63:48 at 0x15
   * - 0x16 to 0x19
     - ``MEM_WDATA0`` to ``3``
     - RW
     - 0x0000
     - write data, same order
   * - 0x20 to 0x25
     - ``ACT_VALID0`` to ``5``
     - R
     - 0x0000
     - active list valid bits, paths 16w to 16w + 15
   * - 0x28 to 0x2D
     - ``NEXT_VALID0`` to ``5``
     - RW
     - 0x0000
     - next list valid bits, same order

``STATUS`` reads 0x0900 after ``rst_n``, because training runs and the memory
port is ready. ``irq`` is high while any sticky status bit is set whose
``IRQ_MASK`` bit is set.

Memory access
-------------

The host reaches the memories by role, never by macro. Write ``MEM_ADDR``,
then ``MEM_CMD``. ``MEM_READY`` clears at once and sets when the access is
done. A read is posted: its data is in ``MEM_RDATA`` once ``MEM_READY`` is 1.
The role is resolved when the access is performed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``MEM_CMD`` write to the next list while no estimate runs
     - written; the valid bits are not changed
   * - ``MEM_CMD`` write to the active list or history, or to the next list
       during an estimate
     - refused: nothing is written, ``REFUSED`` is set, ``MEM_READY`` sets
   * - ``MEM_CMD`` while ``MEM_READY`` is 0
     - refused, ``REFUSED`` is set
   * - ``NEXT_VALID`` or ``COMMIT`` write during an estimate
     - refused, ``REFUSED`` is set
   * - SPI read of history bank k mod 2 during its estimate
     - returns the residual at the time of the access, or for pair 0 once
       the residual updates are done, a tap sum; which one is not defined
   * - SPI read and estimator on one macro
     - the estimator has priority but yields one cycle in 64, so a read ends
       within 70 cycles
   * - SPI read of the active list while the tracker runs
     - performed in a cycle that the tracker leaves free; the order is free
   * - front-end write and estimator write in one cycle
     - estimator first; the front-end word waits in the FIFO
   * - first word of a block while the tracker works
     - the word waits until every triggered symbol is finished
   * - first word of block k + 2 while the estimate of block k runs
     - the estimate is aborted, ``EST_ABORT`` is set and its list is not
       swapped in. The words that it wrote and the next-list valid bits that
       it set stay.
   * - symbol trigger while one symbol runs and one waits
     - dropped, ``SYM_OVERRUN`` set, no output for that symbol
   * - FIFO full when a word is formed
     - word dropped, ``FE_OVERFLOW`` set, bytes dropped until ``fe_frame``
   * - block shorter or longer than 512 samples
     - ``BAD_BLOCK`` set, the block is not estimated, its triggered symbols
       are still decided
   * - ``TRAIN`` while an estimate runs
     - the estimate is aborted (``EST_ABORT``) and training starts
   * - ``CTRL`` write with ``TRAIN`` and ``COMMIT``
     - training starts, ``LIST_READY`` reads 0 and no swap follows. A swap
       that starts in the cycle of the write or the next still exchanges the
       roles and sets ``SWAP``, with no valid path in either list.
   * - ``COMMIT`` and a complete estimate at one swap
     - both mean ready; the swap happens once
   * - ``STATUS`` read in the cycle where an estimate ends or starts
     - ``EST_BUSY`` changes one core cycle before ``LIST_READY``, so the
       read can show both 0 at the end, or both 1 at a start that cancels a
       ``COMMIT``
   * - ``rst_n`` released during an SPI frame
     - the frame is ignored
   * - ``MEM_CMD`` while ``CORE_SRST`` is set, or an access waiting when it
       is set
     - refused, ``REFUSED`` is set, ``MEM_READY`` sets
   * - next-list write waiting for its cycle when an estimate starts
     - withdrawn and refused, so the list never changes under an estimate
   * - status event in the same cycle as a write of 1 to its bit
     - the bit stays set
   * - ``COMMIT`` refused during an estimate
     - the other ``CTRL`` bits of that write still take effect
