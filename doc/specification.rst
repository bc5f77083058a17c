Thunersee-ROP specification
===========================

Thunersee-ROP is one pixel backend slice of a phone GPU that carries eight such
slices, one for each shader cluster. The slice takes 2x2 fragment quads from the
rasterizer, half a quad per beat, and tests their depth with the selective early
test of "A pixel pipeline architecture with selective z-test scheme for 3D graphics
processors" (sections 3.1 and 3.2). It then filters one texture bilinearly, blends
into the color buffer and reports the depth outcome of every half-quad. Depth,
color and texture data are held in three small caches that fill from the GPU L2
over a fabric port. The 256-bit export bus of a neighboring cluster crosses the
block from west to east on the fabric clock.

The top module is ``rop_slice``. It is built on ASAP7 for 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C) with the team's own Yosys and OpenROAD flow. Everything
that is seen at the ports, such as packet formats, memory layout, arithmetic,
ordering and the effect of each reset, is given in the Thunersee-ROP interface
document. This document describes how the slice is built to meet it.

Levels, clocks, resets and modes
--------------------------------

The slice is hardened as one flat level, because a partition would add a sign-off
level, flat timing and a split of the IR-drop limit without saving run time.

=============================  ==================================================================
item                           name and value
=============================  ==================================================================
top module and sign-off level  ``rop_slice``
core clock                     ``core_clk``, 1.000 ns in ``func``, 10 ns in ``shift``
fabric clock                   ``fabric_clk``, 1.250 ns in ``func``, 10 ns in ``shift``
resets                         ``core_rst_n`` and ``fabric_rst_n``, active low
modes                          ``func`` (``scan_en`` at 0), ``shift`` (``scan_en`` at 1, 100 MHz)
sizing parameter               ``LANES``, the number of texture, filter and blend lanes, built at 1
=============================  ==================================================================

The two clocks are asynchronous. Each reset is asserted asynchronously and released
through a reset synchronizer on its own clock. Each domain also sees both reset pins
through two-stage synchronizers of its own clock, which the section on the L2 port and
resets describes.

Every register except those of the reset synchronizers has a synchronous reset or
none, because no ASAP7 scan flop has an asynchronous reset. Datapath registers
carry no reset. SRAMs, clock gates and synchronizers sit behind the wrappers
``sram_1r1w_64x64``, ``clock_gate``, ``sync_bit``, ``reset_sync`` and ``async_fifo``.

Units
-----

A half-quad enters ``frag_in`` at the north of the block center and is checked
there against the depth and color tags. It travels west for texturing, returns to
the center for the late test and goes east to blend, while misses go south to the
fabric port. The planned cell counts are at two lanes (one lane's share in
brackets). The first synthesis was flat, so it shows flip-flops by unit only where
the register widths give them (run 001).

================  =============================================================  =============  ===========================
unit              function                                                       planned        run 001, one lane
================  =============================================================  =============  ===========================
``frag_in``       link register, decode, settings, address stage, check, queue   3,500          queue 4,336 flops
``depth_unit``    prediction bit, both test points, test pipeline, forwarding    4,000
``depth_cache``   64 lines, tag lookups, pins, 8 banks, fill, eviction           6,000
``tex_addr``      wrap, texel addresses, bilinear weights                        1,300 (650)    half-quad carried along
``tex_cache``     64 lines, tag lookups, 8 banks, crossbar                       7,500          the texture path,
``tex_filter``    bilinear filter of four RGBA8 texels                           4,600 (2,300)  2,710 flops
``blend_unit``    modulate, blend, color read-modify-write with forwarding       4,500 (2,250)
``color_cache``   32 lines, tag lookups, pins, 4 banks, fill, eviction           3,500
``l2_port``       arbitration, outstanding list, replay buffer, crossing FIFOs   4,500          replay buffer and response
                                                                                                FIFO, about 5,100 flops
``fabric_if``     two-beat write buffer, port registers, outstanding-read count  3,000
``xbus_pipe``     the two pass-through stages                                    520
logic                                                                            about 43,000
buffers           port 1,400, SRAM input hold and short paths 8,000, clock 500   about 10,000
total, one lane                                                                  about 48,000   93,039 cells, 22,246 flops
total, two lanes                                                                 about 53,000   104,700 cells, 23,442 flops
================  =============================================================  =============  ===========================

Run 001 gives 17,824 um2 with the macros at one lane and 19,416 um2 at two.

The one-lane slice is about 1.9 times the planned count. Most of the difference is
in flip-flops, because the plan did not count the width of the registers that carry a
whole half-quad. The lookahead queue, the texture stages and the replay buffer with
the response FIFO alone hold about 12,000 flops, and their selects and enables come
on top. No function was removed to reach these figures.

Depth pipeline
~~~~~~~~~~~~~~

Edge 0 is the clock edge at which the link transfer happens. ``frag_in`` spends
three cycles on a half-quad, and the depth unit gives the outcome three cycles after
the half-quad enters it. The table shows an idle slice with the depth line present.

======  ===============  ==============================================================================
cycle   unit             work, registered at the end of the cycle
======  ===============  ==============================================================================
edge 0  ``frag_in``      link register loads the beat
1       ``frag_in``      address stage: tile row address, indexes and word by shifts and adds
2       ``frag_in``      column added to the line, each cache reads the entry of the index
3       ``frag_in``      lookahead check from the stored entry, depth unit entry at edge 3
4       ``depth_unit``   stage 1: line-ready check, SRAM read address to the banks
5       ``depth_cache``  stage 2: SRAM read and 8:1 bank select
6       ``depth_unit``   stage 3: forwarding and compare, outcome register at edge 6
======  ===============  ==============================================================================

