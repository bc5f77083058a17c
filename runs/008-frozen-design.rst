008 Frozen design through global routing
========================================

The flow ran on the frozen RTL (commit 3fe37e6) with the outline fixed at commit
3f9ea0c, the supply mesh drawn to the specification's pitches and the back-end changes
that runs 005 and 007 called for. Placement ran at 4 threads, scan stitching, the clock
trees and global routing at 6, in ``build/rop_slice``.

Placement
---------

Synthesis gave 94,556 cells (13,387.5 um2 of cells and 4,681.6 um2 of register files),
and the fixed core of 226.8 x 151.2 um holds them at 52.7%. With ideal clocks and
placement parasitics at SS, the worst core path has +42.8 ps and the worst fabric path
+277.0 ps, and the depth tag to SRAM read address has +354.0 ps (R9). The early
sign-off run on the placed database passes lock, placement, exceptions, constrained
and sdc. The floorplan, chain and withdrawn-shape checks pass.

The new first stages that sample each reset pin have no clocked start, so the flow's
report first stopped on four unconstrained endpoints. Sign-off's constrained check
notes them as timed by ``set_max_delay`` alone and passes, and the report now does the
same (run 007 lists the other flow changes).

Clock trees
-----------

The stage took 924 s. It delayed 48 of 151 gated trees, which arrived early, by one buffer each, moved each
register file's clock buffer to the level that clocks it about 10 ps ahead of its
driving flops, and repaired setup, then hold in both modes, with HB delay cells.

==========  ======  ============  ===============  =========
clock       corner  mean latency  range            skew
==========  ======  ============  ===============  =========
core_clk    ss      388.5 ps      367.3-424.3 ps   56.9 ps
core_clk    ff      234.1 ps      219.8-253.4 ps   33.6 ps
fabric_clk  ss      294.9 ps      275.0-308.3 ps   33.3 ps
fabric_clk  ff      173.9 ps      161.0-186.3 ps   25.3 ps
==========  ======  ============  ===============  =========

``make check-cts-skew`` puts every port register within 23.1 ps of its clock's mean
arrival (``xbus_out[159]``, fabric, SS), against 30 ps.

Global route
------------

Global routing took 1,248 s with the new M2 and M3 adjustments, had no overflow and
found no antenna violation. Setup repair with global-route parasitics started from
-160.5 ps on 477 endpoints and ended with all met; hold repair started from -25.2 ps on
1,230 endpoints, mostly scan inputs, and ended at +10.0 ps.

.. list-table::
   :header-rows: 1

   * - figure (SS setup, FF hold)
     - run 006 / 007 (c98ba1c RTL)
     - this run (frozen RTL)
   * - setup WNS after the tree
     - -98.3 ps (no repair)
     - -1.0 ps after repair
   * - hold WNS after the tree and repair
     - -52.0 ps
     - +2.8 ps
   * - hold cells after the tree, both modes
     - 15,545
     - 11,541
   * - setup WNS / TNS after global route
     - -202.5 ps / -5.65 ns (no repair)
     - +0.2 ps / 0
   * - hold WNS after global route
     - -125.6 ps (run 006)
     - +8.3 ps
   * - overflow, antenna
     - none, none
     - none, none

The figures rest on placement or global-route parasitics and on the typical-only
register-file view, so they are estimates. Detailed routing, fill, GDS, hand-off views,
extracted timing and the full sign-off run follow in this run's next stages.
