003 Placement with one lane and the two-cycle check
===================================================

The flow ran from synthesis to detailed placement at commit c98ba1c, with one lane,
the two-cycle lookahead check and the restructured texture request and blend product
(runs 001 and 002 give the causes). Settings are as in run 002: the real clocks,
scan flops swapped in, 5% OCV, the setup uncertainties and ideal clocks, with
placement parasitics.

.. image:: 003-placement.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - run 002 (two lanes)
     - run 003 (one lane)
   * - synthesized cells
     - 104,700
     - 94,708
   * - placed cells
     - 108,428
     - 95,259
   * - core (um)
     - 236.7 x 157.7
     - 226.8 x 151.2
   * - utilization, aspect
     - 52.3%, 1.50
     - 52.7%, 1.50
   * - core_clk WNS, failing endpoints
     - -250.6 ps, 3,112
     - +17.5 ps, 0
   * - fabric_clk WNS
     - -31.1 ps
     - +297.6 ps
   * - depth tag to SRAM read address (R9)
     - +265.0 ps
     - +332.7 ps
   * - worst hold, FF, ideal clocks
     - -13.2 ps
     - -16.3 ps
   * - SLVT share
     - 0%
     - 0%

The worst core path now runs from the check slot select in ``frag_in`` through the
column add of the line address into the depth cache's stored tag register::

  Startpoint: u_frag_in.slot_check$_SDFF_PP0_
  Endpoint: u_depth_cache.check_tag[10]$_DFFE_PP_
    923.8   data arrival time
    941.3   data required time
     17.5   slack (MET)

Hold misses are on register-file inputs (``u_tex_cache.gen_bank[0].u_bank.u_macro``,
-16.3 ps) and on pass-through inputs (-0.3 ps). Hold repair runs after the clock tree,
so they are expected here.

Stage times at six threads: synthesis 102 s, floorplan 37 s, power grid 138 s, scan
swap 36 s, global placement 1,510 s, repair 191 s, detailed placement 45 s, report
83 s. Global placement is most of the run.

Not checked here: clock trees, hold repair, routing and the shift mode's timing.
