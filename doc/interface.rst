Kilkee-PC interface
===================

Kilkee-PC has a streaming sample input from the down-converter, a result
output to the detection processor, a register port for control and filter
loading, and test ports. All ports are synchronous to ``clk`` except the
register port, which runs on ``clk_reg``. The arithmetic and the schedule
behind them are in the Kilkee-PC specification.

Ports
-----

===================  =====  =====  ===========  ==========================================
port                 dir    width  clock        meaning
===================  =====  =====  ===========  ==========================================
``clk``              in     1                   core clock, 140 MHz
``rst_n``            in     1                   core reset, active low, asynchronous
``clk_reg``          in     1                   register-port clock, 40 MHz
``rst_reg_n``        in     1                   register-port reset, active low,
                                                asynchronous
``smp_valid``        in     1      ``clk``      sample strobe
``smp_i``            in     16     ``clk``      in-phase component, two's complement
``smp_q``            in     16     ``clk``      quadrature component, two's complement
``res_valid``        out    1      ``clk``      result strobe
``res_data``         out    24     ``clk``      ``{window_start, hypothesis[2:0],
                                                magnitude[19:0]}``
``reg_req``          in     1      ``clk_reg``  request level
``reg_we``           in     1      ``clk_reg``  1 for a write
``reg_addr``         in     16     ``clk_reg``  word address
``reg_wdata``        in     32     ``clk_reg``  write data
``reg_ack``          out    1      ``clk_reg``  acknowledge level
``reg_rdata``        out    32     ``clk_reg``  read data, valid while ``reg_ack`` is 1
``test_mode``        in     1                   0 in functional use
``scan_en``          in     1      ``clk``      scan shift enable, 0 in functional use
``scan_in``          in     10     ``clk``      scan chain inputs
``scan_out``         out    10     ``clk``      scan chain outputs
===================  =====  =====  ===========  ==========================================

Sample port
-----------

A sample is taken in every ``clk`` cycle in which ``smp_valid`` is 1. There is
no backpressure. The port takes at most 128 samples in any 512 consecutive
cycles; the nominal stream is one sample every four cycles. A sample beyond
that rule that would overwrite a slot of the ring still in use is dropped and
sets STATUS.overrun. Samples are taken only while CTRL.enable is 1 in the
core. While the core is in reset no sample is taken.

Result port
-----------

``res_valid`` is 1 for exactly 128 consecutive cycles per window, cells 0 to
127 in order, and ``res_data[23]`` (``window_start``) is 1 on cell 0 only.
``res_data[22:20]`` is the winning hypothesis and ``res_data[19:0]`` its
magnitude. Outside a burst ``res_valid`` is 0 and ``res_data`` is not
specified. Consecutive bursts are at least 384 cycles apart at the nominal
rate.

Register port
-------------

A transfer is a four-phase handshake on ``clk_reg``. The master drives
``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises ``reg_req``; they must
stay stable until ``reg_ack`` rises. The block raises ``reg_ack`` when the
access is complete, with ``reg_rdata`` valid for a read. The master lowers
``reg_req``; the block then lowers ``reg_ack``. The master raises the next
request only after ``reg_ack`` has fallen. ``reg_rdata`` is held until the next
read completes. A transfer takes about 6 ``clk_reg`` cycles from ``reg_req`` to
``reg_ack`` for a register and up to 10 for a filter readback.

Addresses are word addresses. An address not listed below is acknowledged,
ignores writes and reads as 0.

==================  ======  ======  ===================================================
address             name    access  content
==================  ======  ======  ===================================================
``0x0000``          CTRL    RW      bit 0 ``enable``; other bits read 0
``0x0001``          STATUS  RO/W1C  bit 0 ``busy`` (RO), bit 1 ``overrun``, bit 2
                                    ``access_error``, bit 3 ``start_refused``, bit 4
                                    ``done`` (bits 1 to 4 sticky, write 1 to clear),
                                    bits 31:5 read 0
``0x0002``          ID      RO      ``0x4B50`` in bits 31:16, version 2 in bits 15:8,
                                    ``DATA_WIDTH`` in bits 7:0 (``0x4B50020E`` at
                                    ``DATA_WIDTH`` 14)
``0x1000-0x17FF``   FILTER  RW      hypothesis ``h = addr[10:8]``, bin ``addr[7:0]``:
                                    coefficient ``{I[11:0], Q[11:0]}`` in bits 23:0;
                                    bits 31:24 ignored on write and read 0
==================  ======  ======  ===================================================

Reset values: CTRL 0, STATUS 0. Filter contents are undefined after every core
reset.

This is version 2 of the register interface (release 1.2). Version 1 (release
1.1, ID version 1) has no done bit, and its STATUS bit 4 reads 0.

CTRL.enable
~~~~~~~~~~~

