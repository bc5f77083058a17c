007 First full pass, stopped in detailed routing
================================================

This run took the clock-tree database of run 005 (RTL of commit c98ba1c, placement of
run 003) through global and detailed routing at 8 threads, in ``build/pass1``, to find
every class of violation before the RTL freeze. Hold repair was left out of the global
route stage to reach detailed routing sooner. The run was stopped in the router's second
iteration, so it reached no GDS and no sign-off check.

Global route
------------

Global routing finished without overflow after 20 minutes of pin access. With
global-route parasitics at SS, setup failed on 201 endpoints (-202.5 ps, TNS -5.65 ns)
and hold at FF on 1,472 (-50.8 ps), because no stage repaired setup after the tree. The
worst setup path is a clock-gate enable whose launching register sits behind the same
gate, so the gate takes its clock about 190 ps before that register::

    451.0 ^ blend_line_index[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   1320.1 ^ _159013_/Y (AO21x1_ASAP7_75t_L)          slew 298.4 ps, 23.3 fF
   1354.6 ^ u_blend_unit.u_request_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
   1255.2 ^ u_blend_unit.u_request_gate.u_icg/CLK
   -107.5   library setup time
   -202.5   slack (VIOLATED)

The next paths run from ``u_depth_unit.test3_from_history1`` to ``depth_write_data``
(-98.3 ps), with an AO21x1 at 289 ps of slew on the way. Both have weak cells that
setup repair would size.

Detailed route
--------------

The router repeated pin access (12 minutes) and finished its first iteration after
75 minutes at 35.3 GB, with 34,791 markers, 21,000 of them on M2::

    Viol/Layer     M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl       0      0      0      0    414      0    266      0     35      0     39      0
    EOL             0   1349      0    231      0    185      0     16      0     24      0      1
    Metal Spacing  77    648      0   1110      0    651      0    134      0    368      0     10
    Recheck        44   7212      0   4576      0   1070      0    374      0    268      0    105
    Short           0   2318    108    728     32    600     26    162      5    121     16     23
    eolKeepOut      0   9582      0    815      0    920      0     69      0     46      0     13

The second iteration covered 10% in 8 minutes, the pace of the first, so at 64
iterations the router would not finish within the session, and the run was stopped.
Its first call also stopped at once on a deprecated layer flag (DRT-0509).

Fixes that followed
-------------------

.. list-table::
   :header-rows: 1

   * - finding
     - change
   * - no setup repair after the tree
     - ``repair_timing -setup`` in the clock-tree stage and again with global-route
       parasitics, before hold repair
   * - pin access run twice
     - the global route stage no longer calls ``pin_access``
   * - M2 crowding in detailed routing
     - global-route adjustment 0.60 on M2 and 0.45 on M3 (was 0.45 and 0.35)
   * - router run time
     - six iterations at most, markers left counted and listed
   * - DRT-0509
     - layers from ``set_routing_layers`` alone

Not reached: hold repair with global-route parasitics, the end of detailed routing,
fill, GDS, hand-off views and every sign-off check that needs a routed database. The
figures rest on the typical-only register-file view and are estimates.
