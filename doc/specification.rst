Kilkee-PC specification
=======================

Kilkee-PC is the pulse compressor of the maritime radar receiver. It takes
complex baseband samples from the down-converter, runs overlap-save fast
convolution against eight Doppler-shifted mismatched filters and hands the
detection processor one result per range cell: the largest magnitude over the
eight hypotheses, the hypothesis that gave it, and a flag on the first cell of
each window. It is built in IHP SG13G2 as one top level (``kilkee_pc``) and four
identical hardened lanes (``kilkee_lane``, instances ``u_lane0`` to
``u_lane3``). The core clock ``clk`` runs at 140 MHz.

What is seen at the ports and registers is given in the interface notes
(Kilkee-PC interface). This document gives the arithmetic, the schedule, the
units, the resets and the physical plan, and derives the main sizes and
margins.

Rates and schedule
------------------

Samples arrive at 35 MS/s, one every four ``clk`` cycles, so 128 new samples
take 512 cycles.

* A window is 256 samples: the previous block of 128 and the new block of 128.
  Sample ``n`` of a window (0 to 255) is sample ``n - 128`` of the new block
  for ``n >= 128`` and sample ``n`` of the previous block otherwise.
* The forward transform takes one point per cycle. Each window is read twice
  (pass 0 and pass 1), 256 cycles each, back to back, so a window occupies the
  transform for exactly 512 cycles.
* In pass ``p`` lane ``l`` applies hypothesis ``h = 4p + l``. Lane ``l`` holds
  hypotheses ``l`` and ``l + 4``.
* Overlap-save keeps outputs 128 to 255 of each inverse transform. Output
  ``128 + i`` is range cell ``i`` of the window (0 to 127), which lines up
  with sample ``i`` of the new block.
* The lanes chain their maxima from lane 0 to lane 3. Lane 3's pass-0 maxima
  are stored in the maxima RAM. In pass 1 the top compares lane 3's word with
  the stored pass-0 word and emits the result. The 128 results of a window
  leave in one burst of 128 consecutive cycles.
* Ties go to the lower hypothesis number, in the lanes and at the top.

Sample-port rule
~~~~~~~~~~~~~~~~

The sample port takes at most 128 samples in any 512 consecutive cycles. The
nominal rate of one sample in four cycles meets it with no slack, and so does
a burst of 128 samples on consecutive cycles followed by 384 idle cycles.
Within the rule, block completions are at least 512 cycles apart, so every
window starts when its block completes and the latency bound below holds. A
window that is still waiting for the transform when another block completes
is queued (the ring holds it), and its latency is then not bounded.

The ring has four slots of 128 samples, and block ``n`` of a dwell goes into
slot ``n mod 4``. A window holds both its slots from the cycle its block
completes until it has been read twice, and the block being filled may not
use a slot that a queued or running window holds. The first window of a dwell
holds only its own slot. A sample that would overwrite such a slot is dropped
and the sticky overrun bit is set. After an overrun the results of the dwell
are not specified; the block keeps running and the next dwell is correct.

Latency
~~~~~~~

We count from the cycle in which the last new sample of a window is on the
sample port to the cycle in which the last result of that window is on the
result port. The budget is 1,300 cycles. The estimate is 512 cycles for the
two passes, 2 x 255 for the two transforms and about 90 cycles of pipeline.
The measured figure comes from the workload run of the testbench (``FIGURE
latency_cycles``).

Arithmetic
----------

``W`` is the component width inside both transforms, the parameter
``DATA_WIDTH`` of both levels (14 to 16). The design is built with ``W =
14``, the width whose cell counts came nearest the planned sizes at the first
synthesis. The delay RAMs are 32 bits wide and
hold one complex word of ``2W`` bits, real part in the upper half.

Two operators are used throughout. ``sat(v)`` clamps an integer to
``[-2^(W-1), 2^(W-1) - 1]``. ``rnd(v, k)`` is ``floor((v + 2^(k-1)) / 2^k)``
for ``k >= 1`` (round half up, as an arithmetic shift of ``v + 2^(k-1)``).

Input
~~~~~

A 16-bit sample component ``x`` becomes ``sat(rnd(x, 16 - W))`` for ``W <
16`` and stays as it is for ``W = 16``.

Forward transform
~~~~~~~~~~~~~~~~~

A 256-point radix-2^2 single-path delay-feedback transform, decimation in
frequency, natural order in and bit-reversed order out. In array form, with
``x[0..255]`` the window in natural order, it runs four stage pairs. The pair
with quarter size ``D`` (64, 16, 4 and 1) has spans ``2D`` and ``D`` and
works on groups of ``4D`` points. For each group starting at ``g``:

