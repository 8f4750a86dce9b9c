Turriff-QR interface
====================

This document gives what is seen at the ports and registers of ``turriff_qr`` and
of its tile ``qr_tile``. The function behind them is in the specification.

Top ports
---------

Every input is registered next to its pin and every output comes from a register,
except where the table says otherwise.

====================  =====  =====  ========  =========================================================
port                  dir    width  clock     description
====================  =====  =====  ========  =========================================================
``clk``               in     1                core clock, 850 MHz
``rst_n``             in     1      clk       core reset, synchronous, active low
``axi_aclk``          in     1                AXI4-Lite clock, ``clk`` divided by two
``axi_aresetn``       in     1      axi_aclk  AXI reset, synchronous, active low
``mat_in_data``       in     512    clk       matrix-in beat
``mat_in_valid``      in     1      clk       matrix-in beat valid
``mat_in_ready``      out    1      clk       matrix-in ready
``res_out_data``      out    512    clk       results-out beat
``res_out_valid``     out    1      clk       results-out beat valid
``res_out_ready``     in     1      clk       results-out ready; not registered, it enables the output register
``s_axi_awaddr``      in     12     axi_aclk  write address
``s_axi_awvalid``     in     1      axi_aclk
``s_axi_awready``     out    1      axi_aclk
``s_axi_wdata``       in     32     axi_aclk
``s_axi_wstrb``       in     4      axi_aclk  byte strobes, honoured: a field is written only where its byte's strobe is set
``s_axi_wvalid``      in     1      axi_aclk
``s_axi_wready``      out    1      axi_aclk
``s_axi_bresp``       out    2      axi_aclk  always OKAY
``s_axi_bvalid``      out    1      axi_aclk
``s_axi_bready``      in     1      axi_aclk  not registered, it enables the response register
``s_axi_araddr``      in     12     axi_aclk  read address
``s_axi_arvalid``     in     1      axi_aclk
``s_axi_arready``     out    1      axi_aclk
``s_axi_rdata``       out    32     axi_aclk
``s_axi_rresp``       out    2      axi_aclk  always OKAY
``s_axi_rvalid``      out    1      axi_aclk
``s_axi_rready``      in     1      axi_aclk  not registered, it enables the read data register
``irq``               out    1      axi_aclk  interrupt, a level
``scan_en``           in     1                scan enable, 0 in ``func``
``scan_in``           in     21               chain inputs: 2t and 2t + 1 for tile t, 16, 17, 19 and 20 top ``clk``, 18 ``axi_aclk``
``scan_out``          out    21               chain outputs, in the same order
====================  =====  =====  ========  =========================================================

Streams
-------

Both streams follow the valid/ready rule: a beat moves at a rising edge of ``clk``
where valid and ready are both high. A valid beat is held, unchanged, until it
moves. ``res_out_valid`` never waits for ``res_out_ready``.

``mat_in_ready`` is computed one cycle ahead and counts the beat that may arrive
in the current cycle, so every beat taken goes from the input register straight
to the tiles. Matrix-in takes up to one beat a cycle. Results-out has an output
register and one holding entry, with two credits for the tiles' read latency, so
it gives at most one beat every three cycles on average, and two beats can move in
consecutive cycles.

During a panel job the block takes 32 x ROWS/16 beats and then gives
32 x ROWS/16 + 64 beats. During an update job it takes and gives NBLK x 16 x
ROWS/16 beats. Block n + 1 is taken only after block n - 1 has been given. Because the results
of block n leave only once block n + 1 has started, the source of matrix-in must
offer all of block n + 1 without waiting for the results of block n. Beats offered when no job expects them
are not taken.

Registers
---------

Addresses are byte addresses of 32-bit registers. Address bits [1:0] are ignored,
so any byte address of a register's word reaches that register; other addresses
read zero. Writes to other addresses are ignored, and every response is OKAY. Bits
not listed read zero.

=======  ===================  ========  ======  =====================================================
offset   name                 domain    access  fields
=======  ===================  ========  ======  =====================================================
0x000    CONTROL              axi_aclk  RW      [0] START, reads 0, clears itself after one cycle; [1] MODE: 0 panel, 1 update
0x004    ROWS                 axi_aclk  RW      [9:0] ROWS, default 512
0x008    NBLK                 axi_aclk  RW      [15:0] NBLK, default 1
0x00C    IRQ_ENABLE           axi_aclk  RW      [0] DONE, [1] ERROR, [2] OVERFLOW, [4] NAN
0x010    STATUS               clk       RO      [0] BUSY, [1] PANEL_VALID, [2] MODE of the running or last job;
                                                   PANEL_VALID: the V and T of a completed panel job are held,
                                                   cleared when a panel job starts and by a core reset
