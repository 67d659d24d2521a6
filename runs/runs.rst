.. =====================================================================
.. runs.rst
.. Physical runs that decided the implementation
.. =====================================================================

##################################
Mtwara-ATTN physical runs
##################################

1 Runs
======

Each run below changed the flow or the plan, and each has a record of its
own in this folder. Slack is the flow's own at the stage reached, at both
corners, with the 10 ps hold margin in hold repair (0 ps means met, because
repair stops at the margin). Design area counts cells and macros, and at the
tile the partitions too. The following table gives the runs in order.

.. table:: Decisive runs

   ========================  ===========  ==============  =========  ==========  ===========  =========  ==========  ===========
   Run                       Level        Stage reached   WNS        TNS         Worst hold   Overflow   DRC         Design area
   ========================  ===========  ==============  =========  ==========  ===========  =========  ==========  ===========
   lane-cts-trial            lane         tree            met        0           met          none       none        6,316 um2
   lane-cts-sram             lane         tree            met        0           met          none       none        not kept
   stream-cts-shared-net     stream       tree            met        0           -298.6 ps    none       none        not kept
   lane-cts-reorder          lane         tree            met        0           met          none       none        5,959 um2
   tile-cts-early            tile         tree            -92.3 ps   -100.8 ps   met          none       none        72,379 um2
   lane-cts-scan             lane         tree            -33.2 ps   -33.2 ps    -24.0 ps     none       none        not kept
   lane-route                lane         detailed route  +0.5 ps    0           met          0          7 to 13     5,973 um2
   stream-route              stream       detailed route  +2.1 ps    0           met          0          992         17,645 um2
   tile-grt-congestion       tile         tree            -14.4 ps   -39.0 ps    met          not clear  none        72,105 um2
   tile-grt-kv-channel       tile         global route    +0.75 ps   0           met          0          none        72,537 um2
   lane-final                lane         sign-off        +8.5 ps    0           +0.6 ps      0          0           5,979 um2
   stream-final              stream       sign-off        -10.3 ps   -20.3 ps    -0.7 ps      0          2 (NDR)     17,620 um2
   tile-final                tile         sign-off        -7.2 ps    -9.5 ps     -0.6 ps      0          0           72,530 um2
   repair-stage              stream       repair          +16.2 ps   0           -0.7 ps      0          not run     not kept
   lane-closure              lane         sign-off        +33.9 ps   0           +5.0 ps      0          0           6,003 um2
   stream-closure            stream       sign-off        +17.3 ps   0           -2.1 ps      0          0           17,832 um2
   tile-closure              tile         sign-off        +10.3 ps   0           +2.4 ps      0          3,553       72,578 um2
   third-pass                lane         sign-off        +15.5 ps   0           +5.0 ps      0          0           5,969 um2
   third-pass                stream       sign-off        +20.6 ps   0           +4.8 ps      0          0           17,575 um2
   fourth-pass               lane         sign-off        +9.5 ps    0           +4.8 ps      0          0           5,963 um2
   fourth-pass               tile         sign-off        -2.6 ps    -5.9 ps     +4.7 ps      0          0           72,381 um2
   fourth-pass               lane (ECO)   sign-off        -21.6 ps   -66.5 ps    +5.6 ps      0          0           6,003 um2
   fifth-pass                tile         sign-off        +21.1 ps   0           +4.7 ps      0          0           72,382 um2
   fifth-pass                lane (ECO)   sign-off        +12.0 ps   0           +4.3 ps      0          0           6,002 um2
   fifth-pass                tile (ECO)   sign-off        +21.1 ps   0           +4.7 ps      0          0           72,382 um2
   sixth-pass                lane         sign-off        +9.5 ps    0           +4.8 ps      0          0           5,963 um2
   sixth-pass                stream       sign-off        +18.6 ps   0           +3.8 ps      0          0           17,578 um2
   sixth-pass                lane (ECO)   sign-off        +12.0 ps   0           +4.3 ps      0          0           6,002 um2
   seventh-pass              lane         sign-off        +9.5 ps    0           +4.8 ps      0          0           5,963 um2
   seventh-pass              stream       sign-off        +18.6 ps   0           +3.8 ps      0          0           17,578 um2
   seventh-pass              lane (ECO)   sign-off        +12.0 ps   0           +4.3 ps      0          0           6,002 um2
   seventh-pass              tile         sign-off        +28.1 ps   0           +5.4 ps      0          1           not read
   seventh-pass              tile (ECO)   sign-off        +28.1 ps   0           +5.4 ps      0          1           not read
   eighth-pass               lane         sign-off        +9.5 ps    0           +4.8 ps      0          0           6,010 um2
   eighth-pass               stream       sign-off        +16.5 ps   0           +5.6 ps      0          0           17,744 um2
   eighth-pass               lane (ECO)   sign-off        +12.0 ps   0           +4.3 ps      0          0           6,050 um2
   eighth-pass               tile         sign-off        +35.3 ps   0           +5.0 ps      0          0           72,584 um2
   eighth-pass               tile (ECO)   sign-off        +35.3 ps   0           +5.0 ps      0          0           72,584 um2
   ninth-pass                lane         sign-off        +9.5 ps    0           +4.8 ps      0          0           6,010 um2
   ninth-pass                stream       sign-off        +16.5 ps   0           +5.6 ps      0          0           17,744 um2
   ninth-pass                lane (ECO)   sign-off        +12.0 ps   0           +4.3 ps      0          0           6,050 um2
   ninth-pass                tile         sign-off        +22.8 ps   0           +4.7 ps      0          0           72,600 um2
   ninth-pass                tile (ECO)   sign-off        +21.0 ps   0           +4.7 ps      0          0           72,600 um2
   tenth-pass                lane         sign-off        +9.5 ps    0           +4.8 ps      0          0           6,010 um2
   tenth-pass                stream       sign-off        +16.5 ps   0           +5.6 ps      0          0           17,744 um2
   tenth-pass                lane (ECO)   sign-off        +12.0 ps   0           +4.3 ps      0          0           6,050 um2
   tenth-pass                tile         sign-off        +21.2 ps   0           +5.0 ps      0          0           72,600 um2
   tenth-pass                tile (ECO)   sign-off        +21.4 ps   0           +5.0 ps      0          0           72,600 um2
   eleventh-pass             lane         sign-off        +9.5 ps    0           +4.8 ps      0          0           6,010 um2
   eleventh-pass             stream       sign-off        +21.6 ps   0           +5.3 ps      0          0           17,356 um2
   eleventh-pass             lane (ECO)   sign-off        +12.0 ps   0           +4.3 ps      0          0           6,050 um2
   eleventh-pass             tile         sign-off        +16.2 ps   0           +5.5 ps      0          0           72,587 um2
   twelfth-pass              lane         sign-off        +9.5 ps    0           +4.8 ps      0          0           6,010 um2
   twelfth-pass              stream       sign-off        +16.5 ps   0           +5.6 ps      0          0           17,744 um2
   twelfth-pass              lane (ECO)   sign-off        +12.0 ps   0           +4.3 ps      0          0           6,050 um2
   twelfth-pass              tile         sign-off        +19.5 ps   0           +2.5 ps      0          0           72,605 um2
   twelfth-pass              tile (ECO)   sign-off        +21.7 ps   0           +2.5 ps      0          0           72,605 um2
   twelfth-pass (2nd build)  lane         detailed route  not read   not read    not read     0          not ended   not kept
   twelfth-pass (2nd build)  stream       detailed route  not read   not read    not read     0          not ended   not kept
   ========================  ===========  ==============  =========  ==========  ===========  =========  ==========  ===========