1. Stage A (span ``2D``): for ``k`` in ``[0, 2D)``, with ``a = x[g + k]`` and
   ``b = x[g + k + 2D]``, ``x[g + k] = sat(rnd(a + b, 1))`` and ``x[g + k +
   2D] = sat(rnd(a - b, 1))``, on real and imaginary parts alike.
2. Trivial rotation: every point of the fourth quarter (``x[g + 3D + k]``,
   ``k`` in ``[0, D)``) is multiplied by ``-j``: ``(re, im)`` becomes ``(im,
   sat(-re))``.
3. Stage B (span ``D``): for each half at offset ``s`` (0 or ``2D``) and ``k``
   in ``[0, D)``, with ``a = x[g + s + k]`` and ``b = x[g + s + k + D]``,
   ``x[g + s + k] = sat(rnd(a + b, 1))`` and ``x[g + s + k + D] = sat(rnd(a -
   b, 1))``.
4. Twiddle (pairs with ``D = 64, 16, 4``): point ``x[g + qD + k]`` (quarter
   ``q``, ``k`` in ``[0, D)``) is multiplied by the forward twiddle of index
   ``m = k * br2(q) * (64 / D)``, where ``br2`` reverses two bits (0, 2, 1, 3
   for ``q`` = 0, 1, 2, 3). The largest index used is 189.

So the spans run 128, 64, 32 and so on down to 1, and every one of the eight
stages halves. After the last pair, array index ``p`` holds bin ``br8(p)``,
where ``br8`` reverses eight bits, and the transform emits index ``p`` at
output time ``p``.

The delay lines of stages 1 and 2 (spans 128 and 64) are the two FFT delay
RAMs. The other stages use flip-flops.

Twiddle factors
~~~~~~~~~~~~~~~

One table ``T(m) = (C(m), S(m))`` for ``m`` in ``[0, 256)``, W-bit signed
integers approximating ``2^(W-1) * (cos, sin)(2 pi m / 256)``. Only the first
octant is computed:

* ``m`` in ``[0, 32]``: ``C(m) = min(floor(cos(2 pi m / 256) * 2^(W-1) +
  0.5), 2^(W-1) - 1)``, ``S(m) = floor(sin(2 pi m / 256) * 2^(W-1) + 0.5)``
* ``m`` in ``(32, 64]``: ``C(m) = S(64 - m)``, ``S(m) = C(64 - m)``
* ``m`` in ``(64, 128]``: ``C(m) = -S(m - 64)``, ``S(m) = C(m - 64)``
* ``m`` in ``(128, 256)``: ``C(m) = -C(m - 128)``, ``S(m) = -S(m - 128)``

No negation there can overflow. The forward transform multiplies by ``C -
jS`` and the inverse by ``C + jS``. A complex product of ``(xr, xi)`` with the
forward twiddle is ``re = sat(rnd(xr*C + xi*S, W - 1))``, ``im = sat(rnd(xi*C
- xr*S, W - 1))``; with the inverse twiddle ``re = sat(rnd(xr*C - xi*S, W -
1))``, ``im = sat(rnd(xr*S + xi*C, W - 1))``. Index 0 is multiplied like any
other (``C(0) = 2^(W-1) - 1``), so a point at twiddle index 0 loses a factor
of ``1 - 2^-(W-1)``.

Filter product
~~~~~~~~~~~~~~

A filter coefficient is 12-bit signed I and Q (Q1.11), one 24-bit word per
bin and hypothesis, ``{I[11:0], Q[11:0]}``. For array index ``p`` of the
forward output (bin ``k = br8(p)``) and coefficient ``(hr, hi)`` of bin ``k``:
``re = sat(rnd(xr*hr - xi*hi, 11))``, ``im = sat(rnd(xr*hi + xi*hr, 11))``.
The product keeps array index ``p``.

Inverse transform
~~~~~~~~~~~~~~~~~

A 256-point radix-2^2 delay-feedback transform, decimation in time,
bit-reversed order in and natural order out, with the inverse twiddles. In
array form, with ``y[p]`` the product at index ``p``, it runs four pairs of
spans ``(1, 2)``, ``(4, 8)``, ``(16, 32)`` and ``(64, 128)``. Pair with first
span ``D`` works on groups of ``4D`` points. For each group starting at ``g``:

1. Twiddle (pairs with ``D = 4, 16, 64``): point ``y[g + qD + k]`` is
   multiplied by the inverse twiddle of index ``m = k * br2(q) * (64 / D)``.