Only stage 1 can hold a test, either while its line is not filled or for an
eviction read, which is announced a cycle ahead so that no new test is started into
it. Stages 2 and 3 never stall, so every hit gives its outcome exactly 3 cycles
after it enters the depth unit, against the limit of 4. An RTL assertion checks
that no hit is held at the line-ready check, at either test point. The testbench
measures from the link transfer and subtracts the 3 cycles of ``frag_in``.

Lookahead check and pins
~~~~~~~~~~~~~~~~~~~~~~~~

Fills are requested ahead of both test points, so that they overlap with each other
and with any stall. The depth and color caches keep this state.

=========  =====  ==========  ===========================================================
register   width  kept for    meaning
=========  =====  ==========  ===========================================================
tag        26     each line   full line address
valid      1      each line   the tag is in use
filled     1      each line   both fill beats are written
dirty      1      each line   the line differs from the L2
pin count  6      each index  half-quads in the queue or in flight that checked this line
=========  =====  ==========  ===========================================================

Each cache checks a half-quad in two cycles. In the first it stores the entry of
the half-quad's index: tag, valid, dirty, whether the pin count is 0 and, in the
color cache, whether the line is settled (invalid or filled). In the second it
compares the stored tag with the line, decides from the stored values and updates
the entry. Between the two cycles only an unpin or a fill can change the entry,
and neither turns a wait into an accept. The pin count is incremented one cycle
after the accept, and the check counts a pending increment on its index as a pin.

=====================================================================  ==============================
case                                                                   result
=====================================================================  ==============================
tag hit                                                                accepted, pin count plus one
miss, pin count 0, no other miss in progress, fewer than 4 fills,      accepted, pin count plus one,
and in the color cache the old line settled                            new tag with filled clear,
                                                                       write-back of the old line if
                                                                       dirty, then the new line's read
any other miss, or any check while a flush runs                        not accepted, both cycles
                                                                       repeat
=====================================================================  ==============================

The check takes at most one half-quad every two cycles, which is the peak rate of
one lane. Two check slots sit ahead of the 16-entry lookahead queue, and their
enables are registered, so no accept drives the enable of a 271-bit register in the
same cycle. The flush scan reads the entries through a lookup of its own.

A half-quad joins the queue, which is bypassed when empty, once both caches have
accepted it. ``frag_in`` keeps a done flag for each cache, so a cache that accepted
first is not asked again and never pins twice. A pin is released only after the
half-quad's last write to that line has landed in the SRAM, or at once when it will
not write. An eviction read waits until no write to that entry is in flight. A
depth test or a blend waits while its line is not filled, and it never finds the
tag changed, so a late test only ever waits for its own fill.

Prediction and drain
~~~~~~~~~~~~~~~~~~~~

The prediction bit follows section 3.2 of the reference paper and is 0 (hidden
predicted) after reset. Only one test point has work at any time, so one test
pipeline with an input multiplexer and one forwarding network serve both.
Half-quads not tested at a point take a bypass of 3 stages. A payload that stalls
after its test picks up its outcome from a 3-entry queue, where outcomes that
finish ahead of it wait.

With the bit at 0, a half-quad is tested at entry. When no fragment passes it is
removed there, its color pin is released and ``drop_retire`` pulses. With the bit
at 1, it takes the bypass and is tested at the late point after filtering. It then
goes on to blend even with no passing fragment, and blend releases its color pin.
An early test of a visible half-quad sets the bit with no stall. A late test of a
half-quad that is not visible stops entry until every half-quad past entry has had
its late test, and then clears the bit. A half-quad with no covered fragment never
changes the bit.

The late point is at most 13 cycles after entry on an idle slice (3 for the entry
bypass, 1 for the register of ``tex_valid`` and 9 for the texture path), or 14 at one
lane with both fragments covered. With the 3 cycles of the test, a drain costs at most
17 cycles.

Forwarding
~~~~~~~~~~

The compare result of a half-quad (its new depth where it passes with writes on,
else the old one) goes to the compare of the next half-quad on the same word in the
following cycle. The SRAM write and the depth unpin come one cycle after the
compare, and a read at the edge of a write to the same word returns the old word.
Two history entries therefore keep the two results before it, matched by index and
word, to cover reads sent before those writes reached the SRAM. Writes are masked
per pixel.

Depth and color caches
~~~~~~~~~~~~~~~~~~~~~~

Each of the two caches handles one miss at a time. A depth miss with a dirty victim
takes about 6 cycles: the eviction is announced, all 8 banks are read in one cycle
and captured, the two write-back beats are sent and then the read. The fill indexes
wait in a queue of 4. A depth fill beat waits only when a test write hits the same
half of the banks in that cycle.

A color line is replaced only when it is invalid or filled, so a miss never
overtakes the old fill. A color eviction reads its four banks twice, one cycle for
each beat, on the read port that blend uses, and then sends the two write-back
beats and the read. A color fill beat waits in a cycle in which blend writes. Checks
are refused while a flush runs.

Texture path
~~~~~~~~~~~~

The texture path has nine stages from ``tex_valid`` to ``late_valid``. A hit on an
idle slice takes 9 cycles, or 10 at one lane when both fragments are covered, because
each fragment is then a step of its own.

===========================  ==================================================================
stage                        work
===========================  ==================================================================
input register               half-quad and descriptor from the depth unit
wrap                         four texel coordinates of each fragment wrapped or clamped
address                      lines, indexes, banks, words and weights
probe                        first two tag lookups
tag                          further lookups and waits for fills, then the SRAM address
read                         bank read and crossbar to the texels
horizontal blend             a = 16 T0 + fu (T1 - T0) for each texel row
vertical blend               (16 a + fv (b - a)) >> 8
late register                filtered color to the late point
===========================  ==================================================================