The slack of ``lane-route`` and ``stream-route`` is that of their global
route, and their DRC count is the detailed router's own count at its last
pass, since neither finished. The first four runs and
``tile-cts-early`` were built on the earlier constraints and are kept only
as records. ``lane-cts-trial`` ran on the first lane outline (164.16 um
high).

2 State
=======

The second pass rebuilt both partitions from synthesis with the macro grid,
the centred M5 pattern of the stream and the repair margins, and the top
with its wider M8 and M9 (records ``ir-drop`` and ``timing-slew``). Every
level went through the repair stage (``repair-stage``). The lane passes its
whole sign-off run (``lane-closure``, recorded in ``signoff.csv``); the
stream and the tile are open on the rows of ``signoff/pending``
(``stream-closure``, ``tile-closure``). ``insertion-delay`` records why the
common insertion delay stays at 455 ps, and ``flat-timing`` the flat run on
the tile's own port reference. Slack from ``lane-final`` on is sign-off's
own, on extracted parasitics. The third pass rebuilt every level from
synthesis on a new machine (``third-pass``; the stream signed off), and the
fourth rebuilt the lane with its grid and clock fixes (signed off), the tile
on it, and the ECO'd lane (``fourth-pass``). The fifth wrote the partitions'
views again with derated input checks, took the fourth pass's routed tile
through the repair stage with SLVT swaps and moved input buffers, and made
the ECO'd lane again (``fifth-pass``; tile, ECO'd lane and ECO'd tile
signed off). The sixth ran ``make signoff`` from a clean checkout
into an empty build folder (``sixth-pass``): the lane signed off as in the
fourth pass, the stream failed on one input slew 0.8 ps over its limit, and
the tile's repair stage stopped on one routing violation, and the ECO'd
lane signed off as in the fifth pass. The seventh ran it again
(``seventh-pass``): three moves of the stream's far input buffers on its
routed database did not route, and the stream's one slew miss went to the
pending list; the lane and the ECO'd lane signed off with the same
figures, and the tile, now built past its repair stage, missed clock slew
and port skew in the result buffer and kept its router's one M2 spacing.
The eighth (``eighth-pass``) held input buffers near their pins at global
placement, split the tile's long clock leaves and kept router wires off the
lanes' side edges: on a clean build the stream, the lane, the ECO'd lane
and, after one more repair-stage change made on the same build, the tile
signed off. Its design areas are the final report's ``Design area``.
The ninth (``ninth-pass``) buffered the partition pins that input ports
drive from afar at tile placement and ran ``make signoff`` once more from a
clean checkout: the lane, the stream and the ECO'd lane signed off, both
tiles failed on port skew alone (57.8 ps against 50), and flat timing of
both tiles passed. The ECO'd tile's area is the frozen tile's, since its
four lanes are views of the same outline.
The tenth (``tenth-pass``) added the repair stage's port skew swaps and
ran ``make signoff`` from a clean checkout of ``84d4efc``: all five
configurations signed off, with flat timing of both tiles, the four-state
check and the scan flush passing on the same build, and ``signoff run
--release`` passing at each configuration. It is release 1.0.
The eleventh (``eleventh-pass``) synthesized the stream with the xp5 and
xp67 gates, so that its starting utilization met 52 % (51.8 %), and ran
``make signoff`` from a clean checkout of ``193d3bb``: the lane and the
ECO'd lane signed off as before, the stream failed on static IR drop,
clock slew and port skew, and the tile failed on its levels check alone,
which reads the stream's verdict.
The twelfth (``twelfth-pass``) took the stream back to the settings of
release 1.0 and carried the reset fix of the top's port handshakes. Its
``make signoff``, started from a clone of ``d76f01f`` into an empty build
folder, was stopped by the end of a session during the tile's detailed
route and resumed by ``make signoff`` in a new clone with the same flow
inputs; a second build from an empty folder was stopped by hand in the
partitions' detailed route. All five
configurations signed off on the resumed build, with flat timing of both
tiles, the four-state check, the scan flush and the clock report passing;
the stream's starting utilization stays a listed miss.

Each record gives the command lines that matter. A layout picture of a
database is made with ``flow/picture.py`` from the level's final database:
outlines, macros and labels over a density map of the standard cells. The
pictures of the first pass (``*-final.png``, ``*-route.png``) were drawn by
its earlier version from the routing.
