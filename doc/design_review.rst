.. ===========================================================================
.. design_review.rst: review findings against the plan and their fixes
.. ===========================================================================

=========================
tbf Design Review Results
=========================

1. Scope
========

The architecture plan was reviewed against the requirements by reading, with
each finding worked through as a concrete failing case. A second reading
added the cases R13 to R17. A third reading, of the changes made after the
first (the ten-beat output buffer, the synchronized core reset and the
power-sum bus grant), added R18 to R21 from timing runs on the routed netlist
with clear-to-Q arcs enabled and from short simulations of the sequencer and
the output buffer. A fourth reading covered every change made after the
first review (the output buffer of ten and then twelve beats with its
backpressure budget, the synchronized core reset, the power-sum bus grant
and the fixes of R18 and R19). It was made with only the requirements, the
specification and the changes in hand, by reading and by short simulations
of the RTL with simple SRAM models, and added R22 to R26. A fifth reading, of
the four repairs of release 1.4 (the predistortion index, the window-end gain
update, the write queue kept over a core reset and the synchronized fabric
reset), was made with only the requirements, the specification and the
interface description in hand, by reading alone, and added R27 to R36. Every
finding has been fixed in the specification, the interface description or
the RTL, or its row says why not, and the last column names the bench run
(``+test=NAME`` of ``tb/tbf_tb.sv``), assertion or flow run that covers it.

2. Findings
===========

The findings are listed below with their severity, fix and coverage.

=====  ============================================  ========  ========================================  ============================
Item   Failing case                                  Severity  Fix                                       Covered by
=====  ============================================  ========  ========================================  ============================
R1     Table and power-sum drain reads fall in the   serious   Every SRAM port serves its user first     bench ``bus_load``, port
       cycles first planned for bus accesses, so a             and grants the bus only in cycles its     assertions in the RTL
       feed reads a wrong segment or the bus waits             user leaves idle
R2     One held request word allows one bus access   serious   Posted writes through a four-entry queue  bench ``bus_load`` (FIGURE
       per instant, so a table load takes 512                  with Gray pointers, reads by handshake    writes_per_instant)
       instants
R3     A reset of one domain alone leaves the other  serious   Either reset clears the queue and         bench ``reset_core``,
       side's request and acknowledge state, so a              handshake on both sides, the idle level   ``reset_fabric``,
       write is lost, mixed or performed twice                 is seen before a new handshake, minimum   ``reset_both``
                                                               reset length 100 ns
R4     A core reset in mid-instant misaligns the     serious   The beat count restarts at each TLAST,    bench ``framing``
       beat count, and the input either stops or               and an early or missing TLAST discards
       mixes instants                                          the partial instant and sets FRAMING
R5     A gain strobe at the sequencer's instant      serious   Applied gains load at the drain read of   bench ``window``,
       start splits an output instant between two              feed 0, and monitor gains apply from the  one-gain-set assertion in
       gain sets when the input is late                        second output instant of the next window  the RTL
R6     A small output buffer loses the 6 Msps rate   serious   Buffer derived from the schedule: 10      bench ``workload`` (FIGURE
                                                               beats for a 34-cycle start-to-first-beat  instant_cycles)
                                                               latency (the plan assumed a shorter
                                                               latency and nine beats)
R7     The feed path's margin is two cycles, not     minor     Bound counted to the output register, 12  feed-path assertion in the
       three                                                   of 14 cycles used                         RTL
R8     A rounded product reaches +8192 and wraps     minor     Rounding at bit 10 and saturation to 14   bench ``saturation``
                                                               bits in the lane
R9     A lane far from the file costs                minor     Products, feed and first registered       placed timing in runs/
       accumulate-loop margin                                  again at the file's input, lanes and
                                                               file placed as one cluster
R10    The table read margin was overstated (0.9     minor     Capture register at the table's data      placed timing in runs/
       ns, not 1.2 ns)                                         pins
R11    A TopMetal1 pitch can leave VDD! of a         minor     Each SRAM's supply bands found by query,  floorplan check, grid check
       rotated SRAM without a via                              one strap of each net placed in its band
R12    Four lanes do not fit the west column         minor     Fourth weight list on the south edge if   sizing record in runs/
                                                               LANES becomes 4