The separable form gives exactly the four-weight sum of the interface document.
Each tag lookup port holds its entry in one-hot registers, so that no index bit
fans out to the whole tag array. A miss is stored and requested one cycle later,
and up to 4 fills can be outstanding. Texture has no lookahead, so a texture miss
stalls the texture path until its fill arrives. A step does not look up the
lines that the step before it checked, and reads them as they are. This is safe
because a step is looked up only in the cycle in which the step ahead of it reads
its texels, every line of the earlier step is present then, and the only fills
that can land before the later step reads are its own, which go to other entries
of its footprint. With one lane the two fragments of a half-quad are separate
steps. When their lines share an entry (a minified texture, with u = 1 and u = 33
at the same v), the second fragment's lookup misses after the first has read its
texels, and each fragment then costs one fill round trip. With two lanes the same word is
broadcast to both lanes, and different words in one bank cost the second lane a
cycle.

Blend
~~~~~

``blend_unit`` runs five stages: a skid register, the request (line-ready check and
read), the source (modulated color, read data, and the blend mode with its weights
captured for each operation), the mix (forward select and blend) and the result, in
which the write lands. Forwarding covers distances of one to three cycles. With one
lane the second pixel of a half-quad shifts into slot 0 after the first. Blend
releases the color pin once its write lands and pulses ``blend_retire``.

Configuration, flush and invalidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``frag_in`` counts the half-quads in flight, which ``drop_retire`` and
``blend_retire`` count down. A configuration packet applies only when that count is
0 and the check slots and queue are empty. A flush, and a packet that changes a
depth or color base or pitch, start the same sequence in both caches. Each cache
writes back every dirty line, then clears the valid bit of every line, and holds a
busy flag until its last write-back request has reached ``l2_port`` and its lines
are invalid. No half-quad is checked while either flag is high. The color cache also
waits until no color fill is outstanding, because a half-quad removed at the early
point leaves its color fill behind, and a line made invalid under its fill could be
given a new tag that would then take the old fill. Every depth fill has landed by
then, because each half-quad waits for its depth line before it leaves the slice,
and an RTL assertion checks this. For a flush, ``frag_result_flush_done`` then
pulses once ``l2_port`` has no write-back left that the L2 has not accepted. A base
or pitch change needs no such wait, because its write-backs are already ahead of
every later read on the in-order request channel.

The invalidation is needed because the caches index a line by its tile coordinates
and tag it by its line address. A new base or pitch maps a line to other tile
coordinates, so without it one memory line could be held at two entries, one of
them dirty and stale. Both caches are flushed on a change to either buffer, because
one start signal serves both. The depth scan takes one cycle per entry (64 cycles)
plus about 6 cycles for each dirty line. The sustained workload loads its layout
before the measured window, so the throughput figure does not change. A texture invalidate waits until no texture fill is outstanding.
Applying it also drops the lines that the texture path keeps as checked for the next
step, so the first step after it looks up every line of its footprint and reads a line
that the GPU rewrote in the L2 again.

Caches and memories
-------------------

All three caches are direct-mapped with 64-byte lines of one 4x4 tile and keep the
full line address in the tag. Depth and color are write-back and write-allocate,
and texture is read-only. A 64-bit word holds two pixels or texels of one row, and
the words of a line are numbered 0 to 7 in row order.

=======  ==============  ========  ========================  ===========================  ==============
cache    size            banks     index                     bank                         SRAM address
=======  ==============  ========  ========================  ===========================  ==============
depth    4 KB, 64 lines  D0 to D7  tile x[2:0], tile y[2:0]  word                         index
color    2 KB, 32 lines  C0 to C3  tile x[2:0], tile y[1:0]  word[1:0]                    index, word[2]
texture  4 KB, 64 lines  T0 to T7  tile u[2:0], tile v[2:0]  row in tile and word column  index
=======  ==============  ========  ========================  ===========================  ==============

Indexing by tile coordinates keeps any 32x32 window of depth or texture, and any
32x16 window of color, free of conflicts, so the four lines of one bilinear
footprint never share an entry. A half-quad touches exactly one depth word and one
color word, and a footprint covers four words in four different texture banks. A
fill arrives as two 256-bit beats (words 0 to 3, then 4 to 7).

Every bank is one ``fakeregfile_64x64`` macro (64 words of 64 bits, one read and
one write port, 8.36 x 28 um), 20 in all, with both clocks from ``core_clk``. The
project has its own model of it with the LEF's pin names, which the kit's model
lacks, and in it a read and a write of one word at the same edge return the old
word. The kit ships only a typical timing view, so every SRAM timing figure here is
an estimate. The withdrawn ``fakeregfile_128x64`` is removed from the macro lists
by the technology set-up script of the flow at build time, and a project check
fails on any instance of it in the netlist or the layout.

L2 port, replay and resets
--------------------------

Fills and write-backs of all three caches leave on one in-order request channel, so
a write-back is always ahead of a later read of the same line. ``l2_port`` issues
requests in the order of their first beat, depth ahead of color ahead of texture
within one cycle. It takes one write-back at a time, with a grant passed between
the depth and color caches. Every request stays in the outstanding list.

=====================  ====================================================================
structure              size and rule
=====================  ====================================================================
read entries           12, four for each cache, each freed by its last response beat
write-back entries     4, both beats held in the replay buffer until the accepted count
                       passes the entry
request FIFO           8 entries of a 32-bit control word
response FIFO          8 entries of 259 bits
accepted count         kept on the fabric side, returned to the core as a Gray count,
                       cleared by either reset on both ends
=====================  ====================================================================

