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
                                    ``access_error``, bit 3 ``start_refused``
                                    (sticky, write 1 to clear)
``0x0002``          ID      RO      ``0x4B50`` in bits 31:16, version 1 in bits 15:8,
                                    ``DATA_WIDTH`` in bits 7:0
``0x1000-0x17FF``   FILTER  RW      hypothesis ``h = addr[10:8]``, bin ``addr[7:0]``:
                                    coefficient ``{I[11:0], Q[11:0]}`` in bits 23:0;
                                    bits 31:24 ignored on write and read 0
==================  ======  ======  ===================================================

Reset values: CTRL 0, STATUS 0. Filter contents are undefined after every core
reset.

CTRL.enable
~~~~~~~~~~~

Writing 1 while the block is idle (enable 0 and busy 0) starts a dwell and
sets busy. Writing 1 while enable is 0 and busy is 1 is refused: enable stays
0 and STATUS.start_refused is set. Writing 1 while enable is 1 changes nothing.
Writing 0 stops capture at once; a partial block is completed with zeros and
processed, and busy stays set until its last result has left.

Where requests meet
~~~~~~~~~~~~~~~~~~~

====================================================  ================================================
case                                                  outcome
====================================================  ================================================
STATUS write-1-to-clear in the cycle in which the     the bit stays set (the event is kept)
core sets the same bit
CTRL.enable written 1 in the cycle in which busy      the write sees busy as it was before that cycle;
falls                                                 a refused start sets start_refused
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
``rst_n`` alone             The core clears CTRL, STATUS, the ring, the transforms' control, the
                            lanes and the result port (``res_valid`` 0). Filter contents become
                            undefined. The port side clears ``reg_ack`` on a ``clk_reg`` edge and
                            acknowledges nothing until the core is out of reset. A request still
                            high then is carried out once, and again if its
                            acknowledge had already been given and was cleared
                            by the reset, so a master should repeat only reads
                            and idempotent writes. Minimum length 200 ns.
``rst_reg_n`` alone         The port side clears ``reg_ack`` and its request level. An access that
                            the core has already taken completes in the core (a write takes
                            effect); its acknowledge is not given. The next request is accepted
                            once the core has seen the request fall. Minimum length 400 ns.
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
