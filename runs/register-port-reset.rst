Register port around a core reset
=================================

The fault
---------

Every top carried the same register port, in all three register interface
versions. A core reset that met a transfer after its acknowledge broke the
four-phase handshake. The port side sees ``rst_n`` through a two-flop
synchronizer, and its output cleared ``reg_ack`` and the request level while
``reg_req`` was still high. Nothing recorded that this request had been
answered, so once the core left reset ``start`` armed a new access for the
``reg_req`` still high and reloaded the holding registers from the bus as it
then stood.

* A master that lowered ``reg_req`` some cycles after such an acknowledge
  and raised the next request at once was answered by the repeated access:
  ``reg_ack`` rose at the edge at which the new request rose, with the old
  access's data, and the new request was never carried out. A following
  CTRL write of 1 was acknowledged and never made, so no dwell ran.
* A master that changed address, direction and data after its acknowledge,
  as the interface allows, got the access on the bus made after the reset
  although it never requested it (a CTRL write of 1 started a dwell).

The top-level testbench held ``reg_req`` through the reset until the
repeated acknowledge, so its master never lowered the request first, and its
check of a write held across the reset expected the repeat.

The mend
--------

In ``register_port`` the core reset still drops the request level, but it
leaves ``reg_ack`` as it is while ``reg_req`` is high, and lowers it at the
first ``clk_reg`` edge that sees ``reg_req`` low, as in normal operation.
``start`` needs ``reg_ack`` low, so a request that has been answered is not
started again, whatever the bus holds. An access in flight and not
acknowledged is dropped, and is carried out once the core is out of reset if
``reg_req`` is still high. The reset clears the core's done level at once,
so an access is acknowledged at the first two ``clk_reg`` edges of a reset
only if the port side had sampled its end before ``rst_n`` fell; after them
nothing is acknowledged until the core is out of reset. The change is three
lines in the port side's handshake register process, and the patches of
versions 2 and 3 do not touch the file, so every version takes it.

Tests
-----

All in the ``reset_core`` run of the top-level testbench (seed 3), in the
base testbench and in the patched ones of versions 2 and 3, which the
low-power and 160 MHz configurations use too:

* A register watch in every run: ``reg_req`` is taken at the rising edge of
  ``clk_reg`` and ``reg_ack`` at the falling edge. ``reg_ack`` may not rise
  after an edge that saw ``reg_req`` low, must fall at the first edge that
  saw ``reg_req`` low, may not fall while ``reg_req`` is high, and may rise
  at most at the second ``clk_reg`` edge of a core reset.
* ``held_read_sweep``, 44 steps: a STATUS read, with ``rst_n`` low for
  200 ns from fifths of a ``clk_reg`` cycle after the request, so that the
  acknowledge comes before, at the first edges of, and after the reset. The
  master lets ``reg_req`` go from four cycles before the end of the reset to
  seven after it, then reads ID and writes CTRL 1 at once, and checks the ID,
  the write's effect (CTRL 1, busy) and the drained dwell. Seed 3 met 26
  acknowledges before the reset, 10 at its first edges and 8 after it, and
  12 requests let go during it; the sweep fails if any of the four is 0.
* ``changed_bus_sweep``, 20 steps: an ID read is acknowledged, the master
  puts a CTRL write of 1 on the bus and keeps ``reg_req`` high, ``rst_n``
  falls for 200 ns in the next four cycles, and the master lets go 3 to 6
  cycles after the reset. ``reg_ack`` must still be 1 as the core leaves
  reset, and CTRL and STATUS must read 0 afterwards.
* ``held_enable_write`` with the write acknowledged before the reset now
  expects the acknowledge to stay up and no repeat, so CTRL and STATUS read
  0 after the reset.

Each source's twelve runs in the simulator, on the earlier port and on the
mended one:

===========================  ==========================  =================
testbench source             earlier port                mended port
===========================  ==========================  =================
base (version 1)             reset_core fails, 549       12 of 12 pass
                             checks; 11 runs pass
version 2                    reset_core fails, 131       12 of 12 pass
version 3                    reset_core fails, 134       12 of 12 pass
version 3, low-power         reset_core fails, 134       12 of 12 pass
version 3, 160 MHz           reset_core fails, 133       12 of 12 pass
===========================  ==========================  =================