The fabric side reads write data straight from the replay row named by the control
word, and the constraints bound that path like a FIFO word. Both FIFOs use Gray
pointers, with storage written in the sending domain and read under a synchronized
pointer. ``fabric_if`` offers a write only when both beats are in its own two-beat
buffer. A fill takes about 14 core cycles plus 1.25 times the L2 latency in fabric
cycles, so about 28 core cycles with the L2 of the sustained workload.

===================  ==============  ================  =======================================
synchronizer         clock           input             resets
===================  ==============  ================  =======================================
core                 ``core_clk``    ``core_rst_n``    every core-side unit
fabric               ``fabric_clk``  ``fabric_rst_n``  ``fabric_if`` and its count of
                                                       outstanding reads
core, one per pin    ``core_clk``    each pin          the core ends of both crossing FIFOs
fabric, one per pin  ``fabric_clk``  each pin          the fabric ends of both crossing
                                                       FIFOs, and ``fabric_if``'s handling of
                                                       a core reset
===================  ==============  ================  =======================================

The core and fabric synchronizers assert at once and release after two edges of their
clock. Their flops are the only ones with an asynchronous set, and they stay off the
scan chains. The four pin synchronizers are plain two-stage synchronizers
(``sync_bit``), so they take the assertion as well as the release at an edge of their
own clock. A FIFO end, with its Gray pointers, its pointer synchronizers and its copy
of the accepted count, is held in reset while its domain sees either pin, and it
stops taking and offering entries from the same edge. A pointer therefore changes
only at its own clock, and no flop of a domain that keeps running sees the other
domain's reset before a synchronizer of its own clock has resolved it.

A domain that keeps running sees the other pin through a synchronizer as deep as its
pointer synchronizers. At the first edge of the resetting domain after its pin falls,
that domain's FIFO end can only finish a push or a pop that was decided before, or
leave out a step of the accepted count. Its own pin synchronizer puts the end into
reset at its second edge after the pin falls at the earliest, so every other change
that the running domain can read comes at least one cycle after the pin. It reaches
the running domain's pointer synchronizers no earlier than the pin reaches its pin
synchronizer, and the running domain has stopped by then. The core reset closes the
clock gates of the replay rows at once, without waiting for an edge. Its first edge
can leave the write-back logic in a mixed state, and the fabric side may still read
an issued row until it sees the reset.

Each reset pin must stay low for at least 3.75 ns, three cycles of the slower clock.
An end that leaves reset samples the other end's pointers two cycles of its own
clock after the pin rises at the earliest, and the other end has cleared them at
most three cycles of its clock after the pin fell. The pulse must therefore be longer
than 3 x 1.25 - 2 x 1.0 = 1.75 ns for the core end, 3 x 1.0 - 2 x 1.25 = 0.5 ns for
the fabric end, and one cycle of each clock so that both pin synchronizers see it,
each plus the synchronizers' resolution time. Three cycles of the slower clock meet all
three, and 3.75 ns leaves 2 ns at the functional clocks. Every valid and ready output
is gated by its domain's synchronized reset after the port register, so no port takes
or offers a transfer while the logic behind it is in reset, not even at the first edge.

A core reset alone clears every cache line, dirty ones too, the outstanding list, the
replay buffer, the pipeline and the settings. The fabric side sees it at the second
or third rising edge of ``fabric_clk`` after ``core_rst_n`` falls. Until then it takes
request beats from the crossing as before, one an edge at most. From that edge on,
``fabric_if`` drops a first write beat that it holds alone. It finishes a write whose
two beats it holds, without counting it as accepted, because the message model showed
that counting it lets the core retire its next write-back before the L2 has it. It
then drops the next N responses, where N is its 5-bit count of outstanding reads,
which includes every read that it took before it saw the reset. Until the last of them
has come it takes no request from the crossing, because the read entries of
``l2_port`` start empty after the reset. Requests of the new core therefore wait until
the old reads are answered, and the L2 holds at most four reads of each cache across
core resets too.

A fabric reset alone is asserted together with the L2's end of the port, which then
drops unanswered reads and partly received writes. The core side sees it at the second
or third rising edge of ``core_clk`` after ``fabric_rst_n`` falls, and until then takes
response beats and acceptance reports as before. The fabric side's buffers and counts
clear, and the caches keep their contents. Once the core FIFO ends leave reset, both
issue pointers of ``l2_port`` return to the oldest entry, and it sends again, in their
first order, every write-back not yet reported accepted and every read without a
complete response. A cache finishes a fill only on the beat marked last, because the
first beat can arrive again after the reset. A write-back that the L2 accepted just
before the reset can be written twice with the same data, which is harmless because
the copy is still ahead of any later read of that line.

The fabric side counts a write-back as accepted one cycle after the L2 takes its last
beat, unless ``fabric_if`` finished it after a core reset or the fabric reset has been
asserted by then. The edge at which ``fabric_rst_n`` falls can see the gated
``fab_req_valid`` either way, so the L2 may have dropped that beat. Leaving it
uncounted sends the write again after the reset, which is harmless, where counting a
dropped write would lose it. The count crosses to the core as a 3-bit Gray count. Each end clears its copy while it is in reset: the fabric end its
Gray counter, the core end its synchronizer and its count of retired write-backs.
From the first edge at which the fabric end is in reset, no write-back is counted
until the core has issued a new one after both ends left reset, because the only write
that can finish in between is one that ``fabric_if`` finished after a core reset. Both
copies therefore start from zero together after either reset. A count step that the
core sees before its own end enters reset belongs to a write-back that the L2 has
taken, so retiring it then is correct.

