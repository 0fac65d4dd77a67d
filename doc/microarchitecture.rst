Microarchitecture
=================

This page gives the units of ``bdof``, their ports towards each other and the
rules that they share. The function is in the function page and the ports of
the block in the interface specification.

Shared rules
------------

* ``LANES`` (4 or 2) is a parameter of the top, passed to ``bdof_corr`` and
  ``bdof_output``. The top stops elaboration for any other value.
* Every unit takes ``clk``, the synchronized reset of its domain as ``rst_n``
  (asserted asynchronously, released on ``clk``, used as a synchronous reset
  by every logic flop) and ``scan_en``.
* Each unit has one ``bdof_clock_gate`` whose enable is high while the unit
  has work or ``rst_n`` is low, and whose test enable is ``scan_en``. Its
  flops run on the gated clock, except boundary input registers, ready flops
  and synchronizers, which run on ``clk``.
* No flop uses an asynchronous reset, except those inside
  ``bdof_reset_sync``.
* The ready and valid outputs of the core's ports (``cmd_ready``,
  ``fetch_*_ready``, ``out_valid``) are gated by ``port_rst_n``, a second
  synchronized copy of ``rst_n`` (``u_rst_port``) that drives only those
  gates, so that the core's wide reset tree stays off the port paths. Its
  first stage takes the second stage of the core copy (``u_rst_core``)
  instead of a constant, so the gates release two ``clk`` edges after the
  core and no port takes a transfer while the logic behind it is in reset.
* Every macro read is registered inside ``bdof_sram_64x64``. Read data appear
  two cycles after the cycle in which ``ren`` and ``raddr`` are driven, and
  hold until the next read.
* A tile half ``h`` (0 or 1) is the address range ``32*h`` to ``32*h + 31`` of
  every tile bank. Block ``n`` after reset uses half ``n mod 2`` of every tile
  buffer and output buffer ``n mod 2``.
* Signed values are two's complement. Port names below are those of the
  modules; the top wires them with the same names where it can.

Memories
--------

``bdof_sram_64x64`` ports: ``clk``, ``wen``, ``waddr[5:0]``, ``wdata[63:0]``,
``ren``, ``raddr[5:0]``, ``rdata[63:0]``. The macro instance inside is
``u_macro`` (``fakeregfile_64x64``, both clock pins on ``clk``, write mask all
ones).

=============  ============================  ================================
instances      word                          row ``r`` of half ``h``
=============  ============================  ================================
u_ref0_bank0   samples 6b..6b+5 of a row,    address ``32h + r``, bank ``b``
to _bank3,     sample ``s`` at bits
u_ref1_*       ``[10s+9:10s]``, bits 63:60
               zero (bank 3 slot 5 unused)
u_pred0_bank0  samples 4b..4b+3, sample      address ``32h + r``, bank ``b``
to _bank4,     ``s`` at ``[14s+13:14s]``,
u_pred1_*      bits 63:56 zero (bank 4
               slots 2 and 3 unused)
u_out_bank0,   four output samples of one    address ``4s + row`` for
u_out_bank1    subblock row, bits 39:0       subblock ``s``
=============  ============================  ================================

