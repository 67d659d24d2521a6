.. =====================================================================
.. specification.rst
.. Mtwara-ATTN tile specification and plan
.. =====================================================================

##########################################
Mtwara-ATTN tile specification
##########################################

1 Design
========

The tile computes one decode step of grouped-query attention for one KV head
and its four query heads. A descriptor carries four queries of 128 dims in
FP8 E4M3 with one BF16 scale per head and names a sequence of ``L`` tokens
whose keys and values sit in pages of 64 tokens in HBM. The tile fetches every
page once, passes each key and value row by all four head lanes, and returns
four BF16 output vectors with the base-2 max and the sum of each head. The
schedule is query- and output-stationary ("QO-Stationary Dataflow for CIM
Attention", sections 1 and 4): queries and accumulators stay in the lanes,
keys and values pass once, and each score goes straight into an online
softmax.

The lane width is ``LANE_W`` = 8 dims a cycle, so a key takes 128/8 = 16
cycles and the lanes consume one 8-byte key slice and one 8-byte value slice
a cycle, the 16 bytes a cycle that the ingress delivers. The tile runs on one
clock ``clk`` at 1.000 ns with one synchronous active-low reset ``rst_n``.

2 Levels
========

The tile has three kinds of level, listed in the following table.

.. table:: Levels

   ================  ===============  =====================  ===========================
   Level             Module           Instances              Macros
   ================  ===============  =====================  ===========================
   top               ``attn_tile``    1                      none of its own
   stream partition  ``attn_stream``  ``u_stream``           8 ``fakeram_256x128``
   head lane         ``attn_lane``    ``u_lane0``-``u_lane3``  4 ``fakeregfile_64x64``
   ================  ===============  =====================  ===========================

The plan sized the levels at 10,000 cells for the top's own logic, 18,000
for the stream partition and 22,000 for a lane. The following table gives the
cells of the first synthesis at ``LANE_W`` = 8 (flow settings of the
floorplan document), which are now the planned sizes. The lane and the stream
partition came out larger because the dot product, the score multiply and
the value path are exact at full width, and the normalizer has eight BF16
converters. No function was added or removed to meet a number.

.. table:: Planned cells

   ================  ============  ==============  ========  ========
   Level             First plan    Synthesis       Flops     Buffers
   ================  ============  ==============  ========  ========
   ``attn_tile``     10,000        11,441          5,390     694
   ``attn_stream``   18,000        32,211          7,012     2,035
   ``attn_lane``     22,000        34,417          5,830     2,152
   ================  ============  ==============  ========  ========

The package ``attn_pkg`` holds every constant that two levels share, because
a hardened block takes no parameter override.

.. table:: Package constants

   =================  ======  ===========================================
   Name               Value   Meaning
   =================  ======  ===========================================
   ``LANE_W``         8       dims a lane takes a cycle
   ``LAG``            14      cycles from a key's last slice to its value row
   ``SLOTS``          128     token slots in the page buffer
   ``RES_DEPTH``      32      result buffer beats in the top
   ``MAX_PAGES``      8       pages requested and not fully issued
   =================  ======  ===========================================

3 Number formats and arithmetic
================================

Every step below is exact integer arithmetic, and the reference model
computes the same bits. A right shift of a signed value is arithmetic, which
rounds toward minus infinity.

3.1 Inputs
----------

An FP8 E4M3 code ``{s, e[3:0], f[2:0]}`` is read as ``(-1)^s * M * 2^(E-10)``
with ``M = 8 + f`` and ``E = e`` for ``e`` > 0, and ``M = f`` and ``E = 1``
for ``e`` = 0. The code ``S.1111.111`` is read in the same way as 480, since
the tile neither makes nor checks NaN, and software must not send it.

A BF16 scale ``{s, e[7:0], f[6:0]}`` is read as ``(-1)^s * (128 + f) *
2^(e-134)`` for ``e`` > 0, and as zero for ``e`` = 0. The code ``e`` = 255 is
read as an ordinary number.

3.2 Score
---------

The dot product of a query ``q`` and a key ``k`` is the exact sum

    ``D = sum over i of (-1)^(sq+sk) * (Mq * Mk) << (Eq + Ek - 2)``

as a 44-bit signed integer, whose unit is ``2^-18``. Its magnitude is below
128 x 225 x 2^28 < 2^43.

The score scale is the exact product of the query scale of the head and the
key scale of the page: ``P = (128 + fq) * (128 + fk)`` (16 bits), with sign
``sq ^ sk`` and exponent sum ``X = eq + ek``. When either exponent field is
zero the score is zero. Otherwise the base-2 score in units of ``2^-8`` is

    ``T = sat20( floor( D * (+-P) * 2^(X - 278) ) )``

where ``sat20`` clamps to the 20-bit signed range -2^19 to 2^19 - 1. For
``X`` > 278 the product is shifted left. For
278 - ``X`` >= 63 the result is 0 for a product of zero or more and -1
otherwise.

3.3 Running max, weight and sum
-------------------------------

Each head keeps a running max ``m`` (a signed integer), a sum ``Lsum`` (32
bits unsigned, unit ``2^-30``) and the largest value-scale exponent field
``G`` of the sequence. For key ``j`` with score ``T`` the lane computes:

1. ``c = (T + 255) >> 8``, which is ceil(``T``/256).
2. ``m1 = c`` for the first key of a sequence, else ``max(m, c)``;
   ``d = 0`` for the first key, else ``m1 - m``.
3. ``x = 256 * m1 - T`` (zero or more), ``n = x >> 8`` and ``r = x & 255``.
4. ``F = EXP2[r]``, with ``EXP2[r] = floor(65536 * 2^(-r/256) + 0.5)``
   (``EXP2[0]`` = 65,536, ``EXP2[255]`` = 32,857).
5. ``Wsum = (F << 14) >> n``, zero for ``n`` >= 31.
6. ``t = (Lsum >> d) + Wsum`` for a later key, ``t = Wsum`` for the first
   (``Lsum >> d`` is zero for ``d`` >= 32).
7. If ``t`` >= 2^31 the max is raised by one: ``b = 1``, ``m = m1 + 1`` and
   ``Lsum = t >> 1``. Otherwise ``b = 0``, ``m = m1`` and ``Lsum = t``.

The sum therefore stays in [0.5, 2), so the accumulators of section 3.4 keep
a fixed binary point for every ``L`` up to 65,535. Raising ``m`` halves every
earlier weight, as a larger max would.

3.4 Value scaling and accumulation
----------------------------------

The value scale of the key's page has sign ``sv``, exponent field ``ev`` and
fraction ``fv``. Then:

1. ``G1 = ev`` for the first key, else ``max(G, ev)``; ``e = G1 - G`` for
   a later key, else 0; ``G = G1``.
2. The accumulator shift is ``sh = d + b + e`` (0 for the first key).
3. The value weight is ``U = (F * (128 + fv)) >> 7`` (17 bits), zero when
   ``ev`` = 0, and its shift is ``n2 = n + b + (G - ev)``.

Each head keeps 128 accumulators of 32 bits, two's complement, whose unit is
``2^-20`` relative to ``2^(m + G - 127)``. For dim ``i`` with value code
``(sv_i, Mv, Ev)`` the term is

    ``u = U * Mv``, ``k = n2 + 6 - Ev``,
    ``mag = u << -k`` for ``k`` <= 0, ``(u + 2^(k-1)) >> k`` for 0 < ``k`` < 32, 0 otherwise,

with sign ``sv ^ sv_i``. The first value row of a sequence writes
``acc = term``. Every later row writes ``acc = (acc >> min(sh, 31)) + term``.

The sum stays below 2, every weight is at most 1 and ``U`` is below 2^17, so
``|acc|`` stays below 2 x 2 x 480 = 1,920 times 2^20, which is less than
2^31. The accumulator therefore never overflows and needs no saturation or
flag. The result header keeps no saturation bit.

3.5 Normalization
-----------------

At the end of a sequence each lane keeps ``m``, ``Lsum`` and ``G`` of the
last key. The normalizer turns each accumulator into BF16:

1. ``a = Lsum >> 15`` when bit 30 of ``Lsum`` is set (``el`` = 0), else
   ``(Lsum << 1) >> 15`` (``el`` = 1), so 2^15 <= ``a`` < 2^16.
2. ``R = floor(2^32 / a)``, 18 bits (2^17 only for ``a`` = 2^15).
3. For an accumulator ``acc`` of zero the result is ``0x0000``. Otherwise
   ``A = |acc|``, ``p`` is the position of its leading one and ``A16 =
   (A << (30 - p)) >> 15``.
4. ``Q = A16 * R`` (33 bits); ``q = 32`` if bit 32 of ``Q`` is set, else 31.
5. The significand is ``Q[q:q-7]``, rounded to nearest even on ``Q[q-8]``
   and the OR of ``Q[q-9:0]``. A carry out of the significand adds one to
   the exponent.
6. The biased exponent is ``be = q + p + el + G - 52`` plus that carry. For
   ``be`` >= 255 the result is the largest finite BF16 (``0x7F7F``) with
   the sign of ``acc``, and for ``be`` <= 0 it is a zero with that sign.

The header's sum is ``Lsum * 2^-30`` as FP32, truncated: exponent field 127
and fraction ``Lsum[29:7]`` when bit 30 is set, else 126 and ``Lsum[28:6]``.
The header's max is ``m``, sign-extended to 16 bits.

4 Data flow and pipeline
========================

4.1 Request flow
----------------

The top decodes a descriptor, copies its four query scales and 64 query
words to the lanes' shadow query stores over the ``ql_`` bus, and queues its
pages for fetching in the order 0, ``P``-1, 1, ..., ``P``-2. The first two
pages hold the oldest and the newest tokens, so the running max settles
early. Each fetch request reserves its token count in the page buffer, which
the stream partition uses as a ring of 128 token slots, and the stream
receives the page's tag, number and count on ``pc_`` at the same time. The
stream releases a slot once the token's value row has been read.

Keys are processed in arrival order, that is in fetch order and in token
order within a page. The reference model processes them in the same order,
which fixes the rounding of every result.

4.2 Page buffer
---------------

Each token row has 8 words of 128 bits. Word ``w`` of slot ``s`` lies in
macro ``w mod 2`` of pair ``s >> 6`` at address ``4 (s mod 64) + (w >> 1)``.
Keys use four macros (two pairs) and values four more. The fill writes one
word a cycle. The issue reads a key word and a value word every second cycle
into read-ahead buffers of one row each, so a fill write and an issue read
never need one macro in the same cycle for long, and the issue never waits
for a port when the fill is ahead of it. Port conflicts that do cost an issue
cycle are counted in ``port_waits``.

4.3 Slice issue
---------------

The stream sends one slice a cycle on the 150-bit ``sl_`` bus, with a
registered copy beside each lane.

.. table:: Slice bus

   ==============  ===========  ===============================================
   Bits            Field        Meaning
   ==============  ===========  ===============================================
   ``[63:0]``      key          key slice, dims ``8i`` to ``8i+7``
   ``[127:64]``    value        value slice, dims ``8i`` to ``8i+7``
   ``[143:128]``   side         key slice 0: key position; 1: key scale; 2: value scale
   ``[144]``       k_valid      key slice valid
   ``[145]``       k_start      slice 0 of a key
   ``[146]``       k_first      with k_start: first key of a sequence
   ``[147]``       k_last       with k_start: last key of a sequence
   ``[148]``       v_valid      value slice valid
   ``[149]``       v_start      slice 0 of a value row
   ==============  ===========  ===============================================

Slices of one key arrive in order 0 to 15, and so do slices of one value row.
In an unbroken stream the value row of key ``j`` starts exactly ``LAG``
cycles after the last slice of key ``j``, measured at the lane's input
register. Gaps may fall anywhere and only lengthen that distance. The issue
sends the last slice of key ``j``+2 only after the first slice of value row
``j``. The lane advances on valid slices, never on a count of cycles, and
keeps a 2-entry queue of weights that a value-row start pops.

The issue starts the first key of a sequence only when its queries are loaded
(``pc_qload``), when at most 16 words of the previous sequence, counted over
all lanes, have not yet been granted, and when the normalizer holds a free
credit for every beat of the previous result that it has not yet committed.
A credit is spent when a header beat is sent or a word is granted. The lanes
then read every remaining word of the previous sequence during the first
value row of the next one, which writes without reading, so a drain read never
waits for a lane's read port.

A slot is released (``pc_release``) when the last word of its value row has
been read from its macro, and ``pc_page_done`` pulses with the last slice of a
page's last key. The side field is zero on key slices 3 to 15.

4.4 Lane pipeline
-----------------

In the ``LAG`` window each lane finishes the exponent chain: the last partial
dot product, slice accumulation, score scaling, max update, exp2 and the
value weight. The result (``U``, ``n2``, ``sh`` and the first and last flags)
enters the weight queue. At a value-row start the lane pops the queue, and
each value slice does one read-modify-write of one accumulator word: 8
accumulators of 32 bits, 64 bits in each of the four ``fakeregfile_64x64``
macros. Set 0 uses words 0 to 15 and set 1 words 16 to 31, and the set
changes at each sequence. The first value row of a sequence writes without
reading.

At the last key of a sequence the lane copies ``m``, ``Lsum`` and ``G`` into
the set's final registers, and when that key's value row has been written the
set waits for drain. The drain carries these final values, never the running
ones, which the next sequence overwrites.

4.5 Drain and normalizer
------------------------

The normalizer serves one lane at a time. It sends one pulse on a lane's
``dg_`` for each word that it has room for, and the lane reads one word for
each pulse in a cycle in which its read port is free of value rows. The
normalizer turns each 256-bit word into one 128-bit result beat. Ahead of a
sequence's data it sends the two header beats, built from the four lanes'
final values. The top's result buffer holds ``RES_DEPTH`` = 32 beats and
returns a credit on ``nr_credit`` for each beat that leaves it, so the
normalizer only sends a beat that has room.

4.6 Throughput
--------------

A sequence of ``L`` tokens takes 16 ``L`` cycles of slice issue and about 89
idle issue cycles before the next sequence. The gap is ``LAG`` and the last
value row (30 cycles), the lanes' final write and the stream's input and
normalizer registers (about 5), the two header beats, and 48 grants to lanes 0
to 2, after which at most 16 words remain. The tile therefore consumes about
256 ``L`` / (16 ``L`` + 89) bytes a cycle once memory latency is hidden: 15.7
at ``L`` = 256 and 15.7 at ``L`` = 320, and 14.7 at ``L`` = 64. The workload of
sequences of 256 tokens or more must reach 15.5.

5 Partition interfaces
======================

Every signal between levels is registered on both sides of the boundary
unless the table says otherwise. Names are given from the partition's side.
The stream's copies carry the lane number (``sl0_`` to ``sl3_``, ``dr0_`` to
``dr3_``, ``dg0_`` to ``dg3_``).