2. Stage A (span ``D``): for each quarter pair (offsets 0 and ``2D``) and
   ``k`` in ``[0, D)``, ``a = y[g + s + k]``, ``b = y[g + s + k + D]``,
   ``y[g + s + k] = f(a + b)``, ``y[g + s + k + D] = f(a - b)``.
3. Trivial rotation: every point of the fourth quarter (``y[g + 3D + k]``) is
   multiplied by ``+j``: ``(re, im)`` becomes ``(sat(-im), re)``.
4. Stage B (span ``2D``): for ``k`` in ``[0, 2D)``, ``a = y[g + k]``, ``b =
   y[g + k + 2D]``, ``y[g + k] = f(a + b)``, ``y[g + k + 2D] = f(a - b)``.

Stage A of every pair halves (``f(v) = sat(rnd(v, 1))``) and stage B
saturates only (``f(v) = sat(v)``). So the inverse transform halves in stages
1, 3, 5 and 7 (spans 1, 4, 16 and 64). Output time ``n`` carries ``y[n]``.

The delay lines of stages 7 and 8 (spans 64 and 128) are the two lane delay
RAMs. The other stages use flip-flops.

Magnitude
~~~~~~~~~

``mag = floor(sqrt((I^2 + Q^2) * 4^(20 - W)))``, 20 bits unsigned, exact.
The scale does not move with ``W``.

Result
~~~~~~

``{window_start, hypothesis[2:0], magnitude[19:0]}``, 24 bits.
``window_start`` is 1 on cell 0 of each window. A hypothesis wins over a
lower-numbered one only with a strictly larger magnitude.

Headroom
~~~~~~~~

With a unit-gain filter (``|H| <= 1`` in every bin) the forward transform
divides by 256 and the inverse by 16, so an inverse output is ``(x (*) h) /
16``, the circular convolution of the window with the filter's impulse
response over 16.

* A full-scale pulse of 128 samples with ``|x| = 1`` (I and Q at full scale on
  a circle) has energy 128. By Cauchy-Schwarz the compressed peak is at most
  ``sqrt(128) = 11.3``, which the inverse transform turns into 0.71 of full
  scale, 3 dB of headroom. With I and Q both clipped (``|x| = sqrt 2``) the
  bound is 16, exactly full scale. A stage before the last one carries a
  partial sum of at most half as many terms, so no stage saturates before the
  output on such a pulse.
* A complex tone clipped on both axes has a fundamental of magnitude
  ``4 / pi``, 1.27 times the full scale of one axis, after the forward
  transform. Halving keeps each component in range from stage to stage, but a
  twiddle rotation can turn that magnitude onto one axis and put more than
  full scale there, so the forward transform saturates at every butterfly and
  twiddle product. Behind the filter the tone's bin is alone, so the inverse
  transform spreads it over 256 outputs without growth and leaves it at about
  1/16 of full scale.

Rounding half up in the halving stages adds a small bias rather than noise. It
gathers at the ends of the inverse transform's output, about 9 LSB at output
255 (cell 127), which is about 130 units of magnitude at ``W = 16``. We accept
it, since it is far below the level of a compressed target.

Both cases are runs of the testbench (``clipped`` and ``workload``) checked
against the reference model.

Units
-----

Top level, module ``kilkee_pc``:

==================  ============================================================
unit                job
==================  ============================================================
``sample_capture``  registers the sample port, writes the ring of four slots in
                    the two window RAMs, detects a complete block, flags
                    overrun
``window_reader``   reads each window twice at one sample per cycle; zeros for
                    the previous block in the first window of a dwell and for
                    the missing samples of a partial block
``fft_forward``     streaming forward transform with the delay RAMs
                    ``u_fft_delay128`` and ``u_fft_delay64``
``broadcast``       selects spectrum or command, then one register bank for
                    each side (west, east)
``result_merge``    captures the chain from lane 3, keeps pass-0 maxima in
                    ``u_max_ram``, compares in pass 1, drives the result port,
                    returns filter readback words
``register_port``   request/acknowledge port on ``clk_reg`` and the crossing
                    to ``clk``
``dwell_control``   register decode, CTRL, STATUS and ID, busy, the sticky
                    status bits and filter access sequencing
==================  ============================================================

Lane, module ``kilkee_lane``:

===================  ===========================================================
unit                 job
===================  ===========================================================
``lane_input``       input register of the broadcast bus, command decode against
                     ``lane_id``
``filter_store``     filter RAM ``u_filter_ram``, bit-masked writes of one
                     24-bit half, reads for the product and for readback
``filter_multiply``  complex product of spectrum and coefficient
``fft_inverse``      streaming inverse transform with the delay RAMs
                     ``u_ifft_delay64`` and ``u_ifft_delay128``