The clear of the fabric end's count must not reach the core before the core end is in
reset, so ``fabric_clk`` must run at less than twice the frequency of ``core_clk``. The
fabric end clears at its third edge after ``fabric_rst_n`` falls, at least two fabric
cycles after the pin. The core end still retires at the edge after the one at which its
pin synchronizer puts it into reset, on the count that it sampled two edges earlier,
which is at most one core cycle after the pin, because that synchronizer resolves late
only when the pin falls at the first core edge. Two fabric cycles must therefore be
longer than one core cycle. At the functional clocks two fabric cycles take 2.5 ns
against 1.0 ns for a core cycle, and at the shift clocks 20 ns against 10 ns, so both
lie inside this limit.

The pass-through stages have no reset.

The request protocol with both resets, and the depth pipeline's reads and writes
against lookahead fills, pins and evictions, are model-checked in Murphi (``make
model``). The protocol model document gives their sizes, what they leave out and
what they found.

Clock gating and scan
---------------------

Clock gates sit behind the ``clock_gate`` wrapper (the kit's ICG cell) on the
texture stages, the blend stages, the fill and eviction logic of each cache, and the
rows of the replay buffer and the FIFOs. Their test enable is ``scan_en``, so every
gated register shifts in ``shift`` mode. The flow swaps every flop for a scan flop
and stitches 20 chains by location, chains 0 to 15 on ``core_clk`` and 16 to 19 on
``fabric_clk``. With the 22,246 flops of the one-lane synthesis a chain holds about
1,100 flops on average. A chain never mixes clocks and never ends on the first
stage of a synchronizer. The reset synchronizers stay out of the chains and are
listed with the netlist. Stitching comes with the next milestone, and until then
``scan_out`` is tied low.

Floorplan
---------

The RTL is frozen. Its synthesis gives 94,556 cells, 13,387.5 um2 of standard
cells and 4,681.6 um2 of register files, and the outline is fixed from it at 52%
utilization as a rectangle of 1.5:1 with its long side east-west. The core is
rounded to 0.432 um in width, which holds whole sites and M5 tracks, and to 2.16 um
in height, which holds whole rows and M4 and M6 tracks. Later RTL changes need a
reason from a report, a review or a failing test, and leave the outline as it is.

===================  ==========  ==================  ==========================================
quantity             planned     frozen              derivation
===================  ==========  ==================  ==========================================
macro area           4,682 um2   4,681.6 um2         20 x 8.36 x 28 um
cell area            5,200 um2   13,387.5 um2        planned 43,000 cells at about 0.12 um2,
                                                     then the frozen one-lane synthesis
core area            18,900 um2  34,292.2 um2        (cell area + macro area) / 0.52, rounded
core                 168 x 112   226.8 x 151.2 um    height sqrt(core area / 1.5) rounded to
                     um                              2.16 um, width 1.5 times that rounded to
                                                     0.432 um
die                              231.12 x 155.52 um  core and a 2.16 um margin on each side,
                                                     35,943.8 um2
utilization, aspect              52.7%, 1.50         at the floorplan, taps left out
===================  ==========  ==================  ==========================================

No column holds more than three macros (84 um), which leaves full row regions above
and below every column. The macros stand in four facing groups. In each group the
west column is mirrored (MY) so that its pins face east, the east column faces
west, and the logic that drives the banks sits in the channel between them.

===================  ===============  ===============  =============================================
group, west to east  west column      east column      logic in the channel and around it
===================  ===============  ===============  =============================================
texture              T0 to T2         T3 to T5         ``tex_addr``, texture tags, crossbar
pairs                T6 south,        T7 south,        ``tex_filter`` to the south,
                     D6 north         D7 north         ``depth_cache`` to the north
depth                D0 to D2         D3 to D5         ``depth_unit``, depth tags, ``frag_in`` north
color                C0, C1           C2, C3           ``blend_unit``, color tags
===================  ===============  ===============  =============================================

``l2_port`` and ``fabric_if`` sit along the south edge. The texture pair and the
depth pair share one group, because a group of their own each would narrow every
channel and every logic region between macro backs by about a quarter (at the
first placed width, channels of 19 um against 26 um). The eight columns take
66.9 um of the width. A channel between facing pin edges is twice as wide as the
region between the backs of two groups or at the core edge, so no two columns stand
back to back, which spreads their power. Columns are centered on the core height
with full row regions above and below. No flow script places the pass-through stages.
Global placement puts the first at the west edge and the second at the east edge,
because it pulls each stage's flops toward the pins that they connect to (``xbus_in``
on the west edge, ``xbus_out`` on the east edge), as the layout picture of run 017
shows.

The macros block M1 to M4 only, so the pass-through bus runs on M6 over them
instead of through a macro-free corridor. At the M6 pitch of 0.064 um in the
technology LEF, 256 wires need 16.4 um of tracks. Where an M9 strap feeds a macro,
its via stacks take about two of every twelve M6 tracks, so the band is planned
20 um high. Its repeaters sit in the logic regions along the band, where M4 can
also carry part of the bus.

==========  ========================================  ====  =====  =====================
edge        ports                                     pins  layer  span
==========  ========================================  ====  =====  =====================
north       ``core_clk``, ``core_rst_n``, ``frag_*``  265   M5     middle half
south       ``fabric_clk``, ``fabric_rst_n``,         551   M5     middle three quarters
            ``fab_*``
west        ``xbus_in``, ``scan_en``, ``scan_in``     277   M4     whole edge
east        ``xbus_out``, ``scan_out``                276   M4     whole edge
==========  ========================================  ====  =====  =====================

The 551 south pins need 26.4 um of edge at the M5 pitch of 0.048 um. At the first
placed width the span is 177 um, which leaves them at least six tracks apart.

Power grid
----------

