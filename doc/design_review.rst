.. =====================================================================
.. design_review.rst
.. Findings of the plan review and their fixes
.. =====================================================================

##########################################
Mtwara-ATTN design review
##########################################

1 Findings
==========

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. A second
reading of the plan added cases C1 to C4. Each row below gives the failing
case, its severity, the fix that the specification now carries, and the test
or run that covers it. Bench runs are named by their plusargs (section 2).

.. table:: Review findings

   ======  ========  =====================================================  =====================================================  ==========================================
   Id      Severity  Failing case                                           Fix                                                    Covered by
   ======  ========  =====================================================  =====================================================  ==========================================
   R1      high      An issue stall (fill and issue on one macro, or a      The key-to-value lag is exact only in an unbroken      runs ``single`` at latency 0, 600 and
                     ``kv_valid`` gap) moves a value row off its fixed      stream. The lane advances on valid slices and pops a   1,000 and with ingress gaps; lane
                     lag, and the lane applies the next key's weight.       2-entry weight queue at each value-row start.          assertion on the weight queue
   R2      high      The drain used the running max and sum, which the      Each lane copies max, sum and value exponent into the  run ``pair_max``
                     next sequence overwrites before lane 3 drains.         set's final registers at the last key.
   R3      high      Fill and issue of one page share a single-port macro,  Words of a row alternate between the two macros of a  ``port_waits`` = 0 in every status response;
                     costing 478 issue waits a page from idle.              pair, and key and value reads go through a one-row     runs ``single`` at latency 0, 600, 1,000
                                                                            read-ahead.
   R4      high      A page requested before a reset matches a new          Requests and headers carry tag, page and count, and    run ``reset_mid``
                     request after it and enters the new softmax.           software keeps tags in flight at a reset unused.
   R5      high      The window ECO left masked keys in the running max,    The window compare masks the max update as well as     ECO runs ``window_page0``, ``window_full``
                     so every in-window weight rounds to zero.              the weight. Query position and window reach the lane.  and lane scenario ``window_max``
   R6      high      Short and limit lengths break the fetch order (page    ``P`` = 1 sends one request, ``L`` = 0 is answered     run ``lengths``; fetch sequencer unit
                     0 twice, page -1, idle issue at ``L`` = 257).          with an error, and slots are counted in tokens.        bench at ``L`` = 65,535
   R7      medium    One cycle of result stall delays every later result,   The issue starts a sequence only with at most 16       run ``pair_max`` with result stalls of 1
                     since the drain window has no slack.                   words undrained and credits reserved for them.         and 500 cycles
   R8      medium    Result beats in flight during a stall have nowhere     Credit-based drain into a 32-beat result buffer in     every run with result stalls; buffer
                     to go.                                                 the top.                                               overflow assertion
   R9      high      Static IR drop at the top exceeds its share.           Budget split 2.5 % top and 0.5 % per partition, bumps  sign-off ``ir`` at the top (not run yet)
                                                                            given as strap points under their pads, wide M8 and
                                                                            M9 straps, a bump row over the SRAM strip.
   R10     high      Throughput is below 16 bytes a cycle by construction.  The figure is derived (16 ``L`` + 89 cycles)          run ``workload`` prints
                                                                            and the goal is 15.5 on sequences of 256 or more.      ``kv_bytes_per_cycle``
   R11     medium    No horizontal top layer crosses a partition, so the    A channel on the east notch edge for the ``kv_``       global route of the top on the partition
                     ``kv_`` pins and lane 3's buses have no room.          buffers, ``sl_`` copies beside the lanes, lane pins    abstracts
                                                                            on their north edge, lane 3's buses turn in the top
                                                                            region.
   R12     medium    Top registers are clocked about 120 ps before the      The top's registers sit on a branch delayed by the     flat timing at FF on extracted parasitics:
                     partitions' registers, which costs about 4,400 hold    partitions' common insertion delay.                    the top's mean arrival lies 20.4 ps after
                     buffers.                                                                                                      the mean of every register
   R13     high      Registered ready inputs lose or repeat beats.          ``req_ready`` and ``res_ready`` drive the output       run with ``rand_ready``; ``cmd_valid`` held
                                                                            registers' load enable, ``cmd_ready`` has a 2-entry    against a falling ``cmd_ready``
                                                                            skid buffer, links inside the tile use credits.
   C1      high      A result stall just after a sequence starts leaves     The issue starts a sequence only when the normalizer   run ``pair_max`` with a 500-cycle stall
                     lane 3's last words undrained until the next           holds credits for every undrained beat of the
                     sequence ends, and a shared latch would give head 3    previous result, and the result buffer is 32 beats
                     the next sequence's sum.                               so that this adds no bubble. Final values are kept
                                                                            per set.
   C2      high      No fixed binary point lets 32-bit accumulators hold    The max is raised by one whenever the sum reaches 2,   model tests of both precision cases;
                     both ``L`` = 65,535 equal weights at value 448 and     and accumulators are aligned to the largest value      ``L`` up to 1,000 in the bench
                     65,534 weights of 2^-8 at value 1.0.                   scale exponent of the sequence, so the accumulators
                                                                            never overflow and keep 20 fraction bits.
   C3      high      After a reset in mid-packet, query bytes are decoded   The command link has ``cmd_first``, and after a reset  run ``reset_cmd``
                     as a command.                                          the decoder discards beats until one carries it.
   C4      medium    A zero in the reserved window field would mask every   The frozen interface requires the field to be 0, and   ECO run ``window_none``, frozen cases on the
                     key after the ECO.                                     the ECO defines 0 as no window.                        ECO'd lane
   ======  ========  =====================================================  =====================================================  ==========================================

