004 Back end, first pass
========================

This run took the placed checkpoint of run 002 (commit ab27487, two lanes, 108,428 cells,
20 register files, core_clk WNS -250.6 ps) through scan stitching and the clock trees, with
6 threads in ``build/backend``. It tried the back-end scripts while the RTL timing fix of run
003 was under way, so its timing figures are those of the failing two-lane netlist. Global
routing was stopped after 50 minutes (19 of them in pin access) without an overflow figure,
so detailed routing, the GDS, the hand-off views and the final timing were not reached.

Scan stitching
--------------

``flow/scan_stitch.tcl`` stitched 23,442 scan flops into 20 chains in 190 s. Chains 0 to 15 hold
1,248 or 1,249 ``core_clk`` flops and chains 16 to 19 hold 866 or 867 ``fabric_clk`` flops. The
four reset synchronizer flops (``DFFASRHQNx1``) are left out and listed in
``reports/scan_chains.rpt``. No chain ends on a synchronizer's first stage.

The router later reported the scan enable as one net::

    [WARNING DRT-0120] Large net scan_en has 23592 pins which may impact routing performance.

``repair_design`` leaves a net under case analysis alone, and ``scan_en`` is held at 0 in the
functional constraints. Global routing then printed nothing for 25 minutes after its own warning
on the same net (``GRT-0281 Net scan_en has a large fanout of 23592 terminals``) and was
stopped. The stitching stage now lifts that case analysis for its repair, so the next pass
buffers the net. That change has not been run yet.

Clock trees
-----------

The trees use ``BUFx12_ASAP7_75t_L`` with clock wires estimated on M5. The register files' clock
pins were taken off before the tree was built and hung on the nearest register leaf afterwards.
Figures are from placement parasitics in the CTS stage log.

==========  ======  ============  ===============  =========
clock       corner  mean latency  range            skew
==========  ======  ============  ===============  =========
core_clk    ss      408.2 ps      358.9-466.4 ps   107.5 ps
core_clk    ff      243.9 ps      215.0-281.3 ps   66.3 ps
fabric_clk  ss      301.3 ps      277.5-347.5 ps   70.0 ps
fabric_clk  ff      186.5 ps      166.5-232.1 ps   65.6 ps
==========  ======  ============  ===============  =========

``scripts/check_clock_skew.tcl`` on ``cts.odb`` found the core port registers within 12.6 ps of
their mean (PASS) and the fabric port registers up to 46.0 ps late (FAIL against 30 ps). The
latest are the first pass-through stage (``u_xbus_pipe.west_stage``) at the west edge, farthest
from the fabric clock pin on the south edge.

Setup repair after the tree ran for 25 minutes on all 3,694 failing endpoints without a result,
and again for 11 minutes on the worst 5% with an iteration bound. Both runs were stopped, and
this pass repairs hold only. The worst paths run from ``depth_flush_busy`` into
``u_frag_in.address_hq`` through about 25 cells, so they need a change in the RTL.

Hold repair inserted 16,200 buffers in the functional mode and 848 on the scan inputs in the
shift mode. It stopped short of the functional margin::

    final |  0 | 16200 | 0 | +5.2% | -90.636 | -24870.355 | u_tex_cache.gen_bank[0].u_bank.u_macro/raddr_in[3]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

==================  ================  ================
figure              placed            after the tree
==================  ================  ================
setup WNS, ss       -250.6 ps         -299.7 ps
hold WNS, ff        (ideal clocks)    -90.6 ps
==================  ================  ================

The design holds 137,000 instances after the tree, taps included.

Not run or unchecked
--------------------

Detailed routing, fill, the GDS, the hand-off views, the extracted timing and the scan shift
simulation of the routed netlist are not yet run on this design. On a 46,000-cell stand-in with
the same ports and macros, the stitching, the tree, the shift simulation of the stitched netlist,
the GDS stream-out of the placed layout and the pin table were run. The detailed routing, timing
model and final report scripts have not run at all.
