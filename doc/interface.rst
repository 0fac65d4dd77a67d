Interface
=========

Cinnamon-BDOF has one core clock ``clk`` and a register clock ``csr_clk``
that is asynchronous to it. Every data port but the register port and the
pass-through is a valid/ready port on ``clk``: a beat moves on a rising edge
of ``clk`` at which valid and ready are both high. Once valid is high it stays
high, with its data unchanged, until the beat moves. Ready may rise and fall
freely. Every port is registered at the block's boundary, except the ready
outputs, which come from a flip-flop through at most the reset gate.

Ports
-----

=====================  =====  ========  ========  =====================================
port                   dir    width     clock     function
=====================  =====  ========  ========  =====================================
``clk``                in     1                   core clock, 1.42 GHz
``rst_n``              in     1         async     decode pipe reset, active low
``cmd_valid``          in     1         clk       command offered
``cmd_ready``          out    1         clk       command accepted
``cmd_data``           in     64        clk       command word
``fetch_ref0_valid``   in     1         clk       reference beat of list 0 offered
``fetch_ref0_ready``   out    1         clk       reference beat of list 0 accepted
``fetch_ref0_data``    in     120       clk       12 reference samples of 10 bits
``fetch_ref1_*``                                  the same for list 1
``fetch_pred0_valid``  in     1         clk       prediction beat of list 0 offered
``fetch_pred0_ready``  out    1         clk       prediction beat of list 0 accepted
``fetch_pred0_data``   in     126       clk       9 prediction samples of 14 bits
``fetch_pred1_*``                                 the same for list 1
``out_valid``          out    1         clk       output beat offered
``out_ready``          in     1         clk       output beat accepted
``out_data``           out    40        clk       4 output samples of 10 bits
``csr_clk``            in     1                   register clock, 100 MHz
``csr_rst_n``          in     1         async     register port reset, active low
``reg_req``            in     1         csr_clk   register request
``reg_we``             in     1         csr_clk   write (1) or read (0)
``reg_addr``           in     8         csr_clk   register address
``reg_wdata``          in     32        csr_clk   write data
``reg_ack``            out    1         csr_clk   acknowledge
``reg_rdata``          out    32        csr_clk   read data, valid while ``reg_ack`` is high
``pt_rst_n``           in     1         async     pass-through reset, active low
``pt_in_valid``        in     1         clk       coefficient beat in
``pt_in_data``         in     512       clk       coefficients in
``pt_out_valid``       out    1         clk       coefficient beat out
``pt_out_data``        out    512       clk       coefficients out
``scan_en``            in     1                   scan shift enable, 0 in functional use
``test_mode``          in     1                   test mode, 0 in functional use
``scan_in``            in     16                  scan chain inputs
``scan_out``           out    16                  scan chain outputs
=====================  =====  ========  ========  =====================================

Sample ``s`` of a beat lies at bits ``[w*s + w-1 : w*s]``, where ``w`` is the
sample width (10 or 14).

Command word
------------

=========  =========  =============================================
bits       field      meaning
=========  =========  =============================================
1:0        mode       0 bi-average, 1 gradient correction,
                      2 re-interpolation, 3 adaptive
5:2        ph0x       list 0 horizontal phase, 1/16 sample
9:6        ph0y       list 0 vertical phase
13:10      ph1x       list 1 horizontal phase
17:14      ph1y       list 1 vertical phase
21:18      lim        motion limit, 1/16 sample
31:22      lo         lowest output sample
41:32      hi         highest output sample
63:42      reserved   ignored
=========  =========  =============================================

Each accepted command describes one block. The ``n``-th command, the ``n``-th
tile on each of the four fetch ports and the ``n``-th block on the output port
belong together. The block holds LAMBDA and THRESH as they stood at the edge
that accepted its command.

The command queue holds two commands, each fetch port two tiles and the
output buffer two blocks. With the output stalled, the block therefore accepts
up to six commands and four tiles on each fetch port.

Fetch beats
-----------

A reference tile is 23 rows of 23 samples, sent row by row, two beats a row
(46 beats). The first beat of a row holds columns 0 to 11, and the second holds
columns 12 to 22 in samples 0 to 10. Sample 11 of the second beat is ignored.

A prediction tile is 18 rows of 18 samples, two beats a row (36 beats). The
first beat of a row holds columns 0 to 8 and the second columns 9 to 17.

