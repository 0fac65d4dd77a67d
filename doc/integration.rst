Integration notes
=================

Cinnamon-BDOF (``bdof``) is a flat hard block, one instance in each of the
decoder's two decode pipes. It takes commands from the command source, tiles
from the motion-compensation fetch on its north edge, and sends refined
samples to reconstruction on its south edge. The entropy decoder's 512-bit
coefficient bus to the inverse transform crosses it from west to east through
two register stages in its netlist. The ports and their protocols are defined
in the interface specification. This page gives what the chip needs to place,
clock, reset, power and connect the block.

Two revisions are delivered, ``base`` at 1.42 GHz and ``eco148`` at 1.48 GHz.
They have the same outline, pins, power grid and macro placement, so either
can drop into the same slot. Their timing views differ.

Clocks
------

=============  ================================  ==============  ===========
clock          period                            pin             relation
=============  ================================  ==============  ===========
``clk``        704.2 ps (base), 675.7 ps         south, centre   core clock
               (``eco148``), 10 ns in shift
``csr_clk``    10 ns                             west            asynchronous
                                                                 to ``clk``
=============  ================================  ==============  ===========

The two clocks may have any phase and frequency relation. The block crosses
between them only in its register bridge, with its own synchronizers, so the
top needs no relation between them and should time them as asynchronous.

Both clocks must run while their resets are asserted, because the block
clears its logic with synchronous resets. The port budgets below count from
the mean clock arrival at the block's registers, so the top balances its tree
to that point. The block's insertion delay is in its timing views and in
runs/.

Resets
------

All three resets are active low and may be asserted and released at any
time, since each is released through a synchronizer inside the block. The top
only has to deliver a clean level without glitches. Inside the block the
spread of each reset is bounded to one ``clk`` period.

=============  =========  ==========  ==============================  ==============================
reset          clock      minimum     domain                          kept through it
=============  =========  ==========  ==============================  ==============================
``rst_n``      clk        4 clk       decode pipe, with the command   pass-through, register
                                      source, fetch and               read-data holding register,
                                      reconstruction                  ``csr_clk`` half of the bridge
``csr_rst_n``  csr_clk    4 csr_clk   register port                   everything else
``pt_rst_n``   clk        4 clk       coefficient bus                 pass-through data stages,
                                                                      everything else
=============  =========  ==========  ==============================  ==============================

The minimum lengths and what each reset clears are specified in the interface
specification (Resets). The chip must follow these rules:

* ``rst_n`` must reset the command source, the fetch and reconstruction
  together with the block. A tile cut by the reset is dropped, and the fetch
  must restart with the first beat of the next tile after the release. The
  first command after the reset is block 0 again.
* Every ready and valid output behind a reset, and ``reg_ack`` behind
  ``csr_rst_n``, is low from the edge at which the reset is asserted until two
  edges after its release.
* The pass-through has no ready. Its sender must keep ``pt_in_valid`` low from
  the assertion of ``pt_rst_n`` until the fourth rising edge of ``clk`` after
  the release. A beat sent earlier can be lost.
* ``rst_n`` does not drop coefficient beats, and ``pt_rst_n`` does not
  disturb decoding.
* Register accesses stall during ``rst_n`` and complete after it. The outcome
  of an access cut by either reset is given in the interface specification
  (Register access and resets).

Register host
-------------

The register port uses a four-phase handshake on ``csr_clk``.

1. Raise ``reg_req`` only while ``reg_ack`` is low, with ``reg_we``,
   ``reg_addr`` and ``reg_wdata`` stable.
2. Keep them stable until ``reg_ack`` rises. They may change from the next
   cycle, because the block has latched them.
3. Drop ``reg_req`` after ``reg_ack`` rises, and read ``reg_rdata`` while
   ``reg_ack`` is high.
4. Wait for ``reg_ack`` to fall before the next request.

An access takes about four ``csr_clk`` cycles from request to acknowledge. A
host that keeps ``reg_req`` high after the acknowledge is not served twice,
and after ``csr_rst_n`` the first request is served normally. The registers
are listed in the interface specification (Registers).

Pins
----

=======  ======  ===========================================================
edge     pins    ports
=======  ======  ===========================================================
west     675     ``cmd_*`` (66), ``reg_*`` (75), ``pt_in_*`` and
                 ``pt_rst_n`` (514, lower half), ``csr_clk`` and
                 ``csr_rst_n``, ``scan_en``, ``test_mode`` and ``scan_in``
                 (18)
