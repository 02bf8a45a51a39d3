Kilkee-PC interface
===================

Kilkee-PC has a streaming sample input from the down-converter, a result
output to the detection processor, a register port for control and filter
loading, and test ports. All ports are synchronous to ``clk`` except the
register port, which runs on ``clk_reg``. The arithmetic and the schedule
behind them are in the Kilkee-PC specification.

``clk`` runs at 140 MHz, and at 160 MHz in the 160 MHz grade (release 1.6),
whose ports, registers and cycle counts are the same. The sample port's and
result port's budgets stay 2.5 ns and 3.2 ns at 160 MHz, so the
down-converter and the detection processor see the same windows in
nanoseconds, in a shorter cycle (Kilkee-PC specification, 160 MHz grade).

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
sets STATUS.overrun. Overrun is set at the edge that ends the second cycle
after the dropped sample's cycle on the port. Samples are taken only while
CTRL.enable is 1 in the core. While the core is in reset no sample is taken.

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
read completes. A transfer takes at most 8 ``clk_reg`` cycles from ``reg_req``
to ``reg_ack`` for a register, and at most 10 for a filter readback.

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

The table above and the sections up to Resets give version 2 of the register
interface (release 1.2). The version is read from ID bits 15:8.

=======  ============  ==============  ====================================================
version  release       ID at W = 14    change from the version before
=======  ============  ==============  ====================================================
1        1.1           ``0x4B50010E``  none, STATUS bit 4 reads 0
2        1.2           ``0x4B50020E``  STATUS bit 4 ``done``
3        ECO on 1.2    ``0x4B50030E``  a start while a dwell drains is held, STATUS bit 5
                                       ``start_held`` (Register interface version 3)
=======  ============  ==============  ====================================================

CTRL.enable
~~~~~~~~~~~

Writing 1 while the block is idle (enable 0 and busy 0) starts a dwell and
sets busy. Writing 1 while enable is 0 and busy is 1 is refused: enable stays
0 and STATUS.start_refused is set. Writing 1 while enable is 1 changes nothing.
Writing 0 stops capture at once; a partial block is completed with zeros and
processed, and busy stays set until its last result has left.

Version 3 holds a start written while enable is 0 and busy is 1 instead of
refusing it (Register interface version 3).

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
has no window, so busy falls, and done is set, at the edge that ends the cycle
after the one in which the stop acts, with no results. A refused start does not set done, and a new start does not clear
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
                            0). Filter contents become undefined. The port side sees the
                            reset two ``clk_reg`` edges after ``rst_n`` falls. An access
                            whose end the port side had sampled before ``rst_n`` fell is
                            acknowledged at one of those two edges, and every other
                            access in flight is dropped. After them no acknowledge rises
                            until the core is out of reset. An acknowledge stays high until
                            ``reg_req`` falls, through the reset too, and its request is
                            not carried out again. A request that is still high and not
                            acknowledged when the core leaves reset is carried out then, a
                            second time if the core had already taken it, and acknowledged
                            with its own data. Minimum length 200 ns.
``rst_reg_n`` alone         The port side clears ``reg_ack`` and its request level. An access that
                            the core has already taken completes in the core (a write takes
                            effect); its acknowledge is not given. The next request is accepted
                            once the core has seen the request fall. A request held high
                            through ``rst_reg_n`` is carried out after it, a second time if the
                            core had already taken it. CTRL and STATUS keep their values, done
                            included. Minimum length the longer of 400 ns and 16 ``clk_reg``
                            cycles.
both                        Both of the above. Minimum length the longer of 400 ns and 16
                            ``clk_reg`` cycles.
==========================  ========================================================================

After ``rst_n`` rises the first access may start in the next ``clk_reg``
cycle; it is acknowledged once the core has left reset. After ``rst_reg_n``
rises the same holds for the port side.

Register interface version 3
----------------------------

Version 3 lets software queue the next dwell behind the one that drains. A
start (CTRL.enable written 1) while enable is 0 and busy is 1 is held instead
of refused, and it starts the next dwell as soon as the block is idle. At most
one start is held. Everything that this section does not change is as in
version 2.

=================================================  ===========================  ===============================
item                                               version 2                    version 3
=================================================  ===========================  ===============================
ID bits 15:8                                       2                            3
STATUS bit 5                                       reads 0                      ``start_held`` (RO)
CTRL.enable written 1 while enable is 0 and busy   refused, sets                held, sets ``start_held``
is 1, no start held                                ``start_refused``
CTRL.enable written 1 while a start is held        does not arise               refused, sets
                                                                                ``start_refused``, the held
                                                                                start stays
CTRL.enable written 0                              stops capture                stops capture and cancels a
                                                                                held start
FILTER write or read                               refused while enable or      refused while enable, busy or
                                                   busy is 1                    ``start_held`` is 1
=================================================  ===========================  ===============================

=====  ==============  ==============================================  ====================================
bit    name            set                                             cleared
=====  ==============  ==============================================  ====================================
5      ``start_held``  by a start while enable is 0, busy is 1 and no  when the held start takes effect,
                       start is held                                   by CTRL.enable written 0, ``rst_n``
=====  ==============  ==============================================  ====================================

Bit 5 is read only, and a STATUS write leaves it as it is. Bits 31:6 read 0.
A start is held only while enable is 0, so ``start_held`` and enable are
never read as 1 together.

Between two dwells
~~~~~~~~~~~~~~~~~~