The four fetch ports are independent of each other and of the command port.
A port's ready falls when the tile buffer half that its next beat goes to is
still in use. A half is freed once the output stage has finished its block and
all four fetch ports have completed their tiles in it, so a port can wait for
another port's tile.

Output beats
------------

A block leaves as 64 beats, subblock by subblock in raster order (subblock
``s = 4u + v``), each subblock as its four rows from the top. Sample ``j`` of a
beat is column ``4v + j`` of the block.

Throughput
----------

In gradient-correction and bi-average modes, with the fetch ports and the
output port never stalling, a block takes ``256 / LANES`` cycles (64 at four
lanes) in the steady state. A subblock row with ``k`` re-interpolated subblocks
takes ``(64 + 48 k) / LANES`` cycles in the output stage.

Registers
---------

``reg_addr`` counts 32-bit registers, not bytes. Reads of bits that the table
does not list return 0. Writes to read-only registers and to addresses not
listed are acknowledged and change nothing, and reads of addresses not listed
return 0.

=======  ==========  ======  ============  ==========================================
address  name        access  reset         function
=======  ==========  ======  ============  ==========================================
0x00     ID          RO      0x42444F46    block identifier
0x01     CONFIG      RO      LANES         bits 3:0 the number of sample lanes
0x02     LAMBDA      RW      0x0040        bits 15:0 regularization term
0x03     THRESH      RW      0x8           bits 3:0 adaptive threshold, 1/16 sample
0x04     STATUS      RO      0             bit 0 busy: an accepted command's block has
                                           not left the output port
0x05     BLOCKS      RW      0             blocks whose last output beat has moved
0x06     SCRATCH     RW      0             bits 31:0 free for software
0x07     REINTERP    RW      0             re-interpolated subblocks of blocks whose
                                           last output beat has moved, wraps at 2^32
=======  ==========  ======  ============  ==========================================

REINTERP lets software see what THRESH costs. It counts the subblocks that
took the re-interpolation path, all 16 of a re-interpolation block and those
over the threshold in an adaptive block (the function page says which). A
block adds its count (0 to 16) in the ``clk`` cycle in which BLOCKS counts it,
so a block dropped by ``rst_n`` adds nothing to either, and ``rst_n`` clears
REINTERP with BLOCKS. ``csr_rst_n`` alone leaves both as they are. The
counter wraps from 0xFFFFFFFF to 0 like BLOCKS. REINTERP appeared in revision
B of the netlist. Revision A reads 0 at address 0x07 and ignores writes there.

Register handshake
------------------

The register port uses a four-phase handshake on ``csr_clk``:

1. The host raises ``reg_req`` while ``reg_ack`` is low, with ``reg_we``,
   ``reg_addr`` and ``reg_wdata`` stable.
2. The block samples the request, performs it in the ``clk`` domain and raises
   ``reg_ack``. ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host drops ``reg_req``. It may change the other inputs from the cycle
   after ``reg_ack`` rises.
4. The block drops ``reg_ack`` once ``reg_req`` is low and its own internal
   request has been withdrawn in the ``clk`` domain.

The block latches the address, write flag and data of a request when it
samples ``reg_req``, so the host may change them as soon as ``reg_ack`` rises,
even before it drops ``reg_req``. The block never starts an access while
``reg_ack`` is high, and it holds ``reg_ack`` high until ``reg_req`` is low, so
a request held high after its acknowledge is not served twice. At the rated
clocks an access takes seven ``csr_clk`` cycles (70 ns), counted from the edge
that launches ``reg_req`` to the first edge at which ``reg_ack`` is sampled
high. ``reg_ack`` rises just after the sixth edge. The request and the
acknowledge each cross through a two-stage synchronizer, and the read data are
captured one cycle after the request is withdrawn.

Concurrent updates
------------------

* A write to BLOCKS in the same ``clk`` cycle as a block completes gives the
  written value plus one. The host cannot know that cycle, so after a write of
  ``W`` the counter reads ``W`` plus the number of blocks that completed after
  the write was performed. A block completing while the write crosses may fall
  on either side.
* A write to LAMBDA or THRESH that is acknowledged before a command's
  acceptance edge applies to that command, and one whose request rises after
  the edge does not. A write in flight across the edge may apply or not.
* A write to REINTERP in the same ``clk`` cycle as a block completes gives the
  written value plus that block's count. As with BLOCKS, after a write of ``W``
  the counter reads ``W`` plus the counts of the blocks that completed after
  the write was performed.
* STATUS, BLOCKS and REINTERP are read in the ``clk`` domain at the cycle the
  access is performed. A read in the cycle of a completion returns the value
  before that block is counted.
