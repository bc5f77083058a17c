006 Global route of the one-lane design
=======================================

The back-end stages ran on the placement of run 003 (commit c98ba1c RTL) in
``build/rop_slice`` at six threads, from scan stitching to global routing.

Scan stitching took 226 s and buffered the scan enable (901 buffers in 10 nets), so the
router no longer warned of a 23,592-pin net. The clock trees took 1,017 s:

==========  ======  ============  ===============  =========
clock       corner  mean latency  range            skew
==========  ======  ============  ===============  =========
core_clk    ss      388.8 ps      355.7-433.7 ps   78.0 ps
core_clk    ff      235.0 ps      211.0-266.2 ps   55.2 ps
fabric_clk  ss      286.7 ps      270.1-305.4 ps   35.3 ps
fabric_clk  ff      169.7 ps      159.2-194.6 ps   35.4 ps
==========  ======  ============  ===============  =========

Hold repair after the tree inserted 15,483 buffers and stopped short::

    final | 3 | 15483 | 0 | +5.3% | -86.434 | -21288.352 | u_tex_cache.gen_bank[4].u_bank.u_macro/raddr_in[3]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global routing finished pin access in 18 minutes, routed without its congestion error,
so no overflow remained, and found no antenna violation::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

With global-route parasitics the hold repair then started from a worse figure and made no
progress in ten minutes, so the run was stopped there::

    Found 5394 endpoints with hold violations.
    0 | 0 | 0 | 0 | +0.0% | -125.599 | -32969.434 | u_tex_cache.gen_bank[4].u_bank.u_macro/raddr_in[3]

Cause, as far as read: the worst hold paths end at the register files' address and
enable pins, whose hold constraint and 10% derate the repair cannot meet with the
buffers it may use near the macros' west pin edges. Run 005 follows the cause.

Not reached: detailed routing, fill, GDS, hand-off views, extracted timing, the scan
shift simulation of the routed netlist and the full sign-off run.