``magnitude``        squares and a pipelined square root, clock-gated while
                     outputs 0 to 127 pass
``chain_stage``      holds the lane's own results until the neighbour's word
                     for the same cell arrives, compares, drives
                     ``chain_out``; inserts or forwards readback words
===================  ===========================================================

Wrappers: ``sram_2p_256x32``, ``sram_1p_256x48``, ``clock_gate``,
``clock_mux``, ``synchronizer`` and ``reset_synchronizer``. Nothing else
instantiates a kit cell.

Memories
~~~~~~~~

All 17 are kit macros, with ``A_DLY`` and ``B_DLY`` tied to 1 and the BIST
ports tied off inside the wrappers. Every read port feeds a register directly,
because the read data arrive 5.3 to 5.6 ns after the clock at the slow corner.
A two-port RAM is never read and written at one address in one cycle, because
the kit gives no conflict behaviour. The delay lines read ahead of the write
address, and ``sram_2p_256x32`` asserts the rule in simulation.

=======================================  =======================  ======  ==============================
instance                                 macro                    level   use
=======================================  =======================  ======  ==============================
``u_window_ram0``, ``u_window_ram1``     2P_256x32                top     sample ring, slots 0-1 and 2-3
``u_fft_delay128``, ``u_fft_delay64``    2P_256x32                top     forward stages 1 and 2
``u_max_ram``                            2P_256x32                top     pass-0 maxima, bank by window
                                                                          parity
``u_filter_ram``                         1P_256x48                lane    hypothesis ``l`` in bits 23:0,
                                                                          ``l + 4`` in 47:24, by bin
``u_ifft_delay64``, ``u_ifft_delay128``  2P_256x32                lane    inverse stages 7 and 8
=======================================  =======================  ======  ==============================

Unit interfaces
~~~~~~~~~~~~~~~

Both transforms have the same ports. A frame is 256 points on consecutive
cycles, ``in_valid`` high throughout and ``in_first`` high on point 0.
Frames may follow back to back or with any gap. ``out_first`` marks output
point 0 of a frame, ``out_valid`` is high for its 256 points, and ``out_tag``
is the ``in_tag`` of that frame. The outputs are registers. The latency from
``in_first`` to ``out_first`` is a constant of each transform, given in the
RTL as ``LATENCY``.

======================  =====  =======================================
port                    dir    meaning
======================  =====  =======================================
``clk``, ``rst_n``      in     clock, reset (active low, synchronized)
``in_valid``            in     point valid
``in_first``            in     point 0 of a frame
``in_tag[T-1:0]``       in     frame tag, read with ``in_first``
``in_re``, ``in_im``    in     W-bit signed components
``out_valid``           out    output point valid
``out_first``           out    output point 0 of a frame
``out_tag[T-1:0]``      out    frame tag, valid with ``out_first``
``out_re``, ``out_im``  out    W-bit signed components
======================  =====  =======================================

``sram_2p_256x32`` has a write port (``write_enable``, ``write_address``,
``write_data``) and a read port (``read_enable``, ``read_address``,
``read_data``), both on ``clk``; read data follow one cycle after the address.
``sram_1p_256x48`` has ``enable``, ``write_enable``, ``address``,
``write_data``, ``write_mask`` and ``read_data``. ``clock_gate`` has ``clk``,
``enable``, ``test_enable`` and ``gated_clk`` (``sg13g2_slgcp_1``).
``clock_mux`` has ``clk_func``, ``clk_test``, ``select`` and ``clk_out``.
``synchronizer`` has ``clk``, ``rst_n``, ``d`` and ``q``, two flip-flops.
``reset_synchronizer`` has ``clk``, ``rst_n``, ``test_mode`` and
``rst_n_out``; it asserts at once, releases after two edges of ``clk``, and
passes ``rst_n`` straight through while ``test_mode`` is 1.

Broadcast bus
~~~~~~~~~~~~~

The top's transform output register feeds ``broadcast``, whose side register
(one for the west lanes, one for the east lanes) feeds each lane's
``lane_input`` register. The latency from the transform output register to
every lane input register is therefore exactly 2 cycles. ``broadcast``
asserts the first cycle and ``lane_input`` the second.

==========  =============  ==========================  ==================================
kind        ``bc_kind``    ``bc_tag[2:0]``             ``bc_data[31:0]``
==========  =============  ==========================  ==================================
idle        0              0                           0
spectrum    1              ``{0, pass, first}``        ``{re, im}``, each sign-extended
                                                       from W to 16 bits