Signals use M1 to M7. The supply mesh uses M8 and M9, with via stacks down to the M1
and M2 rails and to the register files' M4 pins. The static drop must stay within 2.5%
on each rail, 17.5 mV at the 0.70 V of the typical corner where the power check runs.
Sign-off takes the kit's resistances, which are 0.401 ohm a square on M7 to M9, 0.463
on M5, 0.487 on M4, 0.832 on M2 and 1.268 on M1, and for each cut 17.2 ohm on V1 to V3,
11.8 ohm on V4 and V5, 8.2 ohm on V6 and V7 and 6.3 ohm on V8.

The drop is judged with an assumed bump array. Each rail's bumps stand on a 40 um
square grid, the VSS grid offset from the VDD grid by 20 um in both directions. Each
16 um pad feeds the M9 straps of its rail that pass under it, at points spread over the
pad, and never every strap.

Load
~~~~

You size the grid for the power that sign-off measured in run 009 on the workload test
at the typical corner, 179.2 mW or 256 mA on each rail. The kit's register-file view
charges 1.345 pJ on every edge of both clock pins, which is 5.4 mW at 1.0 GHz whatever
the activity, and sign-off adds the 1.5 mW of the SRAM estimate on top. Each register
file therefore draws 7.0 mW. These figures rest on the typical-only view and are
estimates.

=====================  ========  =====  ===============================================
kind                   power     share  density
=====================  ========  =====  ===============================================
clock tree             15.6 mW   9%
sequential cells       15.8 mW   9%
combinational cells    7.6 mW    4%
logic in all           39.0 mW   22%    1.25 W/mm2 over the die less the register files
register files (20)    140.2 mW  78%    30 W/mm2 over each 8.36 x 28 um register file
total                  179.2 mW         5.0 W/mm2 over the die of 35,944 um2
=====================  ========  =====  ===============================================

A column of three register files with its halo draws 21 mW on 10.5 x 86 um (23 W/mm2),
and the region of two facing columns about 45 mW on 41 x 86 um (12.6 W/mm2). Note that
78% of the current enters the grid over 13% of the die.

Drop in run 009
~~~~~~~~~~~~~~~

Run 009's grid failed the ``ir`` check with 47.1 mV (6.73%) on VDD and 57.6 mV (8.23%)
on VSS. The attribution script (``scripts/ir_attribution.py``) splits that drop by
layer. It pairs each segment current of sign-off's current file with the resistance
that OpenROAD exports for the same segment from the routed database, under sign-off's
resistances and feed points, and it rebuilds every pin's drop from them to within
0.01 mV of sign-off's. The weighted columns give each part's I²R loss over the rail
current, which is that part's share of the current-weighted mean drop. The worst and
median columns add up the steps along the path of steepest drop from that pin to a feed
point. The feed itself is ideal in sign-off's model.

==============================  ========  =====  ======  ========  =====  ======
part                            VDD                      VSS
------------------------------  -----------------------  -----------------------
drop in mV                      weighted  worst  median  weighted  worst  median
==============================  ========  =====  ======  ========  =====  ======
M9 straps                       3.8       6.2    3.1     12.2      22.5   2.7
V8, M8 to M9                    0.5       0.4    0.4     0.7       3.6    0.3
M8 straps                       8.3       9.9    1.4     9.4       17.0   0.1
stacks from M5 to M8            2.6       5.4    0.9     2.7       4.9    1.2
M5 straps in the logic          1.0       12.9   3.1     1.4       0.0    8.5
M5 straps over register files   3.0       0.0    0.0     3.1       0.0    0.0
stacks from M2 to M5            0.1       0.5    0.3     0.1       0.0    0.2
M1 and M2 rails                 0.2       1.6    0.3     0.3       0.0    0.7
register-file M4 pins and V4    4.9       10.2   0.0     5.0       9.7    0.0
total                           24.5      47.1   9.4     34.9      57.6   13.7
==============================  ========  =====  ======  ========  =====  ======

Both worst pins are register files (``u_color_cache.gen_bank[1]`` on VDD and
``u_tex_cache.gen_bank[4]`` on VSS). Three faults of the grid add up there:

* pdngen removes the core M9 strap of each rail over the full height of every
  register-file column, and the macro grid's own M9 pair survives only as one 23 um
  piece in each column. The column's current therefore reaches M9 only over M8, beside
  the column.
* M8 at 21.6 um for each rail crosses a 28 um register file once or twice, so a column
  has few stacks from M5 to M8. The current crowds into the two-cut V4 vias (5.9 ohm)
  next to those stacks, and on VDD part of it comes round through the logic's M5 straps
  and rails.
* Each M5 strap (3.9 ohm/um) gathers its current over the 21.6 um between M8
  crossings. This also sets the median pins' drop, 3.1 of 9.4 mV on VDD and 8.5 of
  13.7 mV on VSS.

The earlier estimate of this section took the right sheet resistance for M8 and M9,
and its terms for the rails (1.0 mV) and their stacks (2.2 mV) came out higher than the
0.3 and 0.1 mV that were measured. It went wrong in three places:

* It counted each SRAM at 1.5 mW and sized the mesh for 3.2 W/mm2 spread evenly
  (J = 4.6 uA/um2). The register files draw 4.7 times that, and the die averages
  5.0 W/mm2 (J = 7.1 uA/um2). Its own disc formula then gives 8.6 mV for the mesh fed
  over one strap (r0 = 4 um), and 22 mV over a region of two facing columns
  (J = 18 uA/um2), before any via.
* It took M8 and M9 as one even sheet of 3.8 ohm, their geometric mean. Current moves
  east and west on M8 alone, though, and at 21.6 um for each rail M8 is a sheet of
  5.4 ohm. M8 alone gave 8.3 mV weighted on VDD and 9.4 mV on VSS, more than the whole
  mesh term of the estimate.
