002 First placement
===================

The flow ran from synthesis to detailed placement on the full design with two lanes
(commit ab27487), at the real clock, with scan flops swapped in, 5% OCV, the 30 ps and
25 ps setup uncertainties and ideal clocks. The core came out at 236.7 x 157.7 um, 52.3%
utilization and an aspect ratio of 1.50.

Worst paths at the slow corner, from ``build/rop_slice/reports/placed_timing.rpt``::

  Startpoint: depth_flush_busy$_SDFFE_PP0P_
  Endpoint: u_frag_in.address_hq[200]$_DFFE_PP_
    402.2 ^ place17283/Y (BUFx3_ASAP7_75t_L)      fanout 26 after 83
    853.7 ^ _141097_/Y (OA211x2_ASAP7_75t_L)      tag compare and accept
   1186.8 ^ u_frag_in.address_hq[200]$_DFFE_PP_/D
  -250.6   slack (VIOLATED)

  Startpoint: u_l2_port.gen_slot[1].lower_half[250]$_DFF_P_   (core_clk)
  Endpoint: fab_req_data[250]$_DFF_P_                         (fabric_clk)
  -31.1   slack (VIOLATED)

Failing core endpoints by group: ``u_depth_cache.line_tag`` 1,664 (-178 ps),
``u_depth_cache.pin_count`` 384 (-218), ``u_frag_in.spare_data`` 237 (-243),
``u_frag_in.address_hq`` 201 (-251), ``u_frag_in.check_hq`` 183 (-171), then texture
requests (-111) and the blend product (-83). The depth SRAM read address met with
265 ps to spare (R9).

Cause. The lookahead check read the tag through a mux whose select, the flush state, had
a fanout of over a hundred, compared it, decided acceptance and then enabled 271-bit
registers in ``frag_in``, all in one cycle. The fabric miss was a crossing that the
constraints did not bound: the fabric side reads a write-back beat straight from the
core's replay row.

Fix. The check now takes two cycles, one to read the entry into registers and one to
compare and accept, which the one-lane slice can afford (one half-quad every two
cycles), and the flush scan has its own lookup. The replay rows are bounded like FIFO
words. The texture request and the blend product are restructured in their units.

Not checked here: hold repair, clock trees and routing.
