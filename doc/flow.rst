Implementation flow
===================

The slice is implemented flat with Yosys and OpenROAD. Each stage is one Tcl script under
``flow/`` that reads the previous stage's checkpoint from ``build/rop_slice/`` and writes its own.
Settings are kept by stage in ``flow/settings.tcl``, and the constraints by mode in
``constraints/``.

Running the flow
----------------

``make place`` runs every stage through detailed placement and prints the placed timing summary.
``make synth`` or ``make floorplan`` stop earlier. Each stage is rerun only when the content of one
of its inputs changes (its script, the shared set-up, the constraints, the previous checkpoint),
because make follows a stamp per stage that holds the hash of those inputs. You can point the flow
at another folder with ``BUILD=build/NAME`` and at another design description with
``DESIGN_JSON=FILE``. Logs are in ``logs/``, and reports and stage times in ``reports/``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Writes
   * - technology set-up
     - ``tech.tcl``
     - ``tech.tcl`` (LEF and Liberty lists at SS, TT and FF)
   * - synthesis
     - ``synth.tcl``
     - ``synth.v``, ``reports/synth_cells.rpt``
   * - floorplan
     - ``floorplan.tcl``, ``pins.tcl``
     - ``floorplan.odb``
   * - power grid
     - ``pdn.tcl``
     - ``pdn.odb``
   * - scan flop swap
     - ``scan.tcl``
     - ``scan.odb``
   * - global placement
     - ``global_place.tcl``
     - ``global_place.odb``
   * - electrical repair
     - ``repair.tcl``
     - ``repair.odb``
   * - detailed placement
     - ``detail_place.tcl``
     - ``detail_place.odb``
   * - placed timing
     - ``report.tcl``
     - ``reports/placed_timing.rpt``, ``reports/placed_summary.rpt``

The technology set-up lists the register files that the kit ships and removes the withdrawn
``fakeregfile_128x64`` from the lists, so no later stage can read it. The flavours are LVT, RVT and
SLVT, with LVT first. Synthesis maps to LVT at the slow corner, with ``DFFHQx4`` left out because it
has no scan twin. Later stages may use all three flavours.

Floorplan
---------

The core area is the synthesized cell area plus the 20 macros, divided by the utilization of 52%.
Its height is the square root of the area over the aspect ratio of 1.5, rounded to 2.16 um (eight
rows), and its width is 1.5 times the height, rounded to 0.432 um (whole sites and M5 tracks). The
floorplan script prints both.

The banks are placed by query, in four groups from west to east:

.. list-table::
   :header-rows: 1

   * - Group
     - West stack (MY, pins east)
     - East stack (R0, pins west)
   * - texture
     - T0, T1, T2
     - T3, T4, T5
   * - pairs
     - T6 (south), D6 (north)
     - T7 (south), D7 (north)
   * - depth
     - D0, D1, D2
     - D3, D4, D5
   * - color
     - C0, C1
     - C2, C3

Each group has a channel of logic between its facing pin edges. The texture and depth pairs share
one group, because a fifth group would leave too little width for the channels. Channels take
twice the width of the logic regions between two groups' backs and beside the core edges, so no
two stacks stand back to back. Every stack is centred vertically and holds three macros at most.
Rows stop 1.08 um short of every macro edge.

Pins are placed by interface: the fragment link, result, ``core_clk`` and ``core_rst_n`` on the
middle half of the north edge, the fabric port, ``fabric_clk`` and ``fabric_rst_n`` on the middle
three quarters of the south edge, ``xbus_in``, ``scan_in`` and ``scan_en`` on the west edge, and
``xbus_out`` and ``scan_out`` on the east edge. North and south pins are on M5, east and west pins
on M4.

Power grid
----------

M1 and M2 rails follow the rows and reach M5 straps (0.12 um every 5.4 um). The M5 straps climb to
M8 straps (1.6 um every 21.6 um for each rail), which cross M9 straps (1.6 um every 10.8 um for
each rail). The M9 straps are the block's supply pins. Over each macro, M5 straps every 2.16 um
cross its M4 supply pins and climb to M8, and an extra M9 pair gives its column stacks from both
rails. The pitches are derived in the specification (Power grid). Signals are routed on M2 to M7.

Scan
----

Every ``DFFHQN`` flop is replaced by the ``SDFH`` of the same size and flavour, with ``SE`` on
``scan_en``. Until the chains are stitched, each ``SI`` reads its own flop's output. The reset
synchronizers (``DFFASRHQN``) have no scan twin and stay out of the chains.

Constraints
-----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``fabric_clk``
     - ``scan_en``
   * - ``func``
     - 1000 ps
     - 1250 ps
     - 0
   * - ``shift``
     - 10000 ps
     - 10000 ps
     - 1

Setup uncertainty is 30 ps on ``core_clk`` and 25 ps on ``fabric_clk``, and hold uncertainty 8 ps
on both. Cells and nets are derated by 5% early and late, and the register files by 10% because
only their typical view exists. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output
sees 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``frag_*``
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - ``fab_*``
     - ``fabric_clk``
     - 625 ps
     - 625 ps
   * - ``xbus_in``, ``xbus_out``
     - ``fabric_clk``
     - 565 ps
     - 500 ps
   * - ``scan_in``, ``scan_out`` (``shift`` only)
     - chains 0 to 15 ``core_clk``, 16 to 19 ``fabric_clk``
     - 3000 ps
     - 3000 ps

Budgets count from the mean clock arrival at the registers, and minimum delays are 0 ps. Both
modes give the functional ports the same budgets. In ``func`` the scan ports have no budget,
because ``scan_en`` is held low. Each reset pin, each FIFO word and each path into a
synchronizer's first stage is bounded to 1000 ps with ``-ignore_clock_latency`` and has no hold
check. No clock groups are set.

Checks
------

``make check-withdrawn`` fails if ``fakeregfile_128x64`` is named in the netlist or the placed
database (it also reads a GDS). ``make check-floorplan`` holds the floorplan and placed databases
to the targets above: utilization within 2 points of 52% at the floorplan, aspect within 0.05 of
1.5, no cell inside a macro keep-out, pins on their interface's edge, every pin edge facing a
channel and no back facing another back, columns of three macros at most, signal pins on M7 or
below with supply straps on M8 and M9, and every flop but the reset synchronizers swapped for
scan. Scan chains are not checked until they are stitched. ``make place`` itself stops on a
constraint that matches nothing, an unconstrained endpoint, a macro outside the core, an illegal
placement or an unconnected supply pin.