* It had no term for the M5 straps, the stacks from M5 to M8 (1.4 ohm each) or the
  register files' M4 pins and V4 vias. These add 11.6 mV of the weighted drop on VDD
  and 28 mV on its worst path.

Required grid
~~~~~~~~~~~~~

The flow draws the grid below, which keeps the limit with about two fifths in reserve
on the cells and power of run 009:

=====  ==========  ========  ===========================================  ==================
layer  direction   width     pitch of one rail                            signal tracks
=====  ==========  ========  ===========================================  ==================
M9     vertical    2.0 um    6.0 um, unbroken over the register files     none
M8     horizontal  2.0 um    6.0 um, unbroken over the register files     M6 and M7, below
M5     vertical    0.12 um   7.2 um in the logic                          M3 to M5, below
M5     vertical    0.312 um  2.16 um over the register files              M5 over them
=====  ==========  ========  ===========================================  ==================

The VDD and VSS straps of M8 and M9 stand 1.0 um apart, because the kit asks for that
beside any edge longer than 1 um (M8.S.8 and M9.S.8, which the 0.4 um gaps of run 009
break). The straps stay at the kit's largest width of 2.0 um. The stacks from M5 to M8
are cut to six rows of cuts on V5 to V7, which keeps their M6 patches 0.44 um tall,
under the 640 nm at which M6.W.2 fails and which every full-height stack of run 009
broke. The wide M5 straps over the register files cross every M4 supply pin and climb to
each M8 strap above, so that every register file is fed from both rails within about
3 um. A 16 um pad contacts every M9 strap of its rail under it, two or three at this
pitch, so the grid has 216 feed points on VDD and 176 on VSS, against 114 and 85 in run
009, by the same bump rule.

The drops below are estimates. Each trial redraws only the supply wires of run 009's
routed database with pdngen, places the feed points by the bump rule, and solves with
OpenROAD's ``analyze_power_grid`` under sign-off's resistances and run 009's instance
powers. The trial of run 009's own grid gives 47.2 mV and 57.7 mV against sign-off's
47.1 mV and 57.6 mV. The trials with 1.6 um straps keep run 009's 0.4 um gaps, which
change no resistance. Only a full sign-off run on a rebuilt database decides.

===========  ==============  ==============  ==========  ===============  ===============
M5 in logic  M8              M9              stack rows  VDD worst        VSS worst
===========  ==============  ==============  ==========  ===============  ===============
10.8 um      1.6 at 21.6 um  1.6 at 10.8 um  20          47.2 mV (6.7%)   57.7 mV (8.2%)
             broken          broken
10.8 um      1.6 at 10.8 um  1.6 at 10.8 um  20          18.1 mV (2.6%)   22.2 mV (3.2%)
5.4 um       1.6 at 10.8 um  1.6 at 10.8 um  20          17.6 mV (2.5%)   21.9 mV (3.1%)
5.4 um       1.6 at 7.2 um   1.6 at 10.8 um  20          14.1 mV (2.0%)   14.5 mV (2.1%)
10.8 um      1.6 at 5.4 um   1.6 at 10.8 um  20          15.1 mV (2.2%)   18.9 mV (2.7%)
7.2 um       1.6 at 5.4 um   1.6 at 10.8 um  20          11.4 mV (1.6%)   11.6 mV (1.7%)
7.2 um       1.6 at 5.4 um   1.6 at 10.8 um  6           12.9 mV (1.8%)   13.2 mV (1.9%)
5.4 um       1.6 at 5.4 um   1.6 at 10.8 um  20          10.5 mV (1.5%)   11.6 mV (1.7%)
5.4 um       1.6 at 5.4 um   1.6 at 5.4 um   20          9.0 mV (1.3%)    8.1 mV (1.2%)
10.8 um      2.0 at 6.0 um   2.0 at 6.0 um   20          13.6 mV (1.9%)   15.3 mV (2.2%)
5.4 um       2.0 at 6.0 um   2.0 at 6.0 um   6           6.9 mV (1.0%)    7.8 mV (1.1%)
7.2 um       2.0 at 6.0 um   2.0 at 6.0 um   6           10.3 mV (1.5%)   8.7 mV (1.2%)
===========  ==============  ==============  ==========  ===============  ===============

The last row is the flow's grid. All trials but the first have M8 and M9 unbroken over
the register files. M8 is the layer that matters most, because it carries every
register-file column's current sideways to the M9 straps that pads feed. With M5 at
10.8 um the worst pins are cells beside a register-file column, where the core M5 strap
stops at the column's halo and the rails reach the next strap 9 um away. M5 at 7.2 um
shortens that run, and 5.4 um would halve the drop again for twice the M2 to M5 stacks of
10.8 um. In the flow's grid the worst pins are clock buffers beside the columns, with
7.6 mV of the worst VDD path on the M1 and M2 rails, and the next largest part is the
register files' M4 pins and their V4 cuts.

Each change has its own cost in signal tracks:

* M8 and M9 carry no signals, so their straps cost no tracks.
* The stacks from M5 to M8 cut the M6 tracks under each M8 strap at each M5 strap of that
  rail, every 7.2 um in the logic and every 2.16 um over the register files. With six
  rows each stack's M6 patch is 0.44 um tall, so about 15% of the M6 tracks over a
  register file are cut, and the rest run free over the whole 84 um column. The
  pass-through bus needs 16.4 um of M6 tracks across the columns, which it finds in the
  free 71 um of each column height. Stacks as tall as the strap would cut 59%. On M7 the
  three or so tracks over each M5 strap are blocked for about 0.5 um in every 3 um.