5.1 Lane
--------

The lane's ports are listed in the following table.

.. table:: Lane ports

   ===============  =====  ======  =============================================================
   Port             Dir    Width   Function
   ===============  =====  ======  =============================================================
   ``clk``          in     1       clock
   ``rst_n``        in     1       reset from the top's first reset register
   ``scan_en``      in     1       scan shift enable
   ``scan_in``      in     2       scan chain inputs
   ``scan_out``     out    2       scan chain outputs
   ``sl_key``       in     64      slice bus, key slice
   ``sl_value``     in     64      slice bus, value slice
   ``sl_side``      in     16      slice bus, side field
   ``sl_ctrl``      in     6       slice bus bits 149 to 144, ``sl_ctrl[0]`` is k_valid
   ``ql_valid``     in     1       query word valid (this lane's bit of the top's bus)
   ``ql_addr``      in     5       query word address, 0 to 16
   ``ql_data``      in     64      query word
   ``dg_grant``     in     1       one pulse for each word that the lane may drain
   ``dr_valid``     out    1       drain word valid
   ``dr_data``      out    256     drain word, accumulator of dim ``8w+j`` at ``[32j+31:32j]``
   ``dr_pend``      out    1       a finished set waits for drain
   ``dr_max``       out    16      that set's ``m``, signed
   ``dr_sum``       out    32      that set's ``Lsum``
   ``dr_vexp``      out    8       that set's ``G``
   ===============  =====  ======  =============================================================

