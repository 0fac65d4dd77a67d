Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Each fault that could
be shown with a failing case is listed below with its fix and the test or run
that covers it. Rows 13 to 15 come from a second review of the fixed plan,
rows 16 to 21 from the review of netlist revision B, which adds the
REINTERP counter as a functional ECO on the graded layouts, and rows 22 and 23
from two faults in revision B's reset handling, which revision C mends. A
finding is serious where the plan as written would break the function, a
target or a limit in ordinary use, and moderate where it does so only in a
corner case or where a limit cannot be met by any design.

Testbench runs are named as in the testbench. Layout figures are recorded in
runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 34 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Gradient-correction blocks back to back. With three-row windows and
       half-rate read slots, the first rows of the next half are read only
       after the boundary, and both the correlation array and the output
       stage pause about six cycles a block (70 cycles, 70 x 4 = 280 > 256).
     - serious
     - Each window reads the next block's first rows ahead in its spare
       slots. Two rows were planned at first, three after row 15.
     - workload (block_cycles and lanes against the goal of 256)
   * - 2
     - LANES = 3, chosen because its cell count lands nearer 82k than four
       lanes. Rows of 16 samples do not split into threes, and
       86 x 3 = 258 > 256 fails the goal whatever the design does.
     - moderate
     - LANES is 4 or 2. Any other value stops elaboration.
     - elaboration with LANES = 3, which must stop, and the first synthesis
       cell count in runs/
   * - 3
     - A re-interpolated block followed by gradient blocks, or ``out_ready``
       held low. The solver never stalls and delivers the next block's
       motions long before the output stage uses them, so a store of one
       subblock row is overwritten.
     - moderate
     - A motion store of 16 entries per tile half, freed with its half.
     - motion_store (re-interpolated block, then gradient blocks, with
       ``out_ready`` stalls, against the model)
   * - 4
     - ``rst_n`` asserted while the sequencer drops every clock-gate enable.
       Synchronously reset flops behind closed gates keep X in four-state
       simulation and their start value in a gate simulation, and the
       register bridge's synchronizer behind its own gate never wakes.
     - serious
     - A synchronized reset forces every gate of its domain open.
       Synchronizers, boundary input registers and ready flops run on the
       ungated clock. The minimum reset length covers the synchronizer, the
       gate latch and the clearing edge.
     - four-state simulation with no control output unknown after reset, and
       reset_min from a random start state, on RTL and netlist
   * - 5
     - ``rst_n`` alone in mid-traffic. A pass-through on ``rst_n`` drops
       coefficient beats that belong to another unit, and a fetch tile cut
       at beat 20 restarts at beat 0 while the fetch resumes at beat 21,
       which misaligns every later tile.
     - serious
     - The pass-through has its own reset ``pt_rst_n``. ``rst_n`` is the
       decode pipe's reset, shared with the command source, the fetch and
       reconstruction, and transfers restart at a tile boundary.
     - reset_core (partner models reset with ``rst_n``), reset_pt
   * - 6
     - The host drops ``reg_req`` at ``reg_ack`` and raises it again while
       ``reg_ack`` is still high (about four ``csr_clk`` cycles). The new
       access completes at once with the old read data, and a write can
       land later at the wrong address.
     - serious
     - The host raises ``reg_req`` only while ``reg_ack`` is low (full
       four-phase handshake).
     - regs (assertion on the host rule, back-to-back accesses against the
       model)
   * - 7
     - A reset during a register access. An acknowledged read returns the
       value that ``rst_n`` has just cleared, and a write that was already
       performed is performed again after ``csr_rst_n``.
     - moderate
     - An access that the core has not performed waits while ``rst_n`` is
       asserted, and the read-data holding register is not cleared by
       ``rst_n``. The interface specification (Register access and resets)
       gives the outcome for either reset in each phase of the handshake.
     - reset_sweep (each reset in each cycle of a register transfer),
       reset_core, reset_csr
   * - 8
     - A THRESH write lands in the middle of an adaptive block, which is then
       split between two thresholds at a point that depends on the clock
       phase, so the model cannot predict it.
     - moderate
     - LAMBDA and THRESH are stored with the command when it is accepted.
     - modes (LAMBDA and THRESH written during adaptive blocks)
   * - 9
     - A stage budget of 540 ps that left out the 5% OCV. An SDFHx1 stage
       with 540 ps of logic misses 675.7 ps by about 22 ps, so the ECO
       would need more than sizing.
     - serious
     - The RTL is pipelined for about 515 ps of LVT logic at the slow
       corner, derived with OCV in the design plan (Timing budgets).
     - placed timing at the slow corner at 675.7 ps as well as 704.2 ps, in
       the trial runs in runs/
   * - 10
     - A base repair margin of 25 ps. The 1.48 GHz period takes 27.6 ps from
       every register-to-register slack, so every repaired endpoint fails by
       up to 2.6 ps and the ECO starts from the whole repaired set against a
       3% footprint.
     - serious
     - The base flow repairs setup with a margin of 35 ps.
     - base routed slack histogram and the ECO's starting violator count in
       runs/
   * - 11
     - The floorplan with the north band, the macro row and a pass-through
       band free of cells leaves the logic region about 90% full before
       repair.
     - serious
     - A north band of 5 um, and the pass-through band holds logic under a
       50% partial placement blockage. The logic averages about 69%.
     - placement density and global-route congestion of the trial floorplan
       in runs/
   * - 12
     - A minimum input delay of 0 with registers at the pins fails hold by 6
       to 9 ps at the fast corner on about 1,100 input bits.
     - moderate
     - No change to the limits, because the neighbours' minimum delay is not
       given and 0 is the safe bound. About 1,100 hold buffers (about
       80 um2) are budgeted at the boundary registers.
     - hold repair count and area at the ports in runs/
   * - 13
     - The pass-through has no ready. A beat sent in the two or three ``clk``
       edges after ``pt_rst_n`` is released, while the synchronizer still
       holds the valid stage in reset, is lost.
     - serious
     - The sender keeps ``pt_in_valid`` low from the assertion of
       ``pt_rst_n`` until the fourth rising ``clk`` edge after its release,
       the first at which a beat may be sampled, as stated in the interface
       specification (Resets).
     - reset_pt (assertion on the testbench's sender, and a directed beat at
       the first allowed cycle)
   * - 14
     - A core reset after ``reg_ack`` while the host still holds ``reg_req``
       high with a new address and data. Once out of reset the core would
       serve a request that nobody made, with the new contents.
     - serious
     - The ``csr_clk`` half latches each request's contents, withdraws its
       internal request at the acknowledge, holds ``reg_ack`` until
       ``reg_req`` falls, and forwards the next request only once the
       ``clk`` half's acknowledge is low.
     - reset_core (directed case)
   * - 15
     - The read-ahead window of two rows leaves row 2 of the next block
       unread at the boundary. Its read waits for the next slot and the read
       latency, about three cycles a block (67 x 4 = 268 > 256).
     - serious
     - The windows hold three rows read ahead, so the first three rows of
       the next block are in place at the boundary.
     - workload (block_cycles)
   * - 16
     - One mode 2 block and no register access. If the decision counter and
       the count slots were clocked on the register block's gated branch,
       they would see no edge in the block's 256 cycles, so REINTERP
       would add 0 or a stale slot instead of 16.
     - serious
     - Each new flop sits on the clock branch of its own unit: the decision
       counter on the output stage's, the count slots on the output
       buffer's, the counter bits on the register block's beside BLOCKS.
     - modes (blocks of every mode with no register access, REINTERP read
       after each group); probes (every clock gate, the register block's
       among them, closed in the idle stretches of those runs)
   * - 17
     - Block n (mode 1) decides subblock 15 at cycle c, and block n+1
       (mode 2) decides subblock 0 at c+4, before block n's last row reaches
       the buffer. A count kept until the buffer takes it gives block n 1
       and block n+1 15.
     - moderate
     - The output stage latches the count at the block's sixteenth decision
       and clears its counter in that cycle. A buffer's slot is written at
       each of its subblocks, so it is final with the block's last one.
     - motion_store (18 blocks of changing modes back to back, at full
       rate and with ``out_ready`` stalls, REINTERP read after every
       completion)
   * - 18
     - eco152 had 0.02 ps of setup. The new sinks on a register block leaf,
       and the load that the taps add to the count-enable and read-data
       nets, would make paths near 0 fail.
     - serious
     - The functional round may resize loaded leaf buffers and buffers the
       tapped nets, and it ends with setup and hold repair at the grade's
       period. Every touched cell counts in the footprint.
     - sign-off slack of each grade after its rounds; the footprint, SLVT
       and clock-tree checks (runs/functional-1.rst)
   * - 19
     - With revision B's RTL in the checkout, a clean build synthesizes the
       base from it. The base no longer matches the released one, the
       timing rounds miss their cells, and their equivalence to revision A
       fails. Reaching revision A through history fails on an exported
       tree or a shallow clone.
     - serious
     - The base and the timing rounds are built and proved from revision
       A's RTL, which the build recovers by applying the committed reverse
       patch to a copy of ``rtl/``.
     - ``check-revision-a`` (release 1.2's DEF digests, rebuilt before the
       functional round), and a build from a tree exported without its
       history
   * - 20
     - Software clears BLOCKS, a mode 2 block completes, then it clears
       REINTERP: the pair reads 1 block and 0 subblocks. Back-to-back reads
       straddle completions the same way, since accesses are performed
       about ten ``csr_clk`` cycles (100 ns) or more apart and blocks
       complete every 42 to 45 ns.
     - moderate
     - REINTERP counts the subblocks of completed blocks. The interface
       specification states that the two are separate accesses, consistent
       as a pair only while STATUS shows idle.
     - regs (pairs cleared and read while blocks complete, writes met by a
       completion, the wrap)
   * - 21
     - The plan frees a count slot only when its block's last beat moves.
       The output buffer frees a buffer once the block's last row is read,
       so the next block fills it while the last beats of the one before
       still wait for ``out_ready``. With one slot a buffer, that block's
       count is overwritten before the block completes.
     - moderate
     - The output buffer keeps one slot a buffer and moves the count into
       a register of its own when the block's last row is read. The next
       block's last row can be read only after this block's last beat has
       moved, so the register holds until the completion.
     - motion_store and random1 (``out_ready`` stalls that hold back the
       last beat, REINTERP read while it is held)
   * - 22
     - All three resets at power-up, or ``rst_n`` released before
       ``csr_rst_n`` is asserted, with ``reg_req`` low. The bridge's request
       level powered up high, and the clk half takes it through a synchronizer
       that only the core reset clears, so after the core leaves reset it
       performs a write with the address and data that the bridge never
       resets (LAMBDA 0x9916 where 0x0040 is due).
     - serious
     - ``rst_n`` clears the request level through its own synchronizer on
       ``csr_clk``, and both ``csr_clk`` resets mask the level into the
       request synchronizer from their assertion. A request that the host
       still holds is raised again after the release.
     - reset probe, power-up request: case A in reset_min, case B in regs
       (forced power-up state, fails on revision B)
   * - 23
     - ``rst_n`` released inside the first stages' window, so that the port
       copy of its synchronizer lets go an edge before the core copy, with
       ``cmd_valid`` and ``fetch_ref0_valid`` high. The readies, which reset
       to 1, are open while the queue and the fill are still held in reset,
       so the first command and beat are acknowledged and lost.
     - serious
     - The port copy's first stage takes the core copy's second stage, so
       the ports release two edges after the core copy.
     - reset probe, core reset skew in reset_core (core copy one edge late
       at every release, fails on revision B); the bench's port window of
       four edges after ``rst_n``
