008 Frozen design, stopped in detailed routing
==============================================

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

Detailed route
--------------

The router ran at 14 threads. A first attempt, bounded at three iterations, finished
pin access in about 8 minutes and its first iteration in 45 minutes at 33.8 GB, with
29,495 markers (34,791 in run 007, before the new M2 and M3 adjustments)::

    Viol/Layer     M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl       0      0      0      0    403      0    241      0     32      0     39      0
    EOL             0    944      0    124      0    124      0     22      0     24      0      1
    Metal Spacing  73    474      0    831      0    638      0    145      0    179      0     11
    Recheck        12   6619      0   4388      0   1182      0    207      0     71      0     26
    Short           0   1304     33    353     24    604     38    204      2     88     14     27
    eolKeepOut      0   8610      0    533      0    694      0     94      0     46      0     17

Its second iteration had 21,160 markers at half way after 29 minutes, at 40 GB, and was
stopped so that one iteration would leave time for the sign-off run. The rerun, bounded
at one iteration, repeated the first iteration exactly (29,495 markers) and then went on
to a second one, which had reached half way (21,160 markers, 40 GB) when the run was
stopped for this landing. No routed database, GDS, hand-off view or sign-off result came from this
run.

M2 holds 18,000 of the markers, mostly end-of-line keep-out, rechecks and shorts at the
cells' pins. The router needs more iterations than the session left, at about 50 minutes
each; the next run routes to convergence from this global route, and the hold cells that
the scan hops need (about 4,900 endpoints in run 005) are the first thing to remove from
the crowded rows, by stitching each chain by clock gate.

The figures rest on placement or global-route parasitics and on the typical-only
register-file view, so they are estimates.