write       2              hypothesis                  ``{bin[7:0], coefficient[23:0]}``
read        3              hypothesis                  ``{bin[7:0], 24'b0}``
==========  =============  ==========================  ==================================

A lane takes a write or read whose ``hypothesis[1:0]`` equals its
``lane_id``; ``hypothesis[2]`` selects the half of the filter word.

Chain
~~~~~

``chain_out_valid`` and ``chain_out_data[23:0]`` leave each lane from
registers, and ``chain_in_*`` enter it into a register. During a dwell a chain
word is a result, ``{window_start, hypothesis[2:0], magnitude[19:0]}``. Lane 0
(``lane_id = 0``) takes no input and sends its own results. Any other lane
keeps its own results in a six-entry queue until the neighbour's word arrives,
and sends the larger (ties to the neighbour). The queue accepts the
neighbour's word 0 to 5 cycles after the lane's own result is ready. At the
top lane ``l`` sees a wait of ``2l - 1`` cycles, two for each hop from lane 0,
so the queue's last entry is in use in lane 3. The lane's whole port contract,
with the cycle of every word and the reset, is in the interface notes (Lane
ports). Between dwells a chain word is a readback word, the 24-bit
coefficient, inserted by the lane that owns the hypothesis and forwarded by
the lanes after it. The top knows which it is from the state of the block.

In pass ``p`` every chain word carries a hypothesis ``4p + l``, so
``hypothesis[2]`` tells the top the pass. A neighbour's word that arrives
while none of the lane's own results is waiting is forwarded unchanged, and
this is how readback words pass. A filter read waits at most 32 cycles for its word;
none can be lost while the block is idle, but should none arrive the read
returns 0.

Control
-------

* A dwell starts when software sets CTRL.enable while the block is idle
  (enable clear and busy clear). The first window of a dwell has zeros as its
  previous block, so every sample received in the dwell has its range cell in
  the output. Capture starts with the first sample after the write takes
  effect in the core.
* Setting CTRL.enable while busy is still set is refused: enable stays clear
  and the sticky status bit ``start_refused`` is set. Otherwise a quick
  restart after a partial block would queue the new dwell's first window
  behind the zero-padded block, break the latency bound for the whole dwell
  and, after a second restart, overflow the ring.
* In version 3 of the register interface (ID version 3) such a start is held
  instead, and the read-only status bit ``start_held`` shows it. The held start
  takes effect in the cycle after busy falls, so the new dwell begins on an
  idle block exactly as a start written then would, and the reasons above
  still hold. One start can be held. A further start is refused as before,
  and clearing CTRL.enable cancels the held one. Filter accesses are refused
  while a start is held, because a readback answered after the held start
  took effect would be dropped. ``rst_n`` clears a held start and
  ``rst_reg_n`` alone does not.
* Clearing CTRL.enable stops capture at once. A partial block is completed
  with zeros and processed, so no sample is lost and the next dwell starts on
  a block boundary with a zero history. A dwell stopped on a block boundary
  ends with its last full block.
* The transforms run on after the last frame, so a frame's outputs never wait
  for the next frame.
* STATUS.busy is set from the write that sets enable until the last result of
  the dwell has left the result port.
* The sticky status bit ``done`` is set at the edge at which busy falls, so a
  stopped dwell sets it only after its zero-padded window's results have left.
  A refused start does not set it. Like the other sticky bits it is cleared
  by writing 1, and an event in the same cycle as the clear keeps it set.
  ``rst_n`` clears it and ``rst_reg_n`` alone does not. It lets software tell
  a dwell that has ended from one that never began. It is new in version 2 of
  the register interface (ID version 2), and the interface notes give the
  bit's use.
* Filter words are written and read only while the block is idle. An access
  at any other time changes nothing, reads as zero and sets the sticky status
  bit ``access_error``.
* Every core reset leaves all filter contents undefined, since the filter
  RAM's pins can change inside its setup and hold window when the reset
  arrives. Software must load all filters after a core reset and before the
  next dwell.

Clocks, resets and modes
------------------------

===========  ===========  ======================================  ====================================
clock        port         frequency                               reaches
===========  ===========  ======================================  ====================================
``clk``      ``clk``      140 MHz (``func``), 25 MHz (``shift``)  everything but the port side of
                                                                  ``register_port``
``clk_reg``  ``clk_reg``  40 MHz, asynchronous to ``clk``         the port side of ``register_port``
===========  ===========  ======================================  ====================================

* Modes are ``func`` (``test_mode = 0``, ``scan_en = 0``) and ``shift``
  (``test_mode = 1``, ``scan_en = 1``). In ``shift`` the ``clock_mux`` puts the
  port side on ``clk``, so every flip-flop shifts on the core tree.
* With ``test_mode = 1`` and ``scan_en = 0`` (scan capture) the block works as
  in ``func`` with every flip-flop on ``clk``. The register port is then
  sampled on ``clk``, so its transfers are synchronous to ``clk``, and both
  resets act at once and release with the pins.
* ``rst_n`` resets the core and ``rst_reg_n`` the port side, both active low,
  asserted asynchronously and released through a ``reset_synchronizer`` in
  each domain. Each lane has its own synchronizer on ``rst_n``. With
  ``test_mode = 1`` the synchronizers pass the pin straight through.
* The crossing is a four-phase handshake. The port side's request level and
  the core's done level each pass a two-flop ``synchronizer``. Address, write
  data and read data stand in holding registers that carry no reset and stay
  stable while the level that qualifies them is high.
* The port side raises a new request only while the synchronized done level
  is low, so a done left over from an access cut by a reset is never taken for
  the next access.
* A core reset also acts on the port side's handshake. ``rst_n`` passes a
  two-flop ``synchronizer`` into the ``clk_reg`` domain, so the port side
  sees it at the second ``clk_reg`` edge after it falls. The reset clears
  the core's done level at once, so an access is acknowledged at those two
  edges only if the port side had sampled its end before ``rst_n`` fell,
  and every other access in flight is dropped. After them no access is
  acknowledged until the core is out of reset. A given acknowledge stays
  high until ``reg_req`` falls, so an acknowledged request is never carried
  out again, and a request that is still high and not acknowledged when the
  core reset ends is carried out then.
* A register-port reset alone lets an access already taken by the core finish
  whole; the core then waits for the request level to fall.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

* ``rst_n``: 200 ns. This covers the core's reset synchronizer (two ``clk``
  cycles, 14 ns) and the port side's synchronizer of the core reset with its
  clear (three ``clk_reg`` cycles, 75 ns), with margin for a 20% slower
  ``clk_reg``.