The top owns the read-port multiplexer of the prediction banks. A free-running
toggle ``pred_slot`` (in ``bdof_seq``, 1 in the correlation array's cycles)
selects ``corr_pred_ren``/``corr_pred_raddr`` when 1 and
``out_pred_ren``/``out_pred_raddr`` when 0, for all ten prediction banks at
once. Both consumers see the registered read data of all ten banks,
``pred0_rdata[5][64]`` and ``pred1_rdata[5][64]``, and each knows which reads
are its own. The reference banks are read only by the output stage
(``ref_ren``, ``ref_raddr`` to all eight, data ``ref0_rdata[4][64]``,
``ref1_rdata[4][64]``). The output banks are written by the output stage and
read by ``bdof_outbuf``.

Units and their ports
---------------------

Widths are in brackets. Arrays of two entries are indexed by half.

bdof_cmd
~~~~~~~~

Port side: ``cmd_valid``, ``cmd_ready``, ``cmd_data[63:0]``. A two-entry queue
whose entries capture the port directly. Inputs ``csr_lambda[15:0]`` and
``csr_thresh[3:0]`` are stored with the command at its acceptance edge. Outputs
``cmd_accept`` (pulse at each accepted command), ``head_valid`` and the decoded
head entry ``head_mode[1:0]``, ``head_ph0x[3:0]``, ``head_ph0y``,
``head_ph1x``, ``head_ph1y``, ``head_lim[3:0]``, ``head_lo[9:0]``,
``head_hi[9:0]``, ``head_lambda[15:0]``, ``head_thresh[3:0]``; input
``head_pop``.

bdof_fill (KIND = 0 reference, 1 prediction)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port side: ``fetch_valid``, ``fetch_ready``, ``fetch_data[BEAT-1:0]`` (120 or
126). Bank side: ``bank_wen``, ``bank_waddr[5:0]``, ``bank_wdata[BANKS][64]``
(4 or 5 banks, all written in the same cycle or, for a reference beat, the two
banks of that beat: ``bank_wen_mask[BANKS]``). Status: ``rows[2][4:0]``, the
number of complete rows written into each half since its last release, visible
from the cycle after the write edge; ``tile_done[2]``, the half holds a
complete tile. Input ``release_half[2]``: pulse that frees a half (clears its
``rows`` and ``tile_done``). The unit writes tiles into halves 0, 1, 0, ... and
holds ``fetch_ready`` low while the half that the next beat goes to is not free.

bdof_seq
~~~~~~~~

Block bookkeeping. Per half it keeps ``corr_owed`` (the half will hold a block
that the correlation array has not started; set at reset and at release),
``out_owed`` (set when the correlation array starts a block in the half,
cleared when the output stage starts it) and the block parameters.

* To and from ``bdof_cmd``: ``head_*`` in, ``head_pop`` out.
* To ``bdof_corr``: ``corr_start`` (pulse), ``corr_start_half``; from it
  ``corr_accept`` (it can take the grant of another block this cycle). A grant
  needs ``corr_accept``, ``head_valid`` and ``corr_owed`` of the next half.
* To ``bdof_output``: ``out_start``, ``out_start_half``; from it
  ``out_accept``. A grant needs ``out_accept`` and ``out_owed`` of the next
  half.
* From ``bdof_output``: ``out_block_done`` (pulse), ``out_block_half``.
  ``release_half[2]`` (pulse to the four fills and the solver) follows once the
  output stage has finished the half and all four fills report
  ``tile_done`` for it.
* Block parameters, per half, latched from the head entry at the correlation
  grant: ``blk_mode[2][1:0]``, ``blk_ph0x[2][3:0]``, ``blk_ph0y``,
  ``blk_ph1x``, ``blk_ph1y``, ``blk_lim[2][3:0]``, ``blk_lo[2][9:0]``,
  ``blk_hi[2][9:0]``, ``blk_lambda[2][15:0]``, ``blk_thresh[2][3:0]``.
* ``pred_slot``: toggles every cycle, 1 in the correlation array's read cycles.

bdof_corr
~~~~~~~~~

Walks each granted block in pixel-row order, ``LANES`` samples a cycle and
``16 / LANES`` cycles a row, so ``256 / LANES`` cycles a block with no pause
between blocks. Its window holds six rows of each list:
three in use and three read ahead, so that the next block's first three rows
are in place at the boundary. Reads are issued in ``pred_slot`` cycles only, a
row of half ``h`` only once both prediction fills report ``rows[h]`` above it.

* ``corr_start``, ``corr_start_half`` in, ``corr_accept`` out.
* ``pred_slot``, ``pred_rows0[2][4:0]``, ``pred_rows1[2][4:0]`` in;
  ``corr_pred_ren``, ``corr_pred_raddr[5:0]`` out; ``pred0_rdata``,
  ``pred1_rdata`` in.
* To the solver: ``sums_valid``, ``sums_half``, ``sums_index[3:0]``,
  ``sum_aa[19:0]``, ``sum_ab[20:0]``, ``sum_bb[19:0]``, ``sum_ad[22:0]``,
  ``sum_bd[22:0]``. The four subblocks of a subblock row come out in order of
  ``v``.

bdof_solver
~~~~~~~~~~~

Fully pipelined, one subblock a cycle, never stalls. The refined motion of a
subblock is written into the motion store at most 18 cycles after its
``sums_valid``. The store holds 16 entries per half.

* Sums from ``bdof_corr`` as above; ``blk_lambda``, ``blk_lim`` in (taken by
  ``sums_half``).
* ``release_half[2]`` in: clears the half's ready flags.
* ``mv_row_ready[2][3:0]``: subblock row ``u`` of the half has all four
  motions stored.
* Read port: ``mv_half``, ``mv_row[1:0]`` in; ``mv_x[4][4:0]``,
  ``mv_y[4][4:0]`` out (signed, combinational from the store, column ``v`` in
  entry ``v``).

bdof_output
~~~~~~~~~~~

Processes each granted block subblock row by subblock row. For row ``u`` it
waits for ``mv_row_ready[h][u]``, reads the four motions, and decides for each
subblock whether it is corrected or re-interpolated. It then walks the four
pixel rows of the subblock row, 16 / ``LANES`` cycles a row, and writes every
corrected subblock's rows (phase A). Then it re-interpolates the other
subblocks in order of ``v``, ``48 / LANES`` cycles each (phase B). Its
prediction window holds six rows of each list like the correlation array's,
and advances one row per pixel row whatever the subblocks' kinds. It writes
output buffer ``h`` only while ``buf_free`` showed the buffer free when the
block started.

* ``out_start``, ``out_start_half`` in, ``out_accept`` out;
  ``out_block_done``, ``out_block_half`` out.
* Prediction reads as for the correlation array, in the cycles where
  ``pred_slot`` is 0: ``pred_rows0``, ``pred_rows1`` in, ``out_pred_ren``,
  ``out_pred_raddr[5:0]`` out. A grant only says that the correlation array has
  started the block, so the read-ahead also waits for the rows to be written.
* Reference reads: ``ref_rows0[2][4:0]``, ``ref_rows1[2][4:0]`` in;
  ``ref_ren``, ``ref_raddr[5:0]`` out; ``ref0_rdata``, ``ref1_rdata`` in.
* Motion: ``mv_row_ready``, ``mv_half``, ``mv_row``, ``mv_x``, ``mv_y``.
* Parameters: ``blk_mode``, ``blk_ph*``, ``blk_lo``, ``blk_hi``,
  ``blk_thresh``.
* Output buffers: ``ob_wen[2]``, ``ob_waddr[5:0]``, ``ob_wdata[39:0]`` out;
  ``sb_done`` (pulse once a subblock's four rows are written), ``sb_buf``,
  ``sb_index[3:0]`` out; ``buf_free[2]`` in.

bdof_outbuf
~~~~~~~~~~~

Drains output buffers 0, 1, 0, ... in block order, subblock by subblock in
raster order, each subblock once its ``sb_done`` has been seen. It issues reads
only when the output register and its skid entries can take the data, so
``out_ready`` may stall at any beat.

* ``sb_done``, ``sb_buf``, ``sb_index`` in; ``buf_free[2]`` out (no undrained
  subblock is marked in the buffer).
* ``ob_ren[2]``, ``ob_raddr[5:0]`` out; ``ob0_rdata[39:0]``,
  ``ob1_rdata[39:0]`` in.
* ``out_valid``, ``out_ready``, ``out_data[39:0]``.
* ``block_sent``: pulse when the last beat of a block moves.

bdof_csr and bdof_csr_bridge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge's ``csr_clk`` half captures a request, latches its contents, raises
a request level towards ``clk``, waits for the acknowledge level, withdraws
the request level, captures the read data one cycle later, raises
``reg_ack``, and drops ``reg_ack`` once ``reg_req`` is low and the acknowledge
level has fallen. The ``clk`` half, on the rising request level, performs the
access for one cycle (``acc_valid``, ``acc_we``, ``acc_addr[7:0]``,
``acc_wdata[31:0]``), stores ``acc_rdata[31:0]`` (combinational from
``bdof_csr``) in the read-data holding register and raises the acknowledge
level, and drops the acknowledge level once the request level is low. Levels
cross through ``bdof_sync``; the latched contents and the holding register
cross as buses held stable by the handshake. The bridge takes ``clk``,
``core_rst_n``, ``csr_clk``, ``csr_rst_n``, ``rst_n`` synchronized on
``csr_clk`` (``u_rst_core_csr``), all three synchronized, and ``scan_en``.
Either reset on ``csr_clk`` clears the request level and masks it towards
``clk`` from its assertion, before any ``csr_clk`` edge. After ``rst_n``, a
request that the host still holds is raised again once the synchronizer
releases.

``bdof_csr`` holds the registers. Inputs ``cmd_accept`` and ``block_sent``
(which also keep the in-flight count for STATUS); outputs ``csr_lambda``,
``csr_thresh``.

bdof_passthru
~~~~~~~~~~~~~

``pt_in_valid``, ``pt_in_data[511:0]`` into stage 1, stage 2 to
``pt_out_valid``, ``pt_out_data[511:0]``. Valid bits are reset by the
synchronized ``pt_rst_n``; data stages load only with their valid bit, through
a clock gate each, and are not reset. ``pt_out_valid`` is the stage 2 valid bit
through the reset gate.

Wrappers
~~~~~~~~

* ``bdof_reset_sync``: ``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``.
  Two flops with asynchronous reset; ``rst_out_n`` follows ``rst_in_n`` in
  test mode.
* ``bdof_sync`` (``WIDTH``): ``clk``, ``rst_n``, ``d``, ``q``; two flops.
* ``bdof_clock_gate``: ``clk``, ``en``, ``test_en``, ``gclk``; the kit's
  ICGx1 in LVT.
