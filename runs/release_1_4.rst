.. ===========================================================================
.. release_1_4.rst: four RTL repairs and a new layout, runs H0, D1, Y
.. ===========================================================================

==========================================================
Runs H0, D1 and Y: Four RTL Repairs in a New Layout
==========================================================

1. Defects
==========

Release 1.3 had four defects, each reachable with legal input.

*Window-end gain update.* The monitor wrote GAIN[f] one feed per cycle, 9 to
24 cycles after the drain read of feed 0 of a window's last instant,
whatever MON_CTRL.ENABLE was by then, and only a bus write in the same cycle
won. With ENABLE cleared in that time, a GAIN write performed while ENABLE
was 0 could be overwritten (GAIN[0] to GAIN[2] read back 4095 in place of
100 to 102), and an output instant that started draining with ENABLE at 0
loaded the applied set from half-written registers (4095 on feeds 0 to 10,
1000 on feeds 11 to 15).

*Predistortion index.* The table word was 32*f + P[19:15] with fraction
P[14:7]. P is at most 2^19, so P[19:15] never exceeded 16, and segments 17
to 31 of every feed, the ones meant to limit the crest, could not be
reached.

*Writes at a core reset.* The core enters reset on the second or third
``clk_core`` edge after ``rst_core_n`` falls (at most 25 ns), while the
fabric sees the pin through two ``clk_fabric`` flip-flops (20 to 60 ns). A
write whose address phase was sampled in between was answered OKAY with no
wait state, and then either not queued or cleared from the queue when the
fabric saw the reset. The word kept its old value with no error.

*Fabric reset at the write queue.* ``rst_fabric_n`` cleared the fabric's
state, address and write count at once through their asynchronous clears,
on arcs that no timing check covers, while the queue entries, which have no
reset, could be capturing at the same edge. An entry that the core could
still perform in the three cycles before it sees the fabric reset could
capture a wrong word.

2. Repairs
==========

The RTL changes are listed below, with the test that fails on release 1.3's
RTL and passes on the repaired one.

=====================  ===========================================================  ==============================
Defect                 Repair                                                       Test
=====================  ===========================================================  ==============================
window-end update      ``gain_busy`` marks the update from the last instant's        bench run (section 3), fault
                       drain of feed 0 until the gain of feed 15 is written. A      ``window_update_partial``
                       bus GAIN write waits for it in the access engine, and an
                       instant that starts draining meanwhile keeps the previous
                       applied set. The update is made in full.
predistortion index    Pc = min(P, 524287), word 32*f + Pc[18:14], fraction         bench run (section 3), fault
                       Pc[13:6]. Only gI = gQ = -32768 gives P = 2^19, flagged      ``index_half_range``
                       early from bit 30 of both squares.
writes at core reset   The fabric queues every write that it answers OKAY and       bench run (section 3), fault
                       keeps the queue over a core reset. The core keeps its        ``core_reset_drop``
                       read pointer and its copy of the write pointer and resumes
                       after its reset. A register write in the cycle in which
                       the core enters reset does not advance the read pointer.
fabric reset at queue  ``rst_fabric_n`` is sampled like data, as ``rst_core_n``     ``make queue-reset-timing``,
                       is, so every clear of the queue's controls is launched by     ``make test-queue-reset-timing``
                       a ``clk_fabric`` edge.
=====================  ===========================================================  ==============================

The specification (sections 3.4, 10.3, 11.3 and 12), the interface
description (7.6, 8.1, 8.2, 8.3), the integration notes (5, 7) and the
reference model follow the repairs.

3. Verification
===============

To be completed from the runs.

4. Layout
=========

To be completed from the runs.
