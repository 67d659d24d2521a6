.. =====================================================================
.. interface.rst
.. Ports, packets and registers of the attention tile
.. =====================================================================

##########################################
Mtwara-ATTN tile interface
##########################################

1 Overview
==========

The tile ``attn_tile`` has four links, all synchronous to ``clk`` and all
facing the tile router: KV ingress, command, fetch request and result. Every
link carries whole beats on a valid strobe. The command, fetch request and
result links use valid/ready flow control, and a beat is transferred in a
cycle in which both valid and ready are high. KV ingress has no ready signal,
because every page that arrives was requested only once its buffer space was
free.

Byte ``b`` of a data word sits at bits ``[8b+7:8b]``. Multi-byte fields are
little-endian in the same way. Reserved fields are sent as zero and are not
checked on input.

2 Ports
=======

The tile's ports are listed in the following table. The budgets are external
delays against the mean clock arrival at the port registers.

.. table:: Tile ports

   =================  =====  ======  ================================  ===============
   Port               Dir    Width   Function                          Budget (func)
   =================  =====  ======  ================================  ===============
   ``clk``            in     1       clock, 1.000 ns (shift 10.000)    --
   ``rst_n``          in     1       synchronous reset, active low     input 450 ps
   ``kv_valid``       in     1       ingress beat valid                input 400 ps
   ``kv_sop``         in     1       page header beat                  input 400 ps
   ``kv_data``        in     128     ingress beat                      input 400 ps
   ``cmd_valid``      in     1       command beat valid                input 450 ps
   ``cmd_first``      in     1       first beat of a packet            input 450 ps
   ``cmd_last``       in     1       last beat of a packet             input 450 ps
   ``cmd_data``       in     64      command beat                      input 450 ps
   ``cmd_ready``      out    1       command beat accepted             output 500 ps
   ``req_valid``      out    1       fetch request valid               output 400 ps
   ``req_data``       out    64      fetch request                     output 400 ps
   ``req_ready``      in     1       fetch request accepted            input 450 ps
   ``res_valid``      out    1       result beat valid                 output 500 ps
   ``res_last``       out    1       last beat of a response           output 500 ps
   ``res_data``       out    128     result beat                       output 500 ps
   ``res_ready``      in     1       result beat accepted              input 450 ps
   ``scan_en``        in     1       scan shift enable                 input 450 ps
   ``scan_in``        in     12      scan chain inputs                 input 450 ps
   ``scan_out``       out    12      scan chain outputs                output 500 ps
   =================  =====  ======  ================================  ===============

In the scan shift mode every port has a budget of 4.0 ns. Every input is
registered at the tile boundary and every output comes straight from a
register, with two exceptions. ``req_ready`` and ``res_ready`` drive the load
enable of the ``req_`` and ``res_`` output registers directly, because a
registered ready would make the tile lose or repeat a beat. ``scan_en`` is
not registered, because it must reach every scan flop in the same cycle.

3 Command link
==============

3.1 Framing
-----------

A packet is a sequence of 64-bit beats. ``cmd_first`` marks its first beat
and ``cmd_last`` its last. Each packet kind has a fixed length, given by the
opcode in bits ``[63:60]`` of the first beat.

.. table:: Command packets

   ========  ==================  =======  ==========================================
   Opcode    Packet              Beats    Effect
   ========  ==================  =======  ==========================================
   ``0x1``   configuration       1        writes one register
   ``0x2``   status read         1        queues one status response
   ``0x3``   descriptor          66       queues one attention request
   ========  ==================  =======  ==========================================

The tile decodes a packet from a beat with ``cmd_first`` set. Beats that
arrive outside a packet are accepted and discarded. A packet whose opcode is
not in the table, or whose ``cmd_last`` is not on its fixed last beat, or
that is cut short by a new ``cmd_first``, is discarded and counted in
``cmd_errors``. A descriptor discarded in this way leaves no trace other than
the count, although some of its query words may already have been written to
the lanes' shadow query store.