Lines from the earlier port's run (base)::

   [reset_core] reg_ack fell while reg_req was 1, in the core reset
   [reset_core] STATUS read held across the core reset, step 8, ID read next: 0x0002 reads 0x00000000, expected 0x4b50010e
   [reset_core] reg_ack rose while reg_req was 0
   [reset_core] bus changed after the acknowledge, core reset at step 0: 0x0001 reads 0x00000001, expected 0x00000000
   [reset_core] enable write acknowledged before the core reset, not repeated: 0x0000 reads 0x00000001, expected 0x00000000

Each sweep alone failed on the earlier port (47, 81 and 421 checks for the
held read, the changed bus and the held enable write) and passed on the
mended one. ``reset_core`` runs 830 us of simulated time against 741 before
(1.2 to 1.9 s in the simulator, 3.9 to 5.3 s for the low-power and 160 MHz
sources).

Bench probes (``make bench-probes``, ``done-bench-probes``,
``v3-bench-probes``) hold the earlier port as ``core_reset_clears_ack``,
caught by ``reset_core`` alone in all three lists. Two more probes in the
base list show the watch failing: ``ack_falls_late`` (``reg_ack`` follows
``reg_req`` down only once the core's done level is low, two edges late) is
caught by all twelve runs, and ``ack_for_dropped_access`` (the port
acknowledges the access that the reset drops) by ``reset_core``. All three
lists passed as listed (50, 76 and 99 s at four jobs). The sign-off's
function checks of the release 1.1 top on the mended port:
``SIGNOFF PARTIAL``, with lock, design, bench (16 of 16) and coverage
passing.

Not covered
-----------

* ``reset_core`` has one seed, so the sweeps meet one phase between ``clk``
  and ``clk_reg``; the fifth-cycle steps move the reset against both.
* In ``changed_bus_sweep`` the steps that let go three cycles after the
  reset can come before the earlier port would have started the bus access;
  they still fail on that port, by the acknowledge checks.
* The watch's checks that ``reg_ack`` falls at once and rises at most at
  the second edge of a reset are seen to fail only on the two probes above.

Layouts
-------

The strip (version 1), the compact base (version 2), the compact low-power
block and the 160 MHz block (version 3) were laid out again from the mended
RTL by their own targets at a pinned thread count (8, and 6 for the
low-power block's top stages), at commit 9fe5ce0 and again at 00c5e3d; both
builds gave the same routed DEFs. The lanes do not hold the port: the
release, low-power and 160 MHz lanes rebuilt to the DEFs of every earlier
release run (9f7f5bc3..., 2cc30e9e..., 36b26aa0...).

The earlier layouts were rebuilt from commit 0a61a75, the last with the
earlier port, and each equalled its release DEF. Against them the new
layouts keep DIEAREA, PINS, SPECIALNETS and the placement of every macro
(four lanes and five RAMs) byte for byte, since scripts place all of them;
the cells, the tree and the wires are new:

=========================  ================================  ================================
layout                     routed DEF MD5, earlier port      routed DEF MD5, mended port
=========================  ================================  ================================
strip                      2c6663225cb039eecf6d3e293e6ebc18  8a258996ce98280db77f50cbd64178ba
compact base               230b720692bcc2df4d5847bb13451ab1  5c7ce54b15a2f334485938c4001359f8
compact low-power block    cbf0fb65bcea0599a2f4846d32a7bd58  1bdb2ffddd073d65696c292366331219
160 MHz compact block      4f3503b61a4e023b4cb877a5e5bfdb58  d7f1c16b9cfcb1e107ba255d0ac73771
=========================  ================================  ================================

Setup slack at the tops moved by more than the record's tolerance (strip
+0.814 to +0.661 ns, 160 MHz block +0.199 to +0.103 ns), so the record was
written again from these layouts by the sign-off's record runs (size,
placement, routing, slack and constraint checks) before the release run.
Those runs had no full lane sign-off beside them and so counted no lane
power; the compact tops' power records stay those of the ninth release run,
and the strip's comes from a run beside the lane's full sign-off. The
tenth release run then signed off every rebuilt hand-off (runs record
"Tenth release run").