* ``rst_reg_n``: the longer of 400 ns and 16 ``clk_reg`` cycles. This
  covers the port side's reset synchronizer (50 ns), the request
  synchronizer (three ``clk`` cycles), the longest core operation, a filter
  readback of at most 32 ``clk`` cycles (229 ns), and the done level's return
  through its synchronizer (75 ns).

Scan
~~~~

Full scan with clock gating. Every flip-flop is a scan flip-flop. Clock gates
are ``sg13g2_slgcp_1`` behind ``clock_gate``, with the test enable on
``scan_en``. Each lane has two chains and the top has two, so the top's ports
are ``scan_in[9:0]`` and ``scan_out[9:0]``: chains 0 and 1 are the top's own
and chains ``2 + 2l`` and ``3 + 2l`` run through lane ``l``. A lockup latch
stands wherever a chain passes between branches of the tree. No chain ends on
a synchronizer's first stage.

Power saving
------------

Both transforms keep their short delay lines in flip-flops, and in the
released design every one of them shifts on every clock. At the workload
(typical corner) the lane spends 33.3 of its 75.0 mW in registers, and the
delay lines of spans 32, 16 and 8 alone take 12.1 mW of it. The top's forward
transform has the same three lines, 9.9 mW of the top's own 59.6 mW. We cut
this with one measure at the RTL level, in both levels, and leave the rest of
the design as released. The figures and their breakdown are in the Kilkee-PC
floorplan notes, Power plan.

Banked delay lines
~~~~~~~~~~~~~~~~~~

A delay line of span ``N >= 8`` is built as eight banks of ``N/8``
flip-flops per bit. A three-bit phase counter, cleared by the level's core
reset and counting every clock, picks one bank a cycle. That bank alone is
clocked, through its own ``clock_gate`` whose enable is the phase decode, and
shifts the line's input in. The line's output is the last stage of the bank
that the phase picks, read through an eight-way multiplexer before that bank
shifts. Sample ``t`` therefore lands in bank ``t mod 8`` and leaves exactly
``N`` cycles later, as from the shift register, because ``N`` is a multiple of
8. Spans 4, 2 and 1 stay plain shift registers.

* The line shifts in every cycle, valid or not, as before, so the stages'
  control is unchanged and the phase needs no valid input.
* From the ``N``-th clock after a core reset on, the line's output equals
  the shift register's in every cycle. Before that both give contents that
  no reset clears, as in the released design.
* The gates' test enable is ``scan_en``, so every bank shifts its scan chain
  in mode ``shift``. In capture the phase counter, itself a scan flip-flop,
  picks the bank that captures.