``cmd_ready`` comes from a register. When the tile cannot take more beats,
``cmd_ready`` falls, and a 2-entry skid buffer takes the beats that the
router sent in the two cycles before it saw the fall. A beat that is held
valid against a low ``cmd_ready`` is taken exactly once when ``cmd_ready``
rises again. While ``cmd_ready`` is low the router may withdraw or change the
beat that it offers. Only a transferred beat counts.

3.2 Configuration write
-----------------------

.. table:: Configuration write beat

   ===========  =========  ==================================
   Bits         Field      Meaning
   ===========  =========  ==================================
   ``[63:60]``  opcode     ``0x1``
   ``[59:52]``  address    register address
   ``[51:32]``  --         reserved
   ``[31:0]``   data       value to write
   ===========  =========  ==================================

.. table:: Registers

   =========  ==============  ======  ======  ==============================================
   Address    Name            Width   Reset   Write effect
   =========  ==============  ======  ======  ==============================================
   ``0x00``   ``TILE_ID``     8       0       sets the tile identifier, data ``[7:0]``
   ``0x01``   ``CLEAR``       --      --      clears every status counter (data ignored)
   =========  ==============  ======  ======  ==============================================

A write to any other address is ignored. ``TILE_ID`` is copied into a
descriptor when the descriptor's first beat is decoded, and that copy goes
into all of the descriptor's fetch requests and its result. A configuration
write while a request is in flight therefore changes only requests whose
descriptors are decoded after the write. ``CLEAR`` takes effect in the cycle
after the decoder takes the beat. An unknown opcode counts one command error at its
first beat, and a misplaced ``cmd_last`` counts one where it is found. Beats
that arrive outside a packet, such as the rest of a packet cut by a reset,
are discarded without being counted.

3.3 Status read
---------------

.. table:: Status read beat

   ===========  =========  ==================================
   Bits         Field      Meaning
   ===========  =========  ==================================
   ``[63:60]``  opcode     ``0x2``
   ``[59:52]``  tag        returned in the status response
   ``[51:0]``   --         reserved
   ===========  =========  ==================================

A status read is a barrier. Its response follows the responses of every
earlier packet, and the decoder takes no further packet until the status
response has been sent. The counters are sampled in the cycle in which the
response's beat enters the result output register, so the response reflects
every earlier result and nothing later. Section 6.3 gives the response.

3.4 Descriptor
--------------

.. table:: Descriptor beats

   ========  ===========  ==========  ================================================
   Beat      Bits         Field       Meaning
   ========  ===========  ==========  ================================================
   0         ``[63:60]``  opcode      ``0x3``
   0         ``[59:52]``  tag         request tag
   0         ``[51:36]``  ``L``       sequence length in tokens, 0 to 65,535
   0         ``[35:20]``  window      sliding window ``W`` in tokens (section 3.5)
   0         ``[19:0]``   handle      KV sequence handle, echoed in fetch requests
   1         ``[16h+15:16h]``  scale  BF16 query scale of head ``h`` (0 to 3)
   2 to 65   ``[63:0]``   query       beat ``2 + 16h + i``: head ``h``, dims ``8i`` to ``8i+7``, FP8 E4M3
   ========  ===========  ==========  ================================================

The query scale of a head must already include the softmax factor
``log2(e)/sqrt(128)``, since the tile computes base-2 scores (specification,
section 3.2).

A descriptor with ``L`` = 0 fetches nothing and is answered by an error
response (section 6.2). Its query beats are accepted and discarded.

The tile holds one running descriptor, whose keys are being issued, and one
pending descriptor, whose queries are in the lanes' shadow query store. The
first beat of a further descriptor is held (``cmd_ready`` low) until the
pending descriptor starts running. A descriptor is never dropped for lack of
room. The response queue holds four entries (descriptors and status reads
whose responses have not been sent), and a packet that needs an entry is held
in the same way while the queue is full.

3.5 Window field
----------------

The window field ``W`` gives the number of newest tokens that a query
attends to. The frozen lane ignores the field, so it must be written as 0
there. The ECO version of the lane (specification, section 8) applies it as
follows, for a query at position ``L``-1 and a key at position ``j``:

