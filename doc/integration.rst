Integration notes
=================

``rop_slice`` is one pixel backend slice, and the GPU top places eight of them, one
for each shader cluster. Each slice is a flat hard block on ASAP7 with signals on M1
to M7 and its supply mesh on M8 and M9. Its ports, packet formats and the rules at
each port are given in the Thunersee-ROP interface document (sections Ports to
Resets). The notes below cover what you need to place, connect, power and test the
block at the top.

Ports by edge
-------------

Every port except the clocks, resets and scan ports is registered next to its pin.
External delays count from the mean clock arrival at the block's port registers,
and every minimum delay is 0 ps. The block's constraints assume that a BUFx4 drives
each input and that each output sees 10 fF.

==========  ===================================================  ==============  =====  ===================
edge        ports                                                clock           layer  external delay
==========  ===================================================  ==============  =====  ===================
north       ``frag_valid``, ``frag_data``, ``frag_ready``        ``core_clk``    M5     400 ps in and out
north       ``frag_result_*``                                    ``core_clk``    M5     400 ps out
north       ``core_clk``, ``core_rst_n``                                         M5
south       ``fab_req_*``, ``fab_rsp_*``                         ``fabric_clk``  M5     625 ps in and out
south       ``fabric_clk``, ``fabric_rst_n``                                     M5
west        ``xbus_in``                                          ``fabric_clk``  M4     565 ps in
west        ``scan_en``, ``scan_in``                                             M4
east        ``xbus_out``                                         ``fabric_clk``  M4     500 ps out
east        ``scan_out``                                                         M4
==========  ===================================================  ==============  =====  ===================

The north pins sit on the middle half of that edge, the south pins on its middle
three quarters, and the west and east pins along the whole edge. The LEF of the
hand-off gives their exact positions.

Clocks and resets
-----------------

=================  ===================================================================
pin                requirement
=================  ===================================================================
``core_clk``       1.000 ns in functional mode, 10 ns in scan shift
``fabric_clk``     1.250 ns in functional mode, 10 ns in scan shift, asynchronous to
                   ``core_clk``
``core_rst_n``     active low, asserted asynchronously, at least 3.75 ns low
``fabric_rst_n``   active low, asserted asynchronously, at least 3.75 ns low
=================  ===================================================================

Each reset may be asserted alone, at any time, and the interface document states
what each does. You must reset the L2's end of the fabric port together with
``fabric_rst_n``, so that the L2 drops its unanswered reads and partly received
writes at the same time as the slice. The slice then sends again every write-back
whose acceptance it has not seen and every read without a complete response, so a
write-back may reach the L2 twice with the same data.

Pass-through bus
----------------

``xbus_in`` carries the 256-bit export bus of the neighboring cluster, and
``xbus_out`` drives it on to the next slice. The bus runs on ``fabric_clk`` through
two stages of flops inside the block, so ``xbus_out`` equals ``xbus_in`` exactly two
fabric cycles later. The stages have no reset and no ready. They keep running
through either reset of this slice, and their outputs are unknown for the first two
fabric cycles after power-up. The block's budget lets ``xbus_in`` arrive up to
565 ps after the fabric clock edge and leaves 500 ps outside the block for
``xbus_out`` to reach the next slice.

Power
-----

The block has one supply pair, VDD and VSS, with its pins on the M9 straps. Its
static drop is held to 2.5% of the supply on each rail, counted from the bump pads
down. Drop in the package and bumps comes on top and must be budgeted at the top.
The block's drop is judged with this assumed bump array.

=================  ===================================================================
item               assumption
=================  ===================================================================
VDD bumps          square grid of 40 um pitch
VSS bumps          square grid of 40 um pitch, offset 20 um in x and y from VDD
pad                16 um square
feed               points spread over each pad on the M9 straps of its rail, never on
                   every strap
load               each SRAM at 1.5 mW (an estimate), the logic from the power check
=================  ===================================================================

If the top's bump array is sparser or its pads are fed at one point, the drop inside
the block rises. The specification derives the strap widths and pitches from this
array.

Scan
----

The block has 20 scan chains, chains 0 to 15 on ``core_clk`` and 16 to 19 on
``fabric_clk``. They are stitched by location after placement, 1,206 or 1,207 flops
on each core chain and 866 or 867 on each fabric chain in the frozen design. No chain
mixes clocks, so no lockup latch is needed, and no chain ends on a synchronizer's
first stage. The two reset synchronizers (four flops) are not on any chain.

=========  ===================================================================
mode       setting
=========  ===================================================================
``func``   ``scan_en`` held at 0, ``scan_in`` unused, ``scan_out`` not timed
``shift``  ``scan_en`` held at 1, both clocks at 100 MHz, 3000 ps allowed outside
           the block at each end of every chain
=========  ===================================================================

The clock gates inside the block are transparent while ``scan_en`` is 1. The
RTL ties ``scan_out`` low and the flow connects each to its chain, so the netlist
of the hand-off, not the RTL, gives the chain order.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/rop_slice/handoff/`` from the
final database. Each timing view and its parasitics are written in a session that
loads only its own corner, and without a driving cell on the clock ports.

===============  ==========================  ===========================================
view             file                        content
===============  ==========================  ===========================================
layout           ``rop_slice.gds``           GDS of the block, streamed with the
                                             platform's layer map
abstract         ``rop_slice.lef``           outline, pins, obstructions, supply pins
timing, slow     ``rop_slice_ss.lib``        Liberty at SS, 0.63 V, 100 C
timing, fast     ``rop_slice_ff.lib``        Liberty at FF, 0.77 V, 0 C
netlist          ``rop_slice.v``             final gate-level netlist with scan
parasitics       ``rop_slice_ss.spef``,      extracted parasitics of the final layout
                 ``rop_slice_ff.spef``
constraints      ``rop_slice_func.sdc``,     block constraints for each mode, as read
                 ``rop_slice_shift.sdc``     after the clock tree
pin order        ``rop_slice.pins``          each pin with its edge, layer and position
===============  ==========================  ===========================================

The outline is fixed: a core of 226.8 x 151.2 um inside a die of 231.12 x 155.52 um
(35,943.8 um2). The block is not signed off, so the views of the current run are for
floorplanning the top and must not be taken as final timing.