* M5 at 7.2 um in the logic takes about 8 of every 150 M5 tracks instead of 8 of 225
  (5.3% instead of 3.6%), and raises the stacks from M2 to M5 from 4,808 to about 7,200
  on each rail. Each stack cuts the M3 track under its strap and the M4 line ends beside
  it. Runs up to 008 had 5.4 um, and run 009 went to 10.8 um to relieve M3 and M4.
* The wide M5 straps over the register files take 29% of M5 there.

Runs up to 009 were made with M8 at 21.6 um, M5 at 10.8 um (5.4 um up to 008) and the
macro grid's M9 pair, which is the grid that failed above. Run 010 is the first with the
flow's grid.

Clocking
--------

``core_clk`` enters at the north edge and ``fabric_clk`` at the south edge. The
core tree drives the registers, the clock gates and the 40 SRAM clock pins, which
must arrive with the registers on both sides of them. The fabric tree drives
``fabric_if``, the fabric ends of the FIFOs and the pass-through stages. The clocks
meet only in the two crossing FIFOs, the replay rows that the fabric side reads, and
the synchronizers of the accepted write-back count and of the resets.

Budgets
-------

Timing budgets hold at the slow corner with the setup uncertainty, a 5% derate on
cells and nets, and a 10% derate on the typical-only SRAM view.

============================  ==============================================================
path                          budget
============================  ==============================================================
address stage                 one cycle for the tile row address, index and word, with no
                              multiply, because pitches are powers of two
lookahead check               two cycles, one to store the entry and one to compare, accept
                              and update from stored values (run 002 missed by 250 ps with
                              both in one cycle)
tag compare and SRAM address  one cycle from the depth unit's entry register to the SRAM
                              address pins, 1000 - 30 - 55 = 915 ps, where 55 ps is the
                              derated 50 ps address setup of the kit view (265 ps of slack
                              in run 002)
SRAM read cycle               218 ps clock to output in the kit view, 240 ps derated, which
                              leaves 1000 - 30 - 240 = 730 ps for the 8:1 select and the
                              capture register, or 695 ps before the 5% derate (an estimate)
SRAM hold                     50 ps at every corner on every SRAM input
depth hit latency             3 cycles from entry to outcome, 4 allowed
drain                         at most 13 cycles from entry to the late point, 14 at one
                              lane with both fragments covered, 17 with the test
crossings                     at most 1000 ps, one period of the faster clock, from a FIFO
                              word or a replay row, into a synchronizer's first stage and
                              from a reset pin, counted without clock latency and with no
                              hold check
Vt mix                        SLVT on at most 32% of the cells, not yet measured
============================  ==============================================================

Every port is registered next to its pins. External delays count from the mean
clock arrival at the port registers, with minimum delays of 0 ps, and the window
inside is the period less the external delay and the setup uncertainty.

====================================  ==============  ==============  =============
interface                             clock           external delay  window inside
====================================  ==============  ==============  =============
fragment link and result, in and out  ``core_clk``    400 ps          570 ps
fabric port, in and out               ``fabric_clk``  625 ps          600 ps
``xbus_in``                           ``fabric_clk``  565 ps          660 ps
``xbus_out``                          ``fabric_clk``  500 ps          725 ps
pass-through stage to stage           ``fabric_clk``                  1225 ps
====================================  ==============  ==============  =============

Throughput
~~~~~~~~~~

Peak is one fragment for each lane in each cycle, so the one-lane slice takes 128
cycles for 128 fragments. When visibility changes at most once in 64 fragments, at
most one change in 128 fragments goes from visible to hidden, and only that change
costs a drain. The slice then delivers 128 of 145 cycles (88% of peak), which
leaves 25 cycles in 128 fragments for misses and bank conflicts above the goal of
75%.

The sustained workload of the interface document sends 2,048 half-quads, and the
terms below are estimates for it.

=====================  ===================================================  ===================
term                   count                                                cycles
=====================  ===================================================  ===================
half-quads             one every two cycles                                 4,096
drains                 16 changes from visible to hidden, 17 cycles each    272
color eviction reads   2 a miss where blend reads every cycle               up to about 190
cold texture misses    25 lines in layer 1, each stalling the texture path  up to about 700
start and end          first cold fill and the last outcome                 about 35
estimate                                                                    77% to 93% of peak
workload run           ``test=workload``                                    80% (run 017)
=====================  ===================================================  ===================

The region is twice the color cache's conflict-free window, so every layer misses
all 64 color lines. The low end of the estimate assumes that no miss overlaps with
other work, and the workload run decides.

Sizing parameter
----------------

``LANES`` sets the number of texture, filter and blend lanes. It was planned at 2
and is set to 1, because the first synthesis came to 104,700 cells at two lanes and
93,039 at one, and one lane comes nearer the planned count (run 001). Peak is
then one fragment a cycle, and a half-quad takes two cycles in the texture path and in
blend. Every other unit is the same at either value. A two-lane slice would reach only
half its peak, because the lookahead check takes one half-quad every two cycles.

The testbench runs at both values: sign-off's bench check builds the slice at one
lane, and the test command runs all twelve runs again on a slice built with two lanes,
where the texture banks read for the second lane and a step with a bank clash splits.

Change against the first architecture
-------------------------------------

In the first architecture ``frag_in`` formed the addresses in one cycle, and a
half-quad entered the depth unit at edge 1 with its outcome at edge 4. The address
stage now has a cycle of its own, and the lookahead check takes two more (store the
entry, then compare and accept), because the first placed run missed the core clock
by 250 ps with the check in one cycle (run 002). A half-quad therefore enters the
depth unit at edge 3, and its outcome comes 3 cycles after entry as planned, 6 after
the link transfer. The drain and the limit of 4 cycles count from entry and do not
change. The design review lists this change with its findings.