.. table:: Window field, ECO version

   ==============  ==================================================
   ``W``           Keys inside the window
   ==============  ==================================================
   0               every key, ``j`` = 0 to ``L``-1 (no window)
   1 to ``L``-1    ``j`` >= ``L`` - ``W``, the newest ``W`` keys
   ``L`` or more   every key
   ==============  ==================================================

A key outside the window gets zero weight and is kept out of the running
max, the sum and the accumulators, so the result equals that of a sequence
made of the keys inside the window alone. Software written for the frozen
tile, which writes 0, gets full attention from both versions.

4 Fetch request link
====================

The tile sends one fetch request per page of 64 tokens. For ``P`` =
ceil(``L``/64) pages the order is page 0, page ``P``-1, then pages 1 to
``P``-2. A sequence of one page sends one request. Page ``P``-1 holds
``L`` - 64(``P``-1) tokens and every other page 64.

.. table:: Fetch request

   ===========  ==========  ===========================================
   Bits         Field       Meaning
   ===========  ==========  ===========================================
   ``[7:0]``    tag         descriptor tag
   ``[15:8]``   tile id     ``TILE_ID`` copied with the descriptor
   ``[25:16]``  page        page number within the sequence
   ``[32:26]``  count       tokens in the page, 1 to 64
   ``[52:33]``  handle      descriptor's KV sequence handle
   ``[63:53]``  --          zero
   ===========  ==========  ===========================================

A request is sent as soon as the page buffer has ``count`` free token slots
(128 slots in all) and fewer than eight pages are requested and not yet fully
issued to the lanes. The requests of the next descriptor follow those of the
running one without a gap. ``req_valid`` stays high with unchanged
``req_data`` until ``req_ready`` is high.

5 KV ingress link
=================

The memory returns pages in request order. A page is one header beat with
``kv_sop`` high, then for each token 8 beats of its key row and 8 beats of its
value row, with ``kv_sop`` low. Beat ``w`` of a row holds dims ``16w`` to
``16w+15`` as FP8 E4M3. ``kv_valid`` qualifies every beat, and beats of a page
may be separated by any number of idle cycles.

.. table:: Page header beat

   ============  ==========  ===========================================
   Bits          Field       Meaning
   ============  ==========  ===========================================
   ``[7:0]``     tag         tag of the request
   ``[17:8]``    page        page number
   ``[24:18]``   count       tokens in the page
   ``[31:25]``   --          reserved
   ``[47:32]``   key scale   BF16 scale of every key in the page
   ``[63:48]``   value scale BF16 scale of every value in the page
   ``[127:64]``  --          reserved
   ============  ==========  ===========================================

A header is accepted when its tag, page and count equal those of the oldest
request that has no page yet. Otherwise the header and every beat up to the
next header are dropped, and ``pages_dropped`` counts the header. A dropped
page does not retire its request, so a correct page that follows it is still
accepted. The memory must send every beat of a page before the next header.
A page cut short by a new header is not recovered, and only a reset clears
the tile. Beats with no accepted header since the last reset or the end of
the last page are dropped without being counted.

6 Result link
=============

6.1 Result
----------

A result is 66 beats: two header beats and 64 data beats. Results and the
other responses leave in the order in which their packets were decoded.
``res_last`` marks the last beat of every response. ``res_valid`` stays high
with unchanged ``res_data`` and ``res_last`` until ``res_ready`` is high.
A response counts as sent, for ``returned`` and for the response queue, when
its last beat enters the result output register. The status barrier of
section 3.3 ends when the status beat is taken.

The two header beats form one 256-bit header ``H`` (beat 0 is ``H[127:0]``).

