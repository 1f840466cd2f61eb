.. ===========================================================================
.. interface.rst: ports, registers and ordering rules of tbf
.. ===========================================================================

=========================
tbf Interface Description
=========================

1. Overview
===========

The block ``tbf`` takes 12 beam samples per instant on an AXI4-Stream input,
forms 16 feed samples and sends them on an AXI4-Stream output. Plans, tables,
gains and status are reached over AHB-Lite on the fabric clock. This document
gives every behaviour that can be seen at the ports, in enough detail to
verify the block from. The arithmetic is in the tbf Specification, section 3.
All figures are for ``LANES = 3``. For ``LANES`` = 2 or 4 an instant is
``LANES`` beats, with TLAST on the last, and WEIGHT decodes lanes 0 to
``LANES`` - 1.

2. Ports
========

The ports of the block are listed below. Every output is driven directly by a
flip-flop.

================================  =====  =====  ============  ==============================================
Port                              Dir    Width  Clock         Function
================================  =====  =====  ============  ==============================================
``clk_core``                      in     1      .             core clock, 120 MHz
``clk_fabric``                    in     1      .             fabric clock, 50 MHz, asynchronous to core
``rst_core_n``                    in     1      async         core reset, active low
``rst_fabric_n``                  in     1      async         fabric reset, active low
``s_axis_beam_tdata``             in     96     clk_core      four beam samples
``s_axis_beam_tvalid``            in     1      clk_core      beat valid
``s_axis_beam_tlast``             in     1      clk_core      last beat of an instant
``s_axis_beam_tready``            out    1      clk_core      beat accepted when high with tvalid
``m_axis_feed_tdata``             out    128    clk_core      four feed samples
``m_axis_feed_tvalid``            out    1      clk_core      beat valid
``m_axis_feed_tlast``             out    1      clk_core      last beat of an output instant
``m_axis_feed_tready``            in     1      clk_core      beat taken when high with tvalid
``ahb_hsel``                      in     1      clk_fabric    subordinate select
``ahb_haddr``                     in     16     clk_fabric    byte address
``ahb_htrans``                    in     2      clk_fabric    transfer type
``ahb_hwrite``                    in     1      clk_fabric    write when high
``ahb_hsize``                     in     3      clk_fabric    transfer size, only 3'b010 is accepted
``ahb_hwdata``                    in     32     clk_fabric    write data
``ahb_hready``                    in     1      clk_fabric    previous transfer complete
``ahb_hreadyout``                 out    1      clk_fabric    transfer complete
``ahb_hresp``                     out    1      clk_fabric    0 OKAY, 1 ERROR
``ahb_hrdata``                    out    32     clk_fabric    read data
``scan_en``                       in     1      .             scan shift enable, 0 in functional mode
``test_mode``                     in     1      .             test mode, 0 in functional mode
``scan_in``                       in     8      .             scan chain inputs
``scan_out``                      out    8      .             scan chain outputs
================================  =====  =====  ============  ==============================================

3. Beam Input Stream
====================

3.1 Beat format
---------------

An instant of beam samples is sent as exactly three beats. Beat k (k = 0, 1,
2) carries beams 4k to 4k+3 and goes to lane k. TLAST is high on beat 2 and
low on beats 0 and 1. Each sample is a 12-bit two's-complement I and Q pair.
The layout of one beat is given below.

===========  ==================================
Bits         Field
===========  ==================================
[11:0]       beam 4k, I
[23:12]      beam 4k, Q
[35:24]      beam 4k+1, I
[47:36]      beam 4k+1, Q
[59:48]      beam 4k+2, I
[71:60]      beam 4k+2, Q
[83:72]      beam 4k+3, I
[95:84]      beam 4k+3, Q
===========  ==================================

3.2 Handshake
-------------

A beat is accepted on a rising edge of ``clk_core`` at which both tvalid and
tready are high. The block holds one load-side instant. ``s_axis_beam_tready``
is high while the load side is not complete and falls in the cycle after the
beat that completes it. It rises again in the cycle after the instant that
holds the load side starts (section 5).