* Each gate's enable comes straight from the phase register through a
  three-input decode. The sign-off times it by the clock-gating setup and
  hold checks at both corners in every mode. No path of the measure is a
  multicycle or false path.

The lines concerned are stages 4, 5 and 6 of the inverse transform (spans 8,
16 and 32) and stages 3, 4 and 5 of the forward transform (spans 32, 16 and
8): 24 clock gates and 1,568 flip-flops in each level. The change is the
patch ``eco/low_power/rtl.patch`` to the released RTL, applied to a copy on
top of the version 2 and 3 patches, as for the other variants.

Measures not taken
~~~~~~~~~~~~~~~~~~

* RAM enables. The four delay RAMs are read and written in every cycle of a
  frame, because a delay line must advance each cycle, and the filter RAM is
  read for every spectrum point. At the workload a spectrum point arrives in
  96% of the dwell's cycles, so holding the enables low in the rest would
  save at most about 0.9 mW of the lane's 22.4 mW of RAM power, for a change
  of the access rules that the RAM wrappers assert.
* The rotators' pipeline registers (6.5 mW in a lane) carry valid data in
  the same 96% of cycles, so a valid-driven gate saves little.
* The tree's buffer sizes and levels. The lane's tree takes 9.2 mW, of which
  5.2 mW is the switching of its wires and the clock pins it drives. Smaller
  or fewer buffers would mainly move insertion and skew, which the lane port
  budgets and the tap spread rest on, for a saving that the gated banks
  already take in part.
* Downsizing at the slow corner. Combinational logic is 10.0 mW of the lane,
  so even a broad downsizing would save well under 1 mW.

160 MHz grade
-------------

The 160 MHz grade (release 1.6) is the compact low-power block of release
1.5 with ``clk`` at 160 MHz (6.25 ns) for a down-converter at 40 MS/s. The
block still takes one sample every four ``clk`` cycles, and every figure of
this specification that is counted in cycles holds unchanged. The grade
changes no RTL, so the schedule, the pipeline and every unit's latency are
those of release 1.5, cycle for cycle.

=====================================  ====================  ====================
figure                                 release 1.5           160 MHz grade
=====================================  ====================  ====================
``clk`` in ``func``                    140 MHz, 7.142 ns     160 MHz, 6.25 ns
sample rate                            35 MS/s               40 MS/s
new block of 128 samples               512 cycles (3.66 us)  512 cycles (3.20 us)
latency budget                         1,300 cycles          1,300 cycles
latency of the workload run            1,103 cycles          1,103 cycles
broadcast, transform to lane input     2 cycles              2 cycles
``clk`` in ``shift`` and scan capture  25 MHz                25 MHz
``clk_reg``                            40 MHz                40 MHz
=====================================  ====================  ====================

The lane's port contract (Kilkee-PC interface, Lane ports) holds cycle for
cycle. The own result for cell ``k`` is ready 428 + ``k`` cycles after point
0 of its frame is on the bus, a neighbour's word is taken 0 to 5 cycles after
it, a readback word leaves 4 cycles after its read is on the bus and a
forwarded word 2 cycles after it arrives. Only the port budgets in
nanoseconds change, and they are derived for the four compact positions in
the lane port budgets (Lane port budgets, 160 MHz grade).

* The register port keeps its 40 MHz clock and its budgets. The crossing's
  5 ns bound, with the capturing register's setup and the skew between the
  levels' registers (about 0.65 ns together), stays under the 6.25 ns
  period.
* Scan capture runs at the shift clock of 25 MHz, as before. The grade has
  no capture at speed.
* Minimum reset lengths stay as given, since the core's share of them
  shrinks with the period.
* Time-based checks of the testbenches follow ``period_ns``, which the
  grade's runs set to 6.25.

Floorplan
---------

The block is a strip of about 5:1, with the down-converter to the south and
the detection processor to the north. From west to east it holds lane 3 (R0,
its interface edge facing east), a 40 um channel, lane 2 (mirrored, MY), the
center with the top's logic and RAMs, lane 1 (R0), a 40 um channel and lane 0
(MY). Each mirrored pair faces its shared channel, so the two lanes' clock
pins, broadcast pins and chain pins meet there. The chain runs lane 0 to
lane 1 inside the east channel, lane 1 to lane 2 across the center, lane 2 to
lane 3 inside the west channel and lane 3 back to the center.

* A lane keeps its three RAMs against its outer edge: the delay-128 RAM at the
  north edge (R0), the delay-64 RAM at the south edge (MX) and the filter RAM
  at mid-height. Logic fills the interface side and the bands between the
  RAMs. No SRAM stands beside a channel.