The last query word must reach the lane's input register at least one cycle
before slice 0 of the sequence's first key reaches its slice input register,
which ``pc_qload`` and the stream's input register guarantee.

Query words 0 to 15 hold dims ``8i`` to ``8i+7`` of the head's query, one
byte a dim. Word 16 holds the query scale in ``[15:0]``, the query position
``L``-1 in ``[31:16]`` and the window field in ``[47:32]``. The lane writes
these into its shadow store, and copies the shadow store into the active
store when slice 0 of the first key of a sequence is in its input register.
The top writes the shadow store of the next descriptor only after
``pc_seq_start`` of the previous sequence, which gives the lane at least two
cycles of margin.

The lane drains its finished sets in sequence order, 16 words each, words 0
to 15, one word for each ``dg_grant`` pulse. ``dr_pend``, ``dr_max``,
``dr_sum`` and ``dr_vexp`` describe the oldest waiting set. They change only
when a set finishes or in the cycle after the set's last word is on
``dr_data``.

5.2 Stream partition
--------------------

The stream partition takes ``kv_`` from the top's port registers, drives the
four slice buses and drain grants, takes the four drains, and exchanges page
control and results with the top.

.. table:: Stream ports other than the lane buses

   ====================  =====  ======  ======================================================
   Port                  Dir    Width   Function
   ====================  =====  ======  ======================================================
   ``kv_valid``          in     1       ingress beat valid
   ``kv_sop``            in     1       page header beat
   ``kv_data``           in     128     ingress beat
   ``pc_page_valid``     in     1       a fetch request was sent
   ``pc_page_tag``       in     8       its tag
   ``pc_page_num``       in     10      its page number
   ``pc_page_cnt``       in     7       its token count
   ``pc_page_first``     in     1       first page of its sequence in fetch order
   ``pc_page_last``      in     1       last page of its sequence in fetch order
   ``pc_qload``          in     1       the next sequence's queries are loaded
   ``pc_release``        out    1       one token slot freed
   ``pc_page_done``      out    1       every token of the oldest page was issued
   ``pc_seq_start``      out    1       slice 0 of a sequence's first key left on ``sl_``
   ``pc_drop``           out    1       a page header was dropped
   ``pc_port_wait``      out    1       the issue lost a cycle to a port conflict
   ``nr_valid``          out    1       result beat valid
   ``nr_last``           out    1       last beat of a result
   ``nr_data``           out    128     result beat; beat 0 leaves ``[63:0]`` zero for the top
   ``nr_credit``         in     1       one result buffer beat freed
   ====================  =====  ======  ======================================================