3.3 Framing
-----------

The beat count starts at 0 after reset and restarts after every beat that
carries TLAST. The rules below are applied to each accepted beat.

===================================  ===========================================================
Case                                 Outcome
===================================  ===========================================================
beat 0 or 1 without TLAST            stored, count advances
beat 2 with TLAST                    stored, the load side is complete, count restarts
beat 0 or 1 with TLAST               partial instant discarded, FRAMING flag set, count restarts
beat 2 without TLAST                 partial instant and this beat discarded, FRAMING flag set,
                                     and every further beat is discarded up to and including the
                                     next beat with TLAST, after which the count restarts
===================================  ===========================================================

A discarded instant never reaches the lanes. After a core reset the count is
0, so a stream that resumes in the middle of an instant is realigned at its
next TLAST with the FRAMING flag set.

4. Feed Output Stream
=====================

4.1 Beat format
---------------

An output instant is sent as exactly four beats. Beat k (k = 0 to 3) carries
feeds 4k to 4k+3, and TLAST is high on beat 3 only. Each feed sample is a
14-bit two's-complement I and Q pair, sign-extended to 16 bits. Both fields
lie in the range [-8191, +8191], so -8192 is never sent (tbf Specification,
section 3.4). The layout of one beat is given below.

===========  ==================================
Bits         Field
===========  ==================================
[15:0]       feed 4k, I
[31:16]      feed 4k, Q
[47:32]      feed 4k+1, I
[63:48]      feed 4k+1, Q
[79:64]      feed 4k+2, I
[95:80]      feed 4k+2, Q
[111:96]     feed 4k+3, I
[127:112]    feed 4k+3, Q
===========  ==================================

4.2 Handshake and order
-----------------------

A beat is sent when tvalid and tready are both high at a rising edge of
``clk_core``. Output instants leave in the order in which their beam instants
were accepted, and no beat is lost or repeated while ``m_axis_feed_tready`` is
low. tvalid and tdata are held stable while tready is low. With the input at
full rate, an output instant leaves every 20 cycles of ``clk_core`` as long as
``m_axis_feed_tready`` is low for at most 8 cycles in any 20 consecutive
cycles, in any pattern (the backpressure budget). The budget is sufficient,
not a threshold. Beyond it the next instant can wait for room in the output
buffer, so the output rate can fall and the input stream is held off through
``s_axis_beam_tready``. Every beat still leaves once and in order.

5. Instant Start
================

An instant starts in cycle s when all of the following held in cycle s - 1:
CTRL.RUN is 1, the load side holds a complete instant, at least 20 cycles have passed
since the previous instant started, and the feed output buffer has room for
four beats beyond every beat already committed to it (the buffer holds 12
beats). Instant starts are separated by at least 20 cycles. CTRL.PAGE is
sampled when an instant starts and selects the plan page for the whole
instant.

6. Bus Interface
================

6.1 Transfers
-------------

