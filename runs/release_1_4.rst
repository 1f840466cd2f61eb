.. ===========================================================================
.. release_1_4.rst: four RTL repairs and a new layout, runs H0 to Y2
.. ===========================================================================

==========================================================
Runs H0 to Y2: Four RTL Repairs in a New Layout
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

The tests were written from the specification and run on both RTLs. On
release 1.3's RTL each fails for the stated reason, and on the repaired RTL
every run passes. The failure lines on release 1.3's RTL are given below.

::

    gain_update   read trial 0 GAIN 0100: expected 00000064, got 00000fff
                  instant at D+20 used no whole set (all five trials)
    top_segments  full scale: 0 of 32 fields 0 at the port, expected all,
                  since segment 31 has zero gain
    reset_writes  trial 0: word 1258 reads 40996c1d, expected 0b35c436 from
                  write 6 answered OKAY

The bench may have at most 12 runs, so the new tests run at the end of
existing ones: ``window`` runs ``gain_update``, ``saturation`` runs
``top_segments`` and ``reset_core`` runs ``reset_writes`` and
``reset_registers``. ``reset_registers`` was added after the first mutant
run, in which mutant 93 (``hit_table`` inverted in the read pointer's
advance) survived, since only weight writes met the core's entry into
reset. It sweeps 32 resets through a burst of register writes and fails
the mutant in 15 places, for example::

    reset_registers trial 2: CTRL reads 00000000, expected 00000060 from write
    0 answered OKAY, its data phase ended 14.2 ns before rst_core_n fell, too
    late to be performed before the core entered reset

The existing reset runs were sharpened, since a core reset now keeps every
write answered OKAY, and the check that HREADYOUT is high during a fabric
reset starts at the fifth ``clk_fabric`` edge after the pin falls, since the
fabric may finish a transfer before it enters reset. Scratch words of the
reset, ``bus_load`` and ``ordering`` runs moved from table segments 20 to
31, which are now reached, to unused weight pages.

The queue check fails on run H0's routed database, whose RTL is release
1.3's, and passes on run D1's:

::

    H0  FAIL  setup: rst_fabric_n reaches u_ahb/queue_storage[3][26]$_DFFE_PP_/D
              through a clear, slack 4.617 ns
    D1  PASS  setup slack 9.208 ns at u_ahb/queue_storage[1][14]$_DFFE_PP_/D,
              from ahb_hwdata[14]
    D1  PASS  hold slack 0.162 ns at u_ahb/queue_storage[0][2]$_DFFE_PP_/D,
              from ahb_hwdata[2] (fast)

A reading of the repairs against the requirements and the specification
added review items R27 to R36. Where the documents disagreed with the
design they were corrected, and R30 (SHIFT written during an update) is
left open in the RTL.

4. Layout
=========

The repairs change the fabric reset synchronizer's flip-flops (no clear),
add the monitor's busy flag and change the write queue's and the access
engine's control, so they were not made as a metal-only change. Release
1.4 is a new run of the whole flow from the repaired RTL, with the
floorplan, pins, grid, clock and spare-cell scripts of release 1.2.

Run H0, the whole flow on release 1.3's RTL as a baseline, stopped in the
first ECO round::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'fanout21561/X' and net 'net21545' at grid (536400, 428400): found
    route to 1 pins, expected 4

Read by hand, the net's 17 guides in the routed database connect its five
pins through Metal1 to Metal5. Why the repair's tree reaches only one of
them was not traced.
Release 1.3's Makefile also broke the whole flow after the first ECO
round, since ``flow/patch.mk`` reused the name ``ECO_ODB``, so the second
round's stamp read ``build/eco/6_final.odb``; the Makefile of release 1.4
no longer includes the patch stages.

Run D1 took the repaired RTL through the whole flow and ``signoff run
--record`` (SIGNOFF PASS, 29 checks). Run Y repeated it as ``make
signoff`` from a clean checkout of commit 932d8c8, and its final DEF equals
run D1's byte for byte. Every own check passed, but sign-off's record
check failed on the committed figures of release 1.3::

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 368, recorded as 372 (within 0.02)

``rst_fabric_n`` now reaches only the data input of a synchronizer, so four
fewer endpoints fall under the reset pins' exception. ``signoff run
--record`` on run Y's build renewed the record (commit edfcd8b), and
``signoff run --release`` on the same build followed. Run Y2 is ``make
signoff`` from a clean checkout of commit edfcd8b, the release run: SIGNOFF
PASS with 30 checks, every own check passed, 101 minutes, and a final DEF
equal to run Y's. The figures before and after are given below.

=============================================  ==================  ==================
Figure                                         Release 1.3 (X)     Release 1.4 (Y)
=============================================  ==================  ==================
synthesized cells (sign-off)                   52,345              52,237
placed cells                                   60,759              60,740
cell area (um2)                                885,623             885,699
starting utilization with spares               52.05%              52.07%
spare cells, in use                            2,008, 105          2,022, 0
wire length (um)                               3,074,720           3,059,956
setup slack, slow (ns)                         +0.150              +0.145
hold slack, fast (ns)                          +0.096              +0.095
accumulate loop, lanes 0, 1, 2 (ns)            +0.207, +0.338,     +0.159, +0.230,
                                               +0.177              +0.231
``clk_core`` skew, slow (ns)                   0.342               0.294
power, clock network (mW)                      68.3, 25.8          68.2, 25.6
static IR drop, worst rail                     0.12% (1.43 mV)     0.22% (2.68 mV)
=============================================  ==================  ==================

The worst setup path is the accumulate loop of lane 0 in run Y
(``loop_read[47]`` to ``gen_entry[10].stored_q[16]``), of lane 2 in run X.
The IR drop nearly doubled with the new placement, still a tenth of the
limit; its cause was not analysed.

5. Not checked
==============

No test starts an instant between 21 and 25 cycles after a window's last
drain, so the applied set of such an instant is checked by reading only.
The instant from which a GAIN write takes effect is not checked exactly,
because the cycle in which it is performed cannot be seen at the ports.
No test performs a write that the fabric accepted between the fall of
``rst_fabric_n`` and its entry into reset. Gate-level simulation ran in
sign-off with the bench as committed. The table write rate with the
streams stopped in the integration notes (section 8) was not measured in
these runs.