The lane buses are ``slN_key``, ``slN_value``, ``slN_side``, ``slN_ctrl``,
``dgN_grant`` (outputs) and ``drN_valid``, ``drN_data``, ``drN_pend``,
``drN_max``, ``drN_sum``, ``drN_vexp`` (inputs), for N = 0 to 3, and the
partition has ``clk``, ``rst_n``, ``scan_en``, ``scan_in[1:0]`` and
``scan_out[1:0]``.

The normalizer starts with ``RES_DEPTH`` credits and spends one on each beat.
``pc_seq_start`` is high in the cycle in which slice 0 of a sequence's first
key is in the ``sl_`` output registers.

5.3 Top
-------

The top holds the port registers, the command decoder, the configuration and
status registers, the descriptor and response queues, the query load, the
fetch sequencer and the result buffer. It drives ``ql_data`` and ``ql_addr``
to all four lanes with a valid bit for each. The reset is registered at the
tile input, then once more in each partition and in the top's own logic.

6 Clock, reset and test
=======================

The tile has one clock ``clk``, 1.000 ns in the functional mode ``func`` and
10.000 ns in the scan shift mode ``shift``. Nothing is asynchronous, and
there is no clock-domain crossing. Scan is mux-D with 12 chains, two in each
lane, two in the stream partition and two in the top, added after synthesis.
Each level declares ``scan_en``, ``scan_in`` and ``scan_out`` in its RTL, with
``scan_out`` of the top's own chains tied low until insertion. Clock gates
are ``clock_gate`` instances around ``ICGx1_ASAP7_75t_R`` with the test
enable on ``scan_en``, and synthesis adds more where a register bank has an
enable.