A register access acts in the core in one ``clk`` cycle. A read returns the
values that stand in that cycle, and a write takes effect at the edge that
ends it. Let cycle ``n`` be the cycle in which the last result of the draining
dwell (cell 127 of its last window) is on the result port, with a start held
since before cycle ``n``. A read in each cycle then returns:

=========  ===============  ======  ====  =========  ==============  =====================================
cycle      ``res_valid``    enable  busy  done       ``start_held``  at the edge that ends the cycle
=========  ===============  ======  ====  =========  ==============  =====================================
``n``      1 (cell 127)     0       1     unchanged  1               the last window is counted out
``n + 1``  0                0       1     unchanged  1               busy falls and done is set
``n + 2``  0                0       0     1          1               the held start takes effect, so
                                                                     enable and busy are set and
                                                                     ``start_held`` is cleared
``n + 3``  0                1       1     1          0               the new dwell runs
=========  ===============  ======  ====  =========  ==============  =====================================

Cycle ``n + 1`` is the cycle in which busy falls in version 2's terms. A
dwell stopped before it took a sample has no results and no cycle ``n``, and
its cycle ``n + 1`` is the cycle after the one in which the stop acts. A held start thus leaves exactly one
idle cycle between two dwells, and busy reads 0 in that cycle alone. Done is
set by the first dwell's end, stays set through the new dwell, because a start
never clears it, and is set again when the new dwell ends.

The new dwell starts as a dwell started while idle does. Its first window has
zeros as its previous block, and it takes samples from cycle ``n + 3`` on. A
sample in cycle ``n + 2`` or before is not taken.

Software can write the next start as soon as it has stopped a dwell. A STATUS
read then shows ``start_held`` 1 while the start waits, or ``start_refused``
1 if a start was already held. Once ``start_held`` reads 0 with busy 1, the
held start has taken effect and done belongs to the dwell before it. Software
clears done at that point (a STATUS write of ``0x10``) and checks the new
dwell's end as in version 2. Software that starts a dwell only at busy 0, as
version 2 asks, sees no difference but the ID.

Where requests meet in version 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rows of version 2 hold, except that a start is now held where version 2
refuses it. The cycles are those of the table above.

===================================================  ==================================================
case                                                 outcome
===================================================  ==================================================
CTRL.enable written 1 in cycle ``n + 1``, no start   the write sees busy 1, so the start is held. Busy
held                                                 falls and done is set at the same edge, and the
                                                     start takes effect in cycle ``n + 2``
CTRL.enable written 1 in cycle ``n + 1``, a start    refused, ``start_refused`` is set. The held start
held                                                 stays and takes effect in cycle ``n + 2``
CTRL.enable written 0 in cycle ``n + 1``             the held start is cancelled. Busy falls and done
                                                     is set, and no dwell starts
CTRL.enable written 1 in cycle ``n + 2``             the write sees ``start_held`` 1, so it is refused
                                                     and sets ``start_refused``. The held start takes
                                                     effect, and exactly one dwell starts
CTRL.enable written 0 in cycle ``n + 2``             the write wins. The held start is cancelled, no
                                                     dwell starts, enable and busy stay 0 and done
                                                     stays set
CTRL.enable written 1 while a start is held, in any  refused, ``start_refused`` is set, ``start_held``
cycle                                                stays 1
CTRL.enable written 0 while a start is held, in any  ``start_held`` is cleared and enable stays 0. The
cycle                                                drain goes on and its end sets done
STATUS read in cycle ``n + 1``, ``n + 2`` or         the values in the table above
``n + 3``
STATUS write with bit 5 set                          ``start_held`` is unchanged
STATUS.done written 1 in cycle ``n + 1``             done stays set, as in version 2
FILTER write or read while a start is held, cycle    no change, reads 0, sets ``access_error``
``n + 2`` included
===================================================  ==================================================

The filter access in cycle ``n + 2`` is refused although busy reads 0 there. A
read let through would be answered while the new dwell runs, when the result
port drops readback words, so it would return 0 with no error.

Resets in version 3
~~~~~~~~~~~~~~~~~~~

The resets act as in version 2. A held start is core state, so ``rst_n``
clears it and ``rst_reg_n`` alone does not.

=========================================  ===============================================================
event                                      what happens
=========================================  ===============================================================
``rst_n`` alone while a start is held,     The held start is lost with CTRL and STATUS, and no dwell
in any cycle up to ``n + 2``               starts. STATUS then reads 0 (``start_held``, busy and done 0).
``rst_n`` alone in the middle of a         A write that was acknowledged is not carried out again, so the
CTRL write of 1                            block is left idle with CTRL 0. A write that was not
                                           acknowledged is carried out once the core leaves reset, and
                                           starts a dwell at once, since no start is held.
first cycle after ``rst_n`` rises          ``start_held`` is 0 and nothing starts by itself. A start is
                                           held only when one is written while busy is 1.
``rst_reg_n`` alone while a start is held  The core keeps the held start, which takes effect in cycle
                                           ``n + 2`` as without the reset.
``rst_reg_n`` alone in the middle of a     A write that the core has already taken takes effect (held,
CTRL write                                 refused, started or cancelled, as the state decides), and its
                                           acknowledge is not given. A write that the core has not taken
                                           has no effect. CTRL and STATUS read after the reset tell which.
first cycle after ``rst_reg_n`` rises      The core side is as before the reset, so a held start stays
                                           held. The next request is accepted as in version 2.
both                                       As ``rst_n`` alone.
=========================================  ===============================================================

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