0x014    FLAGS                clk       W1C     [0] DONE, [1] ERROR, [2] OVERFLOW, [4] NAN
0x018    IRQ_PENDING          clk       RO      FLAGS AND IRQ_ENABLE, bit for bit
0x020    COLUMN_LOOP_CYCLES   clk       RO      [15:0]
0x024    TRAILING_CYCLES      clk       RO      [31:0]
0x028    WAIT_CYCLES          clk       RO      [31:0]
0x02C    JOB_CYCLES           clk       RO      [31:0]
0x030    PANEL_ROWS           clk       RO      [9:0] ROWS of the last completed panel job, 0 if none
=======  ===================  ========  ======  =====================================================

``irq`` is high while any bit of IRQ_PENDING is set.

Where requests meet
-------------------

=================================================  ===========================================================
case                                               outcome
=================================================  ===========================================================
a host clear of a flag and a new event for it      the flag stays set
in one cycle
START while a job runs                             the job goes on, START is refused and ERROR is set
START with an illegal ROWS or NBLK, or an update   refused, ERROR is set, nothing else changes
without a matching panel
START and the end of a job                         The core takes START at the third rising edge of ``clk``
                                                   after the ``axi_aclk`` edge at which the later of AW and W
                                                   was taken, and JOB_CYCLES counts from that edge. A START
                                                   taken at or before the edge at which the running job's
                                                   last beat moves is refused with ERROR. One taken at a
                                                   later edge starts the next job.
a write and a read of one register accepted in     the read returns the value from before the write
one cycle
a read accepted after a write's response           the read sees every effect of that write (the register, a
                                                   FLAGS clear, ERROR, STATUS.BUSY and IRQ_PENDING)
AW and W offered in different cycles               the write happens when both have been taken; the order
                                                   in which they arrive is free
results-out not ready across a block boundary      all tiles wait between blocks; the next block starts when
                                                   its buffer is full and the last one has ended
matrix-in starved within a block                   the running block goes on; the next waits for its buffer
both streams on one half-buffer                    the half drains completely before it fills
a core reset during an AXI transaction             the transaction completes; registers of the core read
                                                   their reset values
an AXI reset during a job                          the job completes; flags and status are kept
=================================================  ===========================================================

Tile ports
----------

``qr_tile`` has every pin on its south edge. Its inputs from the top are registered
inside the tile, and its outputs come from registers.

====================  =====  =====  ==================================================================
port                  dir    width  description
====================  =====  =====  ==================================================================
``clk``               in     1      core clock
``rst_n``             in     1      core reset, synchronous, active low, already registered in the top
``scan_en``           in     1      scan enable
``scan_in``           in     2      chain inputs
``scan_out``          out    2      chain outputs
``cmd_tile``          in     3      the tile's number, tied in the top
``cmd_valid``         in     1      a command, for one cycle
``cmd_op``            in     1      0 factor the panel, 1 run a trailing block
``cmd_buf``           in     1      block buffer of a trailing block
``cmd_np``            in     6      row pairs of the job, ROWS/16
``din_valid``         in     1      a stream word to write
``din_sel``           in     2      0 panel, 2 block buffer 0, 3 block buffer 1
``din_col``           in     5      column
``din_pair``          in     5      row pair
``din_data``          in     64     the word
``dout_req``          in     1      a stream word to read
``dout_sel``          in     2      0 panel, 1 T, 2 block buffer 0, 3 block buffer 1
``dout_col``          in     5      column
``dout_pair``         in     5      row pair, or beat of a T column
``dout_valid``        out    1      the word read
``dout_data``         out    64     the word
``up_valid``          out    1      an up-link value
``up_tag``            out    2      0 SUM, 1 ALPHA, 2 SIGMA
``up_zero``           out    1      with SIGMA: the tile's rows below the diagonal are all zero
``up_data``           out    34     wide value
``dn_valid``          in     1      a down-link value
``dn_tag``            in     2      0 SUM, 1 BETA, 2 TAU, 3 SCALE
``dn_data``           in     34     wide value
``status_busy``       out    1      a command runs
``status_loop``       out    1      a column loop is open (between sigma sent and scale registered)
``status_overflow``   out    1      an OVERFLOW event, for one cycle
``status_nan``        out    1      a NAN event, for one cycle
====================  =====  =====  ==================================================================

Stream words reach the tile through its input registers. A ``din`` word that stands
in the input register in cycle n is written to its macro at the end of cycle n. A ``dout`` request that stands
in the input register in cycle n gives ``dout_valid`` and the word in cycle n + 2.
The tile takes stream words only for the buffer that no command uses.