7 RTL freeze
============

The RTL of every level is frozen at commit ``263b195``. A later change to
``rtl/`` needs a reason from a sign-off report, a finding of the design
review or a failing test, given in its commit message. The following table
gives the die outline at the freeze, in um, with the origin at the tile's
southwest corner.

.. table:: Die outline

   ========================  ===================  ==================================
   Item                      Size                 Position
   ========================  ===================  ==================================
   Tile bounding box         288.576 x 330.480    (0, 0)
   Notch, router's corner    96.336 x 131.760     northeast, from (192.240, 198.720)
   Stream partition          183.600 x 166.320    (0, 164.160)
   Lanes 0 to 3              61.776 x 155.520     x = 0, 70.416, 140.832, 211.248; y = 0
   Channels                  8.640 wide           between every pair of blocks
   ========================  ===================  ==================================

The tile is an L whose notch takes 33.4 % of its width and 39.9 % of its
height.

8 Sliding window
================

The sliding window is a change to the lane alone, taken as an ECO on the
frozen design. The frozen lane reads neither the window nor the key
position, and both already reach it: the window ``W`` and the query
position ``L``-1 in query word 16, the key position ``j`` on ``sl_side`` with
key slice 0. Outline, pins, port budgets and limits of the lane stay those
of the frozen version, and the ECO touches at most 3 % of its instances.