north    500     ``fetch_ref0_*`` (122), ``fetch_pred0_*`` (128),
                 ``fetch_pred1_*`` (128), ``fetch_ref1_*`` (122), west to east
south    44      ``out_*`` (42), ``clk`` and ``rst_n`` at the centre
east     529     ``pt_out_*`` (513, lower half), ``scan_out`` (16)
=======  ======  ===========================================================

The pin order within each group and the exact positions are in the block's
LEF view.

Port timing
-----------

Every port is registered at the boundary, except the ready outputs, which
come from a flop through at most the reset gate. The table gives the share of
the period that the block leaves to the outside, with the input and output
delays it was closed against. The minimum delays are 0 on every port.

=========================  =========  =======  ============  ============
interface                  clock      share    base          eco148
=========================  =========  =======  ============  ============
``cmd_*``, ``fetch_*``,    clk        40%      281.7 ps      270.3 ps
``out_*``, in and out
``pt_in_*``, ``pt_out_*``  clk        50%      352.1 ps      337.9 ps
``reg_*``, in and out      csr_clk    45%      4.5 ns        4.5 ns
``scan_*``, ``test_mode``  clk        40%      281.7 ps      270.3 ps
every port in shift        both       40%      4.0 ns        4.0 ns
=========================  =========  =======  ============  ============

Scan chain 15 (``scan_in[15]``, ``scan_out[15]``) is timed on ``csr_clk``.
Every input is modelled as driven by a BUFx2_ASAP7_75t_L and every output as
loaded with 4 fF. The reset inputs are bounded only by the one-period maximum
delay.

The block absorbs the hold of its inputs at the minimum delay of 0 with its
own hold buffers. Its outputs are constrained with a minimum output delay of
0 too, so a neighbour whose input register needs more hold than its wire
gives must fix that on its side.

Neighbours
----------

The block expects the following from its neighbours, beyond the port budgets.

* Valid/ready senders hold valid high and the data unchanged until the beat
  moves. The block may move ready at any edge.
* The command source and the fetch keep their order. The ``n``-th command and
  the ``n``-th tile on each fetch port belong to the same block. The four fetch
  ports are independent of each other and of the command port, and the fetch
  may run up to two blocks ahead of the output.
* For the full rate at four lanes, each fetch port delivers one tile every 64
  cycles (46 reference beats or 36 prediction beats). A slower fetch or a
  slower reconstruction lowers the block rate and nothing else.
* Reconstruction may hold ``out_ready`` low at any beat.
* The coefficient bus adds two ``clk`` cycles of latency between
  ``pt_in_*`` and ``pt_out_*``, and the endpoints two blocks away have the
  other half of each period.

Power and routing
-----------------

The supply pins are the M9 straps of the block's M8 and M9 mesh, for VDD and
VSS. The top's grid should connect to every M9 strap. The static IR drop
limit of 3% of 0.63 V per rail is the block's own share, taking 1.5 mW per
macro, so the top's drop adds to it.

The block owns M1 to M7 for its signals (they route on M2 to M7, with M1
inside the cells), and M8 and M9 carry its power. No layer over the block is
left to top-level signals, so they go around it, and the coefficient bus goes
through it.

Scan
----

=============  ===  =====  ===================================================
port           dir  edge   use
=============  ===  =====  ===================================================
``scan_en``    in   west   1 in shift, opens every clock gate
``test_mode``  in   west   1 throughout test, each synchronized reset follows
                           its pin
``scan_in``    in   west   chain inputs, 0 to 14 on ``clk``, 15 on ``csr_clk``
``scan_out``   out  east   chain outputs, same numbering
=============  ===  =====  ===================================================

In functional use ``scan_en`` and ``test_mode`` are held low. In shift both
clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high. The reset and
crossing synchronizers and the macros are not on the chains. The chain order
is in the delivered netlist, and the chain lengths are recorded in runs/ at
the first stitching.

Hand-off views
--------------

Each revision comes with GDS, LEF, Liberty, a netlist, SPEF and SDC for both
modes (``func`` and ``shift``). The ``fakeregfile_64x64`` macro has a typical
view only, so every timing figure in the Liberty views that passes through a
macro is an estimate.