* BLOCKS and REINTERP are two accesses, performed about ten ``csr_clk``
  cycles (100 ns) or more apart, and a block completes every 42 to 45 ns at
  full rate. A pair read or cleared while blocks
  complete can therefore straddle a completion. For example, software that
  clears BLOCKS and then REINTERP while a re-interpolation block completes in
  between reads 1 block and 0 subblocks. A pair read while STATUS shows idle
  (bit 0 low) is consistent, because no block completes then.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer on the clock of the logic behind it. ``rst_n`` has one on
``csr_clk`` as well, for the request level of the register bridge. While a
reset is asserted, and until its synchronizers release, the logic behind it is
held in reset.

=============  =========  ===========================================  ===================
reset          minimum    clears                                       keeps
=============  =========  ===========================================  ===================
``rst_n``      4 clk      command queue, tile buffers' state,          pass-through,
                          correlation, solver, output stage, output    register read-data
                          buffer, registers LAMBDA, THRESH, BLOCKS,    holding register,
                          SCRATCH, REINTERP, the core half of the      the rest of the
                          register bridge, the request level of its    csr_clk half of
                          csr_clk half                                 the bridge
``csr_rst_n``  4 csr_clk  the csr_clk half of the register bridge      all else
``pt_rst_n``   4 clk      the pass-through's valid bits                its data registers,
                                                                       all else
=============  =========  ===========================================  ===================

The minimum length of ``rst_n`` also covers the request level on ``csr_clk``,
which is masked from the assertion of ``rst_n`` and held in reset until two
``csr_clk`` edges after the release.

The ports behind a reset behave as follows, from the assertion of the reset:

* ``rst_n``: ``cmd_ready``, the four ``fetch_*_ready`` and ``out_valid`` are
  low until at least four ``clk`` edges after the release, so no handshake
  completes while the logic behind a port is still in reset. A tile cut by the
  reset is dropped, and the fetch starts the next tile from its first beat.
  Blocks in flight are lost, and the first command after the reset starts
  block 0 again. ``rst_n`` does not force ``reg_ack``. An access that the core
  has performed goes on as the table in Register access and resets gives, and
  any other waits until the core leaves reset.
* ``csr_rst_n``: ``reg_ack`` is low until at least two ``csr_clk`` edges after
  the release, and the access in progress is dropped.
* ``pt_rst_n``: ``pt_out_valid`` is low until at least two ``clk`` edges after
  the release.

With ``test_mode`` high, each synchronized reset follows its pin directly:
the logic behind it is in reset exactly while the pin is low, and the ready
and valid outputs are low for that time, so a tester controls every reset
from its pin.

The pass-through has no ready, so the sender must keep ``pt_in_valid`` low
from the assertion of ``pt_rst_n`` until the fourth rising edge of ``clk``
after its release. A beat may first be sampled at that fourth edge, and one
sampled earlier may be lost.

Register access and resets
--------------------------

The phases of an access, seen from the host, are (1) request raised, not yet
performed, (2) performed, acknowledge not yet seen by the ``csr_clk`` half,
(3) ``reg_ack`` high, (4) ``reg_req`` low and ``reg_ack`` still high.

=====  ===========================================  ===========================================
phase  ``rst_n`` alone                              ``csr_rst_n`` alone
=====  ===========================================  ===========================================
1      stalls, then completes once after the reset  dropped, no acknowledge; if the core had
       (a write lands on the reset value)           sampled it, the write lands once
2      completes, or is repeated once with the      the write has landed; no acknowledge
       same address and data (a read then returns
       the value after the reset)
3      completes                                    ``reg_ack`` falls; the access is complete
4      completes                                    ``reg_ack`` falls; the access is complete
=====  ===========================================  ===========================================

With both resets asserted together in phase 1 or 2, no acknowledge is given
and the access is dropped. No write lands after the core leaves reset, and one
that the core performed before the resets is cleared by ``rst_n`` with its
register. After the power-up resets, in any order and overlap and with
``reg_req`` low, every register reads its reset value, because no access that
the host did not raise reaches the core.

After ``csr_rst_n`` the block waits until the ``clk`` half has withdrawn any
old acknowledge before it serves the next request, so an access in the first
cycle after the reset is served normally. This relies on ``csr_rst_n`` lasting
longer than the ``clk`` half takes to see the request fall (about three
``clk`` cycles), which the minimum length of ``csr_rst_n`` covers because
``clk`` is the faster clock.