8.1 Window compare
------------------

Key ``j`` is inside the window of a query at position ``q`` = ``L``-1 when
``W`` = 0 or ``q - j`` < ``W``. Key positions run from 0 to ``q`` and never
above it. A window of ``L`` or more covers every key, and a window of 0 means
that no window applies, as in the frozen version.

The lane computes ``q - W`` when query word 16 is written and keeps it, with
a flag for a window of 0 or of more than ``q``, beside the query scale. Key
``j`` is then inside when the flag is set or ``j`` > ``q - W``, a 16-bit
compare at key slice 0. The mask travels with the key's first and last flags
and reaches the softmax in the same stage, so ``LAG`` is unchanged.

8.2 Masked keys
---------------

A key outside the window changes no state of its head, so the result is that
of the keys inside the window alone, in fetch order:

1. The first key of sections 3.3 and 3.4 is the first key inside the window
   in fetch order. A masked key before it leaves ``m``, ``Lsum`` and ``G``
   unset, so the max starts from the first key inside the window.
2. A masked key later in the sequence leaves ``m``, ``Lsum`` and ``G``
   unchanged (``d``, ``b`` and ``e`` are 0).
3. Its value row adds a zero term with a shift of 0, so every accumulator
   keeps its value. When it is the sequence's first value row, the row
   writes zero, which the first key inside the window then shifts by 0.
4. At the last key of the sequence, masked or not, ``m``, ``Lsum`` and ``G``
   are copied into the set's final registers as in section 4.4.

Masking the max as well as the weight matters because a masked old key with a
high score would otherwise raise ``m`` and round every weight inside the
window to zero. With ``W`` >= 1 the newest key is always inside the window,
so every sequence has at least one weighted key.