1.1 Window ECO
-------------

The sliding-window change to the lane (specification, section 8) was reviewed
from the requirements and the change alone, by working the following cases
through the patched RTL in the tile and lane benches, against the model, and
by reading the pipeline. No fault was found. The following table gives each
case and what was run.

.. table:: Window ECO review

   =======================================  =============================================================
   Case                                     Run or reading
   =======================================  =============================================================
   Compare at its edges                     17 back-to-back descriptors with ``W`` of 0, 1, ``q``, ``q`` + 1
                                            and 65,535, ``q`` = 0, ``L`` = 1, 64, 65 and 129; ``L`` =
                                            65,535 with ``W`` of 1, 65,534 and 65,535; ``L`` = 4,096 with
                                            ``W`` of 0, 1,024, 4,095 and 4,096
   First fetched keys all masked (R5)       ``L`` = 4,096, ``W`` = 1,024, key 0 with a score of 30 in
                                            every head, at latencies 200 and 900; fails on the frozen
                                            lane and on a copy that masks only the weight
   Masked last key in fetch order           keys 127, 255 and 65,471 as last fetched key, scores near
                                            saturation
   Shadow and active query store swap       the same 17 descriptors at latencies 0, 200 and 900 with
                                            random ready and result stalls; the next window word is
                                            written at least 4 cycles after the swap
   Reset in mid-sequence                    tile resets inside ``W`` = 100 and ``W`` = 1 sequences, lane
                                            resets at four points, a four-state netlist run of 4,096
                                            cycles with no unknown output
   First value row when key 0 is masked     reading: the row writes zero and the first key inside the
                                            window adds with a shift of 0; 300 random model trials equal
                                            a sequence of the in-window keys alone
   Timing at 1.0 GHz                        slow corner on the synthesized netlist without wires: the
                                            ``q - W`` subtract at query load +214 ps, the compare at key
                                            slice 0 +270 ps
   ECO limits                               ports unchanged, new logic behind existing input registers,
                                            87 cells more in synthesis (37 flops)
   =======================================  =============================================================

The review did not cover the physical ECO script or its netlist, which the
ECO's equivalence check covers.

2 Notes
=======

The plan's saturation flag was removed. With the sum held below 2 and every
weight at most 1, an accumulator stays below 1,920 in its unit of 2^-20
(specification, section 3.4), so no input can saturate it and a flag would
always read 0. The test that the plan asked for, a lane whose accumulator
saturates, therefore has no input, and the model's precision cases stand in
for it.

The last mutant run on the tile (30 drawn over all modules, 20 in control
logic) caught 28 and 18. The four survivors change nothing that an output can
show. An inverted write clock of one accumulator macro writes half a cycle
early, which only a read of the same word at the same edge could see, and the
lanes never make one. A value-shift clamp at 31 in place of 63 gives the same
zero term, because every shift of 32 or more already clears it. Two changes
to the softmax stage's valid bit rewrite a register with its own value or one
cycle late, while keys reach that stage at least 16 cycles apart.

3 Known weaknesses
==================

The following weaknesses were found by probes and reasoning and are not yet
fixed.

- No bench run produces a page buffer port conflict, so the ``port_waits``
  count and the issue's branch for two pending keys are never exercised. The
  design predicts zero, and every status response checks that.
- The short-sequence figure is 14.7 bytes a cycle at ``L`` = 64, below the
  plan's 15.2, because the gap between sequences is about 89 cycles and not
  52. The workload goal of 15.5 at 256 tokens or more is met with 15.585, a
  margin of 0.5 %.

The RTL's immediate assertions were gated by the registered reset, which
starts at a random value in a simulation from random register contents, so
sign-off's gate-level runs (each partition as a netlist in the RTL of the
rest) fired one in the first cycle. Every assertion block now waits for
``invariant_enable``, which arms on a 16-bit pattern that only reset loads.