Writing 1 while the block is idle (enable 0 and busy 0) starts a dwell and
sets busy. Writing 1 while enable is 0 and busy is 1 is refused: enable stays
0 and STATUS.start_refused is set. Writing 1 while enable is 1 changes nothing.
Writing 0 stops capture at once; a partial block is completed with zeros and
processed, and busy stays set until its last result has left.

STATUS
~~~~~~

=====  =================  =============================================  ============================
bit    name               set                                            cleared
=====  =================  =============================================  ============================
0      ``busy``           by a start (CTRL.enable written 1 while        when the dwell's last result
                          idle)                                          has left, ``rst_n``
1      ``overrun``        when a sample is dropped (Sample port)         write 1, ``rst_n``
2      ``access_error``   by a FILTER access while enable or busy is 1   write 1, ``rst_n``
3      ``start_refused``  by a start while enable is 0 and busy is 1     write 1, ``rst_n``
4      ``done``           in the cycle in which busy falls               write 1, ``rst_n``
31:5                      never                                          always read 0
=====  =================  =============================================  ============================

Bit 4 (``done``) marks the end of a dwell. It is set at the same clock edge
at which busy falls, so once a dwell has ended no read sees busy 0 with done
still 0. A dwell stopped mid-block sets it only after the results of the
zero-padded window have left. A dwell stopped before it has taken a sample
has no window, so busy falls a few cycles after the stop and done is set with
no results. A refused start does not set done, and a new start does not clear
it.

Software should wait for busy 0, then clear done and start_refused together
(a STATUS write of ``0x18``) before it starts a dwell. A STATUS read with busy
0, done 1 and start_refused 0 then confirms that this dwell has run to its end
and that all its results have left. Busy 0 and done 0 after a start write mean
that no dwell ran, because the write was cut by a port reset before the core
took it. Done alone is not enough: a start refused while an earlier dwell
drains sets start_refused, and the earlier dwell's end then sets done, so a
read of busy 0 and done 1 follows although the new dwell never ran.

Where requests meet
~~~~~~~~~~~~~~~~~~~

====================================================  ================================================
case                                                  outcome
====================================================  ================================================
STATUS write-1-to-clear in the cycle in which the     the bit stays set (the event is kept)
core sets the same bit
CTRL.enable written 1 in the cycle in which busy      the write sees busy as it was before that cycle;
falls                                                 a refused start sets start_refused, and done is
                                                      set as well because the dwell ends
STATUS.done written 1 in the cycle in which busy      done stays set, as for the other sticky bits
falls
FILTER write or read while enable or busy is 1        no change, reads 0, sets access_error
FILTER access while the dwell's last window drains    busy is still 1, so it is refused as above
Sample in the cycle in which CTRL.enable is written   taken if enable was 1 before the cycle of the
                                                      write in the core, otherwise dropped
Overrun                                               the sample is dropped, overrun is set, the dwell
                                                      keeps running
====================================================  ================================================

Resets
------

==========================  ========================================================================
event                       what happens
==========================  ========================================================================
``rst_n`` alone             The core clears CTRL, STATUS (done included), the ring, the
                            transforms' control, the lanes and the result port (``res_valid``
                            0). Filter contents become undefined. The port side clears
                            ``reg_ack`` on a ``clk_reg`` edge and
                            acknowledges nothing until the core is out of reset. A request still
                            high then is carried out once, and again if its
                            acknowledge had already been given and was cleared
                            by the reset, so a master should repeat only reads
                            and idempotent writes. Minimum length 200 ns.
``rst_reg_n`` alone         The port side clears ``reg_ack`` and its request level. An access that
                            the core has already taken completes in the core (a write takes
                            effect); its acknowledge is not given. The next request is accepted
                            once the core has seen the request fall. CTRL and STATUS keep
                            their values, done included. Minimum length 400 ns.
both                        Both of the above. Minimum length 400 ns.
==========================  ========================================================================

After ``rst_n`` rises the first access may start in the next ``clk_reg``
cycle; it is acknowledged once the core has left reset. After ``rst_reg_n``
rises the same holds for the port side.

Test ports
----------

In functional use ``test_mode`` and ``scan_en`` are 0. In the ``shift`` mode
both are 1, ``clk`` runs at up to 25 MHz and every flip-flop, the port side's
too, shifts from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 and 1 are the
top's; chains ``2 + 2l`` and ``3 + 2l`` run through lane ``l``.

Lane ports
----------

The lane (``kilkee_lane``) is a hardened block placed four times, and its
ports carry more than any one position at the top uses. Its own testbench
drives it over the whole of the contract below, in every position. Every port
is synchronous to ``clk``. A value is "in cycle ``n``" when it stands at the
port in clock cycle ``n`` and is sampled at the rising edge that ends it, so
a latency of ``L`` cycles takes an input in cycle ``n`` to an output in cycle
``n + L``.