.. table:: Result header

   ====================  ==========  =================================================
   Bits of ``H``         Field       Meaning
   ====================  ==========  =================================================
   ``[7:0]``             tag         descriptor tag
   ``[15:8]``            tile id     ``TILE_ID`` copied with the descriptor
   ``[23:16]``           status      0 result, 1 error (``L`` = 0)
   ``[31:24]``           kind        ``0x01``
   ``[47:32]``           ``L``       sequence length
   ``[63:48]``           --          zero
   ``[64+48h+15:64+48h]``  max       head ``h``: base-2 max ``m``, signed
   ``[64+48h+47:64+48h+16]``  sum    head ``h``: softmax sum ``l`` relative to ``2^m``, FP32
   ====================  ==========  =================================================

Data beat ``2 + 16h + i`` holds head ``h``, dims ``8i`` to ``8i+7``, each
as BF16 in bits ``[16j+15:16j]`` for dim ``8i+j``. The specification,
section 3, defines every value.

6.2 Error response
------------------

A descriptor with ``L`` = 0 is answered by the two header beats alone, with
status 1, ``L`` = 0 and every head field zero. ``res_last`` is set on the
second beat.

6.3 Status response
-------------------

A status read is answered by one beat with ``res_last`` set.

.. table:: Status response

   ============  ==================  ==================================================
   Bits          Field               Meaning
   ============  ==================  ==================================================
   ``[7:0]``     tag                 tag of the status read
   ``[15:8]``    tile id             current ``TILE_ID``
   ``[23:16]``   --                  zero
   ``[31:24]``   kind                ``0x02``
   ``[47:32]``   ``pages_dropped``   page headers dropped, saturating at 65,535
   ``[63:48]``   ``port_waits``      issue cycles lost to page buffer port conflicts, saturating
   ``[79:64]``   ``accepted``        whole descriptors decoded, ``L`` = 0 included, modulo 65,536
   ``[95:80]``   ``returned``        results and error responses sent, modulo 65,536
   ``[111:96]``  ``cmd_errors``      packets discarded, saturating
   ``[127:112]`` --                  zero
   ============  ==================  ==================================================

7 Reset
=======

``rst_n`` is registered at the tile input and once more at each partition
input, and the top's own logic takes it through two registers as well, so the
whole tile enters and leaves reset in one cycle. Counting the first cycle with
``rst_n`` low as cycle 0, the registered reset is active from cycle 2.
Counting the first cycle with ``rst_n`` high as cycle 0, it is active up to
cycle 1, ingress beats are taken from cycle 2, and ``cmd_ready`` can rise in
cycle 3. While the registered reset is active, ``cmd_ready``, ``req_valid``
and ``res_valid`` are low and ingress beats are ignored. A reset clears every
queue, counter and register, including ``TILE_ID``, but not the contents of
the SRAMs.

After a reset the command decoder discards beats until it sees one with
``cmd_first``, so the remaining beats of a packet cut by the reset are never
decoded as a command. Pages requested before a reset may still arrive after
it. They are dropped by the header check, because software must not reuse the
tag of a descriptor in flight at a reset until that descriptor's pages have
arrived or been dropped.

8 Order and collisions
======================

The following table gives the outcome wherever two requests meet on one
resource.

.. table:: Collisions

   ============================================================================  =============================================================================
   Case                                                                          Outcome
   ============================================================================  =============================================================================
   Configuration write during a request                                          the request keeps the ``TILE_ID`` copied at its decode
   ``CLEAR`` or ``TILE_ID`` write after a status read                            held until the status response is sent, which shows the values from before it
   Descriptor while the pending slot is full                                     held on ``cmd_ready`` until the pending descriptor runs
   Packet while the response queue is full                                       held on ``cmd_ready`` until a response is sent
   Header that does not match the oldest request                                 dropped with its beats, ``pages_dropped`` + 1
   Page with no request outstanding                                              dropped with its beats, ``pages_dropped`` + 1
   Header dropped within five cycles before a ``CLEAR`` beat or a status sample  counted before or after it (order free)
   Tags in flight at a reset                                                     software keeps them unused until their pages are gone
   Two descriptors with one tag                                                  allowed when the first has no pages in flight
   Result stall (``res_ready`` low)                                              the result buffer fills, then the issue of later sequences waits
   Fetch request stall (``req_ready`` low)                                       later fetch requests wait in order
   ============================================================================  =============================================================================