The subordinate accepts 32-bit transfers (HSIZE = 3'b010) at word-aligned
addresses. HTRANS NONSEQ and SEQ are transfers, and IDLE and BUSY complete
with OKAY and no wait state. The responses are listed below.

=============================================  ====================================================
Transfer                                       Response
=============================================  ====================================================
HSIZE other than 3'b010, or HADDR[1:0] != 0     ERROR, no effect
any transfer while the core is seen in reset   ERROR, no effect (section 8)
write, write queue not full                    OKAY with no wait state; the write is posted
write, write queue full                        wait states until an entry is free, then as above
write waiting for an entry when the core is     ERROR, no effect
seen in reset
transfer in the first two cycles after the      wait states until the fabric knows the core's
fabric leaves reset                             reset state, then as above
read                                           wait states until every earlier posted write has
                                               been performed and the read is done in the core,
                                               then OKAY with the data
=============================================  ====================================================

A transfer with HSEL low is ignored: HREADYOUT stays high and HRESP OKAY.
ERROR is the usual two-cycle AHB-Lite response. Writes are posted into a
four-entry queue and performed in the core in the order in which they were
issued. A read is started only when the queue is empty and every earlier
write has been performed, so a read always returns the value written by every
earlier write to the same address. An address that no register or memory
decodes reads as 0 and ignores writes, with OKAY.

6.2 Write rate
--------------

Each SRAM accepts bus accesses in the cycles in which its own users leave it
idle: four cycles in every instant at full rate, and every cycle while no
instant is in flight. Port B of the power sums is also refused in every cycle
that brings a feed's power, even while the monitor is disabled. At full stream rate the sustained write rate to one
SRAM is therefore four writes per instant. Writes to registers are performed
in the cycle after they reach the core, except a GAIN write during the
monitor's update at the end of a window, which waits for it (section 7.6).

7. Register Map
===============

7.1 Address map
---------------

The address map is given below. Addresses are byte addresses on HADDR.

===============  ============  ======  ==========================================================
Address          Name          Access  Contents
===============  ============  ======  ==========================================================
0x0000           CTRL          RW      control
0x0004           STATUS        RW1C    sticky flags
0x0008           MON_CTRL      RW      power monitor control
0x000C           MON_TARGET    RW      power target per window
0x0010           MON_STATE     RO      power monitor state
0x0014           INSTANTS      RO      output instants started
0x0018           CONFIG        RO      build parameters
0x0100-0x013C    GAIN[f]       RW      feed gain f at 0x0100 + 4f
0x1000-0x1BFC    WEIGHT[l][e]  RW      weight list of lane l, entry e, at 0x1000 + 0x400 l + 4e
0x2000-0x2FFC    TABLE[i][h]   RW      table word i, half h, at 0x2000 + 8i + 4h
0x3000-0x33FC    POWER[a]      RO      power sum word a at 0x3000 + 4a
===============  ============  ======  ==========================================================

Bits that no table lists read as 0 and ignore writes.

7.2 CTRL (0x0000)
-----------------

The fields of CTRL are given below. The reset value is 0.

=======  ======  ===================================================================
Bits     Name    Function
=======  ======  ===================================================================
[0]      RUN     instants start only while RUN is 1
[7:4]    PAGE    plan page of the weight lists, sampled at each instant start
=======  ======  ===================================================================

7.3 STATUS (0x0004)
-------------------

Each flag is set by the event below and stays set until a bus write with a 1
in its bit clears it. An event in the same cycle as the clearing write leaves
the flag set. The reset value is 0.

=======  =============  =====================================================================
Bits     Name           Set when
=======  =============  =====================================================================
[0]      COLLISION      two or more lanes write one feed in one accumulate cycle
[1]      OVERRUN        a lane writes a feed before the previous instant's drain has read it
[2]      NO_FIRST       a weight without first flag reaches a feed that has had no first
                        weight in this instant, or a feed ends an instant without any
[3]      FRAMING        a beam-in framing rule of section 3.3 discards beats
=======  =============  =====================================================================

The values stored in the cases that set COLLISION, OVERRUN and NO_FIRST are
defined in the tbf Specification, section 7.

7.4 MON_CTRL (0x0008) and MON_TARGET (0x000C)
---------------------------------------------

The fields of the monitor registers are given below. Both reset to 0.

==========  =======  ========  ==============================================================
Register    Bits     Name      Function
==========  =======  ========  ==============================================================
MON_CTRL    [0]      ENABLE    power monitor runs and owns the gains
MON_CTRL    [12:8]   SHIFT     right shift of the power error (0 to 31)
MON_TARGET  [30:0]   TARGET    wanted power sum of one feed over one window
==========  =======  ========  ==============================================================

ENABLE is sampled when each output instant starts draining. SHIFT and TARGET
are read when the gains are updated at the end of a window, so they should be
written while ENABLE is 0. A write that clears ENABLE should keep SHIFT,
because an update in progress reads it until it is complete (section 7.6).

7.5 MON_STATE (0x0010), INSTANTS (0x0014) and CONFIG (0x0018)
-------------------------------------------------------------

The read-only registers are given below.

===========  =======  ==========  ============================================================
Register     Bits     Name        Contents
===========  =======  ==========  ============================================================
MON_STATE    [3:0]    SLOT        power sum slot of the current window
MON_STATE    [26:16]  WINDOW      index of the last output instant in its window (0 to 2047)
INSTANTS     [31:0]   COUNT       output instants that have started draining, modulo 2^32
CONFIG       [2:0]    LANES       number of lanes (3)
===========  =======  ==========  ============================================================

WINDOW keeps its value through output instants with ENABLE at 0.

7.6 GAIN[f] (0x0100 + 4f)
-------------------------

GAIN[f] bits [11:0] hold the unsigned gain of feed f, where 1024 is unity.
The reset value is 1024. A write while MON_CTRL.ENABLE is 0 sets the gain and
takes effect from the next output instant that starts draining after the write
is performed, if ENABLE is still 0 then. If ENABLE is set again first, the
gain is used from the monitor's next load of the applied set at W = 1, and a
window-end update before that load adds its step to it. A write that reaches
the core during the monitor's update at the end of a window waits until the
update is complete (at most 25 cycles of ``clk_core``). The update is made in
full even when ENABLE is cleared during it, and an output instant never uses
part of it (tbf Specification, section 10.3). A write while ENABLE is 1 is
ignored, because the monitor then owns the gains. A read returns the gain
register (tbf Specification, section 10.3).

7.7 WEIGHT[l][e] (0x1000 + 0x400 l + 4e)
----------------------------------------

Entry e of lane l is weight (e mod 16) of plan page e / 16. Lanes 3 and up are
not decoded. The word format is given below.

=======  ========  ==============================================================
Bits     Name      Contents
=======  ========  ==============================================================
[11:0]   W_I       weight, I, two's complement
[23:12]  W_Q       weight, Q, two's complement
[25:24]  BEAM      beam within the lane (beam 4l + BEAM)
[29:26]  FEED      feed index
[30]     FIRST     first weight of this feed in the instant, overwrites the sum
[31]     .         reserved, stored and read back, ignored by the lanes
=======  ========  ==============================================================

7.8 TABLE[i][h] (0x2000 + 8i + 4h)
----------------------------------

Table word i (0 to 511) is segment i mod 32 of feed i / 32. Half h = 0 holds
bits [31:0] and h = 1 bits [63:32]. A write changes only its half. The word
format is given below, with all fields in two's complement.

=======  ==========  ===========================================================
Bits     Name        Contents
=======  ==========  ===========================================================
[15:0]   START_I     segment start gain, I, 16384 is unity
[31:16]  START_Q     segment start gain, Q
[47:32]  SLOPE_I     gain change per segment, I
[63:48]  SLOPE_Q     gain change per segment, Q
=======  ==========  ===========================================================

7.9 POWER[a] (0x3000 + 4a)
--------------------------

Word a holds, in bits [30:0], the power sum of feed a mod 16 in slot a / 16.
Bit 31 reads 0. The slot named by MON_STATE.SLOT is the window being summed,
and the other 15 slots hold the sums of the 15 windows before it, the most
recent in slot SLOT-1 (mod 16). Writes are ignored. The contents after power-up
are undefined until a window has been summed into a slot.

8. Resets
=========

8.1 Core reset
--------------

``rst_core_n`` is synchronized to ``clk_core`` on both edges through two
flip-flops, so the core logic enters reset on the second or third rising edge
of ``clk_core`` after the pin falls (the third when the pin changes within the
first flip-flop's setup and hold window) and leaves it on the second or third
rising edge after the pin rises. The core runs normally from the edge after
that, and a bus access or a beat may be accepted from then on. The minimum
low time is 100 ns, with both clocks running. While the core is in reset,
``s_axis_beam_tready`` and ``m_axis_feed_tvalid`` are low, every core register
takes its reset value, the load side, the pipelines and the output buffer are
emptied, and the contents of the weight lists, the table and the power sums
are kept. After a core reset ``m_axis_feed_tdata`` and ``m_axis_feed_tlast``
are 0 until the first beat is loaded. The registers that drive SRAM pins
enter reset one edge after the other core registers, so an SRAM access that
the core has begun in the cycle before completes. A posted write that is not
performed before the core enters reset stays queued and is performed after
the reset (section 8.3). A write performed after the reset keeps its value.

At power-up the ports are defined from the second rising edge of
``clk_core`` with ``rst_core_n`` low, and the SRAM pins from the third. The
SRAM contents are undefined after power-up and are loaded over the bus after
the reset has ended.

8.2 Fabric reset
----------------

``rst_fabric_n`` is synchronized to ``clk_fabric`` on both edges through two
flip-flops, so the fabric logic enters reset on the second or third rising
edge of ``clk_fabric`` after the pin falls and leaves it on the second or
third rising edge after the pin rises (the third when the pin changes within
the first flip-flop's setup and hold window). Until it enters reset the
fabric completes transfers as usual. During the fabric reset HREADYOUT is
high and HRESP is OKAY, so a transfer still in wait states when the fabric
enters reset ends with OKAY and has no effect. The minimum low time is 100
ns, with both clocks running. The first address phase may be sampled at the
third rising edge of ``clk_fabric`` after the pin rises, not earlier, or at
the fourth when the pin rises within the first flip-flop's setup and hold
window. At power-up the fabric ports are defined from the second rising edge
of ``clk_fabric`` with ``rst_fabric_n`` low.

8.3 Resets and the bus crossing
-------------------------------

Each side synchronizes the other side's reset pin with two flip-flops. A
fabric reset empties the write queue, a core reset leaves it as it is, and a
reset of either domain ends a read in flight on both sides. The outcome of
each case is given below.

==============================================  ================================================
Case                                            Outcome
==============================================  ================================================
posted write not yet performed, core reset      performed once and in order after the core
                                                leaves reset
posted write not yet performed, fabric reset    performed while the core has not yet seen the
                                                fabric reset (up to three core cycles after
                                                the pin falls), discarded after that
posted write already performed                  kept (a core reset then resets core registers)
read in flight, core reset                      ERROR, or OKAY with the data when the core
                                                had performed the read before its reset
read in flight, fabric reset                    abandoned, the core drops it, OKAY with no
                                                data when the fabric enters reset first
write waiting for a queue entry, fabric reset   OKAY, no effect
transfer started while the fabric sees the      ERROR, no effect
core in reset
transfer started within 3 ``clk_fabric``        either ERROR with no effect, or completed as
cycles after the core leaves reset              normal
==============================================  ================================================

The fabric sees the core in reset from at most 3 ``clk_fabric`` cycles after
``rst_core_n`` falls until at most 3 cycles after it rises. A write accepted
before then, including one accepted after the core has entered reset, is
performed before the core enters reset or after it leaves it, so a write
answered OKAY is never lost at a core reset. After its own reset each side
ignores the other side's handshake until it has seen it idle, so a request or
acknowledge from before a reset is never taken for a new one.

9. Ordering Rules
=================

Where two requests can meet on one address or resource, the outcome is given
below.

==================================================  ===============================================
Requests                                            Outcome
==================================================  ===============================================
bus write to a weight list page in use              performed in a cycle the lane leaves free;
                                                    an instant never sees part of a write, and
                                                    which instant first sees it is free
bus write to a table word in use                    as above, for the table's drain reads
bus write to GAIN[f] while ENABLE is 1              ignored
bus write to GAIN[f] while ENABLE is 0              used from the next output instant to start
                                                    draining after it is performed
monitor update at a window end                      new gains used from the second output instant
                                                    of the next window (section 10 of the
                                                    tbf Specification)
bus read of POWER[a] in the cycle that the monitor  the read is held until port B is free
writes word a                                       (at most 17 cycles) and returns the new sum
write then read of one address                      the read returns the written value
STATUS clear and flag event in one cycle            the flag stays set
CTRL.PAGE written during an instant                 the next instant uses the new page
==================================================  ===============================================