* The center holds one column of its five RAMs against its west side, with
  alternating orientation so that the pins face a logic band. Back-to-back
  RAMs keep at least 2 um apart, because the 256x32 RAM has Metal2 within
  0.03 um of its edge opposite the pins.
* Samples enter just east of the RAM column at the south edge, results leave
  just east of it at the north edge, and the register port is on the east
  edge.
* Lanes route on Metal1 to Metal5 and build their grid on Metal5 and
  TopMetal1. The top routes up to TopMetal2, and its traffic over a lane runs
  east-west on TopMetal2.

Each level's core is sized from its synthesized cell and RAM area at 53%
utilization. At the top, utilization counts the top's own cells and RAMs over
its core less the lane footprints, channels included. The sizes, the
positions and the run that gave them are in the Kilkee-PC floorplan notes.

Clock tree
----------

The root buffer stands at the strip's horizontal middle in a logic band clear
of the RAM halos. A TopMetal2 trunk at the root's height runs to one node
buffer in each channel, and each node drives the two lane clock pins that face
it. Every lane tap is the same distance from the root through the same
buffers, so tap arrivals match at both corners by construction. ``clk``
enters at the south edge and reaches the root on TopMetal1. The top's own
registers hang from the root on a branch balanced to the lanes' registers
through the insertion that the lane's timing views give. The trunk is
scripted, and the tree builder runs only below the taps inside a lane and on
the top's own branch.

=================================================  ======================
figure                                             target
=================================================  ======================
insertion, clock port to any register, slow        at most 5.1 ns
skew at registers over both levels                 0.8 ns
tap arrivals                                       within 80 ps, slow and
                                                   fast
hold buffers                                       under 10% of cell area
                                                   at each level
=================================================  ======================

Hold is the main risk. The broadcast and the chain launch and capture from
different taps. The hops lane 0 to 1 and lane 2 to 3 share the clock path down
to a channel node, while the hop lane 1 to 2, the hop lane 3 to the top and
the broadcast share only the root. With 5% early and late derates a
root-shared path loses a tenth of the uncommon insertion, 0.35 ns at 3.5 ns
and 0.5 ns at the 5.1 ns limit, against very little data delay. The lane's
input hold budgets are therefore sized for the root-shared case, so that the
same lane works in all four positions. The derivation is in the Kilkee-PC port
budgets.

Tree scripts
~~~~~~~~~~~~

The trunk and the top's branch are built by scripts of the top's layout flow
at its clock-tree step, and the tap spread is measured on the final
database:

========================================  ===========================================================
script                                    what it does
========================================  ===========================================================
``flow/kilkee_pc/clock_trunk.tcl``        finds the lanes' clock pins and pairs them by channel,
                                          places the root midway between the channels at the pins'
                                          height, a node in each channel and the head of the top's
                                          branch, and gives the tree builder the top's branches only
``flow/kilkee_pc/trunk_layers.tcl``       keeps the climb and the trunk on TopMetal1 and TopMetal2
                                          and the taps on Metal3 and Metal4, at every routing step
``flow/kilkee_pc/cts_repair.tcl``         after the tree, reads the constraints again with the tree
                                          in place, runs the balance and repairs timing
``flow/kilkee_pc/clock_balance.tcl``      adds delay buffers at the head of the top's branch, or
                                          behind both nodes alike, while each narrows the larger of
                                          the two corners' gaps between the top's and the lanes'
                                          registers, then hangs the clock mux's test leg
``flow/kilkee_pc/clock_arrivals.tcl``     arrivals at the taps and registers, and the insertion
                                          inside a lane from the lane's Liberty views
``flow/checks/clock_taps.tcl``            tap spread and insertion at slow and fast, failing above
                                          80 ps or 5.1 ns (``make clock-taps-top``)
========================================  ===========================================================

The scripts find the lanes, the channels and the registers by query and
hold no coordinates, so they run on another outline with the same
arrangement of lanes. The Kilkee-PC integration notes give the steps for a
derivative and the choices that are fixed in the scripts.

Power
-----

Lanes have Metal1 rails, Metal5 straps across their RAMs' Metal4 supply pins,
and TopMetal1 straps from edge to edge that are the lane's supply pins. The
top has the same in the center and the channels, continues every TopMetal1
strap, the lanes' included, to the strip's north and south edges, where the
chip feeds them, and ties the rails together with TopMetal2 straps over the
whole strip. Static IR drop is 3% for each rail in all, split 1.5% inside a
lane and 1.5% at the top, because the drops of the two levels add. The top's
drop is analysed with the feed at its edge pins only and with each lane's
current included. The Kilkee-PC floorplan derives the supply plan and the
TopMetal2 track budget together.