======================  =====  =====  ============================================
port                    dir    width  meaning
======================  =====  =====  ============================================
``clk``                 in     1      clock, 140 MHz
``rst_n``               in     1      lane reset, active low, asynchronous
``lane_id``             in     2      position, tied at the top (0 to 3)
``bc_kind``             in     2      broadcast kind: idle, spectrum, write, read
``bc_tag``              in     3      ``{0, pass, first}`` or hypothesis
``bc_data``             in     32     spectrum point or command
``chain_in_valid``      in     1      neighbour's word valid
``chain_in_data``       in     24     neighbour's word
``chain_out_valid``     out    1      chain word valid
``chain_out_data``      out    24     chain word
``test_mode``           in     1      0 in functional use
``scan_en``             in     1      scan shift enable, 0 in functional use
``scan_in``             in     2      scan chain inputs
``scan_out``            out    2      scan chain outputs
======================  =====  =====  ============================================

``lane_id`` must not change while ``rst_n`` is high. It selects the commands
that the lane takes (``hypothesis[1:0] = lane_id``) and is the low two bits of
the hypothesis in the lane's own result words. Lane 0 takes no chain input.
Lanes 1 to 3 compare each own result with the neighbour's word.

Broadcast input
~~~~~~~~~~~~~~~

The broadcast bus enters the lane's input register; the coding is in the
specification's Broadcast bus section. A spectrum frame is 256 points on
consecutive cycles, ``first`` on point 0 and the same ``pass`` on every
point. Frames may follow back to back or with any gap, and a write or read
may stand in any gap. A write takes effect for spectrum points from the next
cycle on. The spectrum components are taken from bits ``16 +: W`` and
``0 +: W``, so the sign-extension bits are not read.

Results on the chain
~~~~~~~~~~~~~~~~~~~~

Let point 0 of a frame be on the bus in cycle ``t``. The lane's own result for
cell ``k`` (0 to 127) is ready in cycle ``r_k = t + 428 + k``.

* Lane 0 sends it as its chain word in cycle ``r_k + 1``.
* Lanes 1 to 3 need the neighbour's word for cell ``k`` on ``chain_in`` in
  cycle ``r_k + w_k``, with a wait ``w_k`` from 0 to 5 cycles that does not
  decrease from one cell to the next within a frame. The chain word for cell
  ``k`` leaves in cycle ``r_k + w_k + 2``. It is the lane's own result if its
  magnitude is strictly larger than the neighbour's, and otherwise bits 22:0
  of the neighbour's word. Bit 23 (``window_start``) always comes from the
  lane's own result.

At the top the neighbour's words come from the lane before, so lane ``l``
sees a wait of ``2l - 1`` for every cell (1, 3 and 5). A neighbour's word that
arrives while none of the lane's own results is waiting is forwarded
unchanged two cycles later. A wait outside 0 to 5, a decreasing wait or a
missing word is outside the contract: the own result either leaves the queue
unpaired or is paired with the wrong word, the chain words of that frame are
not specified, and in simulation the queue check reports a result that left
without a neighbour's word.

Filter readback
~~~~~~~~~~~~~~~

A read on the bus in cycle ``n`` whose ``hypothesis[1:0]`` is the lane's own
sends the 24-bit coefficient of half ``hypothesis[2]`` and the given bin as a
chain word in cycle ``n + 4``. A read must not meet other chain traffic: no
neighbour's word may be on ``chain_in`` in cycle ``n + 2`` and no own result
may be due in cycle ``n + 4``, or the readback word is lost (the queue check
reports it in simulation). Between dwells the top meets this, because it
reads only while idle and one read at a time. The word then reaches the top
through at most three further lanes, 2 cycles each, so it arrives at most 10
cycles after the read is on the lanes' buses, well inside the 32 cycles that
a filter read waits (specification, Chain).

While ``chain_out_valid`` is 0, ``chain_out_data`` is not specified. The
lane's readback data register drives it then.

Lane reset
~~~~~~~~~~

``rst_n`` low clears at once the input register's kind, the product and
transform control, the queue and ``chain_out_valid``. Filter contents become
undefined. The shortest reset is one ``clk`` cycle. If ``rst_n`` is first
sampled high at the edge that ends cycle ``n``, the bus is ignored in cycles
``n`` and ``n + 1`` and taken from cycle ``n + 2``, after the lane's reset
synchronizer. With ``test_mode`` at 1 the synchronizer passes ``rst_n``
through and the bus is taken from cycle ``n``. ``chain_in`` is ignored over the
same cycles, and ``chain_out_valid`` stays 0 until the first word of new
traffic.

Lane test ports
~~~~~~~~~~~~~~~

In functional use ``test_mode`` and ``scan_en`` are 0. With ``test_mode`` at 1
and ``scan_en`` at 0 (scan capture) the lane works as in functional use apart
from the reset timing above. In ``shift`` both are 1, ``clk`` runs at up to
25 MHz and each chain shifts from ``scan_in[c]`` to ``scan_out[c]``. The
chains are stitched in layout, so the RTL ties ``scan_out`` to 0.
