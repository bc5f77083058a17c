014 Clean rebuild: make signoff from a fresh clone (stopped in the repair)
==========================================================================

``make -j3 signoff THREADS=14 SIGNOFF_ARGS="--record -j 10"`` ran in a fresh clone of
commit dd772d8 with an empty ``build/``: the frozen RTL (3fe37e6), the flow with the scan
stitching that sorts by name (070fc22) and the own scripts run beside sign-off (dd772d8).
Nothing was taken from an earlier build.

Stages to the routed layout
---------------------------

The stages up to detailed placement came out bit for bit equal to run 010's (SHA-256 of
``detail_place.odb``), and the scan stitching equal to the two trial runs of commit 070fc22
(``scan_stitch.odb``), so the stitching now repeats. From the stitching on, the layout is a
new one: 20 chains with 1,691 hops between clock nets and 67.8 mm of chain wire.

=================  ========  ============================================
stage              seconds   result
=================  ========  ============================================
synth                   70   same netlist as run 010
floorplan, pdn         109
scan, placement        854   global placement 742 s
scan_stitch            107   1,691 hops, 67,841 um
cts                    473   after the tree: setup -1.4 ps, hold +5.6 ps
global_route           942   setup -3.5 ps, hold -13.8 ps (estimated)
detail_route         4,321   markers 31,033, 3,078, 1,769, 24, 2, 2, 6, 0
extract                 36
=================  ========  ============================================

First trial of the repair: DRT-1231
-----------------------------------

The first repair round (``eco_1``) started from setup +22.0 ps, hold -13.8 ps, 48 clock
pins over 50 ps, 4 slew or capacitance misses and one port register over 40 ps (the same
chain head as in run 012, +48.4 ps), inserted its cells and removed the wires of 509 nets.
About 45 minutes into the round, in its router's third iteration, the router stopped::

    [ERROR DRT-1231] Pin texture_req_addr\[1\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 249 DRT-1231

The round had not changed that flop. The first reading was that a cell placed beside it
had taken the pin's access point, so commit 48d45c4 removes the wires of the signal nets
of every new or resized cell's row neighbours (within 0.5 um) as well, so that those nets
get new access points, and if the router still stops with DRT-1231, removes the named
pins' nets' wires and routes again (at most three attempts). Clock nets keep their wires.
The new steps were tried on this routed database with stand-in changes and a stand-in
router before the run. The clone was brought to 48d45c4 and ``make signoff`` ran again;
the stages before the repair kept their content stamps and were not rebuilt.

Second trial of the repair: three attempts
------------------------------------------

With the neighbours' nets, the round removed the wires of 1,771 nets (509 changed, the
rest beside 257 new or resized cells). The neighbour rule did not reach the pin of the
first trial: 36 minutes into the router the same error came back, and the round removed
that net's wires (``net15108``) and routed again. The second attempt stopped in its
third iteration on another net that the round had not touched::

    eco: 1771 nets to route again (509 changed, the rest beside 257 new or resized cells)
    [INFO DRT-0199]   Number of violations = 5194.
    [INFO DRT-0199]   Number of violations = 1044.
    [ERROR DRT-1231] Pin texture_req_addr\[1\]$_DFF_P_/SE does not have access point
    eco: routing again without the wires of net15108
    [INFO DRT-0199]   Number of violations = 6234.
    [INFO DRT-0199]   Number of violations = 2067.
    [ERROR DRT-1231] Pin u_l2_port.u_request_fifo.u_write_pointer.binary\[1\]$_SDFFE_PN0P_/D does not have access point
    eco: routing again without the wires of _025321_

The third attempt was stopped ten minutes in, at 5.3 hours of the session, because it
could not have reached the views and sign-off before the session's end.

Layout
------

.. image:: 014-layout.png

The routed layout before the repair (``route.odb``, written as DEF for the picture), by
``scripts/layout_picture.py``: standard cells coloured by unit, the register files
marked, the M9 straps as thin lines. Placement equals run 010's, so the picture differs
from run 012's only in the tree and the wires. Detailed routing left 0 markers, 859.5 mm
of wire, and peaked at 44.7 GB.

Worst paths were not reported for this layout beyond the repair round's own summary on
extracted wires (setup +22.0 ps at SS, hold -13.8 ps at FF in both modes).

Cause, as far as it was read
----------------------------

The row-neighbour rule of commit 48d45c4 did not cover the first pin, since the same
error came back. The likely cause, read from the logs and not from the router's source:
the router of a repair round computes access points only for the pins of nets without
wires (3,539 pins in run 012's first round) and takes the other nets' access from their
wires, so a routed net that it rips up around a marker can need an access point that
was never computed. Each attempt finds one such pin about 40 minutes in, so removing
nets one at a time does not converge in time. Not yet tried: removing every signal
net's wires and keeping the guides, which the sign-off command's notes on closing
(asap7) report as routing clean in 20 minutes on a smaller block.

Not done
--------

- The repair, the final database, the hand-off views and sign-off of this layout: the
  session's time ran out with the repair's router in its third attempt. No figure of
  this layout after the repair exists, and the signed layout stays run 012's.
- Committed hand-off views are run 012's. Sign-off's ``rebuilt`` check compares them
  with the views that the build makes, so a clean rebuild fails it until the views of
  the rebuilt layout are committed, and only a second clean rebuild at that commit can
  then give ``SIGNOFF PASS`` from a clean checkout. The flow now repeats exactly, so that
  second rebuild should give the same views.