R13    An asynchronous core reset changes SRAM       serious   Core reset synchronized on both edges,    bench ``reset_core`` (plans
       address and enable pins inside the macro's              so SRAM pins change only after a clock    kept over a reset)
       hold window and can corrupt stored plans and            edge on timed paths
       tables
R14    A fabric reset clears the write pointer, and  serious   Write pointer crosses through three       bench ``reset_fabric``
       if the core sees the pointer before the                 flip-flops and the reset indication
       reset it replays an old entry                           through two, and the reset blocks the
                                                               reader
R15    A read overtakes an earlier posted write to   serious   Reads start only when the queue is        bench ``ordering``
       the same address and returns old data                   empty, and the read pointer advances
                                                               only after a write is performed
R16    A signed gain lets the power loop lock at     serious   Gain unsigned (0 to 4095), update         bench ``window``
       full inverted gain                                      clamped at 0
R17    A bus read of a power sum meets the           minor     Port B read held while port A writes      bench ``ordering``
       monitor's write of the same word and reads              the same address
       an unstable value
R18    The synchronized core reset clears the        serious   Every register that reaches an SRAM pin   routed timing with
       control flip-flops through their                        takes the core reset synchronously, one   clear-to-Q arcs enabled,
       asynchronous clears, so the power-sum                   edge after the rest, and the fabric       both corners (make
       SRAM's B_MEN, B_REN and B_ADDR change                   reset indication in the core has no core  reset-sram-timing, fails
       2.3 ns after the next edge at the slow                  reset (194 registers, none left with a    at -3.200 ns on run J's
       corner and before it at the fast corner,                clear in an SRAM pin's fan-in)            database); bench
       on paths that static timing does not                                                              ``reset_core`` and
       search (clear to Q), and cross the macro's                                                        ``reset_both``
       sampling window at some corner between
R19    One cycle of low ``m_axis_feed_tready`` per   minor     Output buffer of 12 beats, derived from   bench ``backpressure``
       instant delays every later instant start                the schedule and a budget of at most 8    (FIGURE
       by a cycle (20.5 cycles an instant),                    low cycles in any 20 consecutive cycles   backpressure_instant_cycles)
       because ten beats leave no slack
R20    The specification allowed port B of the       minor     Specification and interface corrected     bench ``ordering``
       power sums to the bus whenever the monitor              (refused in every power cycle, wait at
       did not use it, and a held read one cycle,              most 17 cycles)
       but the grant waits for every power cycle
R21    The 14-cycle feed-path bound was stated at    minor     Bound stated at the beat register, and    RTL assertion
       the output register, where a beat waits                 at the output register with the buffer
       longer under backpressure                               empty
R22    The budget derivation took a run of 8 low     minor     Derivation rewritten around the start     bench ``backpressure``
       cycles as the worst case, but 5 low cycles              decision in slot 19: two beats may wait
       in slots 14 to 18 already use the last                  there, a third needs 13 low cycles, so
       credit, and the rate does not fall for 9 to             12 beats hold up to 12 low cycles in 20
       12 low cycles in 20 as stated                           and the budget of 8 keeps 4 in margin
R23    After ``rst_fabric_n`` falls, up to three     minor     Fabric reset given its own row in the     bench ``reset_fabric``
       posted writes can still be performed, while             outcome table: writes performed until
       the outcome table said never                            the core sees the reset are kept
R24    Exact edge numbers were given for a reset     minor     Edges stated as ranges (second or third   bench ``reset_core``,
       pin sampled by a synchronizer, which a                  edge), with the first edge of normal      ``reset_both``
       timed netlist or a random pin phase breaks              operation
R25    From power-up the SRAM pins are unknown for   minor     Ports defined from the second edge, SRAM  four-state check on the
       three core edges, where they were cleared at            pins from the third, SRAM contents        synthesized and the routed
       time 0 before the R18 fix                               loaded after the reset                    netlists
R26    The lint waiver in ``tbf.sv`` gave a false    minor     Comment corrected                         reading
       reason once ``core_rst_n`` also became a
       synchronous reset
R27    A sample on an axis reaches at most           minor     None. The index covers the whole power    bench ``saturation``
       segment 15 (gI = +32767, gQ = 0), so only               range, as the requirements' power index
       16 segments serve every phase and segment               puts it. Each axis is already clamped to
       31 needs both axes within 0.9 degrees of                16 bits, and the segments above 16 shape
       the diagonal                                            the crest beyond 32,767 that the axis
                                                               clamps leave. A table that also limits
                                                               on-axis peaks starts at segment 15
R28    A GAIN write performed while ENABLE is 0,     minor     Interface description 7.6 states that     reading
       with ENABLE set before the next instant,                the gain is then used from the next load
       is used only from W = 1, not from that                  at W = 1. The design is unchanged
       instant as 7.6 said
R29    ENABLE cleared and set again between two      minor     Specification 10.3 states that such a     reading
       samples leaves the window running, and a                write is the gain to which the update
       GAIN write made meanwhile is stepped by                 adds its step
       the window's update, while 10.3 said the
       monitor never overwrites such a write
R30    A MON_CTRL write that clears ENABLE during    minor     Interface description 7.4: a write that   open, reading
       an update also writes SHIFT, which the                  clears ENABLE should keep SHIFT. SHIFT
       feeds not yet updated then use                          and TARGET are not latched for the
                                                               update
R31    A read acknowledged just before a core        none      None. The read data register has no       bench ``reset_core`` (a read
       reset would return the cleared data                     reset, and specification 11.2 now says    in each cycle of its
       register with OKAY                                      so                                        crossing)
R32    In the cycle in which the core enters         minor     An SRAM write performed in that cycle     bench ``reset_core``
       reset the access engine can still perform               advances the read pointer, a register
       a write: held pointer performs an SRAM                  write does not and is performed after
       write twice, a moved one loses a register               the reset (specification 11.3)
       write
R33    ``rst_fabric_n`` released on the third        minor     Interface description 8.2 and             reading
       edge after a rise in the first flip-flop's              integration notes 5 give the second or
       setup window ignores an address phase at                third edge, and the first address phase
       that edge, which 8.2 allowed, with OKAY                 at the third or fourth
R34    A transfer in wait states when the fabric     minor     Interface description 8.2 and 8.3 give    reading
       enters reset ends with OKAY and no effect,              the outcome
       which 8.3 did not say
R35    At power-up the fabric ports are unknown      minor     Interface description 8.2: defined from   four-state check on the
       until the fabric reset has asserted                     the second ``clk_fabric`` edge with the   synthesized and the routed
                                                               pin low                                   netlists
R36    Interface description 6.2 said a register     minor     Both corrected: GAIN writes wait for the  reading
       write is performed in the cycle after it                update, and the 100 ns minimum is
       reaches the core, and specification 11.3                derived from the fabric's entry and the
       derived the minimum reset length from a                 write pointer's three flip-flops (85 ns)
       pointer through two flip-flops
=====  ============================================  ========  ========================================  ============================

