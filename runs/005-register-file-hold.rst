005 Register-file hold after the clock tree
==========================================

This run repeated the clock-tree stage on the scan-stitched database of the one-lane placement
(run 003, core WNS +17.5 ps placed), with 4 threads in ``build/holdfix``. The first pass of that
stage left hold at FF 86.4 ps short after 15,483 hold buffers, worst at the address inputs of the
texture cache's register files. The run changes where the register files take their clock and
leaves everything else in the stage as it was.

Cause
-----

Every input of ``fakeregfile_64x64`` has a hold constraint of 0.050 ns (``hold_rising``, flat
over both slews), and its clock pins ``rclk`` and ``wclk`` load 0.025 pF each. The stage hung
both pins of a register file on the nearest flop leaf of the register tree, so a leaf that the
tree builder had sized for about 12 flops took another 50 fF. The nearest leaf was measured from
the west edge of the macro, but the mirrored (``MY``) register files have their pins on the east
edge, 8.4 um further on. Banks 3 and 4 of the texture cache shared one leaf (100 fF).

The worst path at FF runs from ``u_tex_cache.bank_address[6]`` through one inverter to
``u_tex_cache.gen_bank[1].u_bank.u_macro/raddr_in[0]``. The launching flop sits on a leaf of the
gated ``tag_clk`` subtree (its place was not measured). Its clock
arrives 111 ps before that of the register file, whose leaf ``clkbuf_leaf_68_core_clk_regs``
drives 62 fF with a 76.8 ps slew::

    264.2 ^ u_tex_cache.bank_address[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    331.9   data arrival time
    375.3 ^ u_tex_cache.gen_bank[1].u_bank.u_macro/rclk (fakeregfile_64x64)
      8.0  383.3   clock uncertainty
     50.0  433.3   library hold time
   -101.3   slack (VIOLATED)

The 10% derate on the register files (``set_timing_derate -cell_delay``) applies to their read
clock-to-output arcs only, so the 50 ps check is not derated and plays no part in this miss.
The two trees of ``core_clk`` (the clock gates and the registers) part at the port, so the
clock reconvergence pessimism credit is 0 and the 5% OCV derate falls on the whole latency of
both paths.

Fix
---

``flow/cts.tcl`` now gives each register file a ``BUFx12`` of its own beside its clock pins,
driving only ``rclk`` and ``wclk``. The buffer is fed from the net above the leaf nearest to the
pins, measured from the pins' real position, so the register file is clocked about as late as
the flops of that leaf and the leaf keeps its own load. Detailed placement legalizes the 20
buffers with the hold buffers.

Results
-------

The stage's own figures come from its log. The other figures come from a separate session that
read only the functional constraints, with clock wires estimated on M5 as in the stage, on both
databases (``cts.odb`` of the first pass, and of this run). The path excerpts come from a
session with the platform's clock wire estimate, which puts hold at FF 12 to 17 ps lower.
The stage's last report reads the functional constraints over the shift ones, so the
shift budget of ``scan_in`` (3000 ps) stays in the session. Its setup figure (-2316.9 ps) comes from that and does not stand.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - this run
   * - core_clk skew over the registers, SS / FF (stage log)
     - 78.0 / 55.2 ps
     - 60.3 / 43.2 ps
   * - core_clk latency mean, SS / FF (stage log)
     - 388.8 / 235.0 ps
     - 388.8 / 235.0 ps
   * - fabric_clk skew, SS / FF (stage log)
     - 35.3 / 35.4 ps
     - 35.3 / 35.4 ps
   * - hold WNS at FF before repair (stage log)
     - -111.2 ps
     - -84.0 ps
   * - hold endpoints failing before repair (stage log)
     - 13,265
     - 12,987
   * - hold buffers, functional / shift (stage log)
     - 15,483 / 737
     - 14,814 / 731
   * - hold WNS / TNS at FF after repair (stage log)
     - -86.4 ps / -21.3 ns
     - -52.0 ps / -17.6 ns
   * - hold WNS / TNS at FF (separate session)
     - -89.5 ps / -16.7 ns
     - -54.4 ps / -13.0 ns
   * - hold WNS / TNS at SS (separate session)
     - -74.2 ps / -2.8 ns
     - -30.3 ps / -1.5 ns
   * - setup WNS / TNS at SS (separate session)
     - -98.3 ps / -0.33 ns
     - -98.3 ps / -0.30 ns
   * - setup WNS / TNS at FF (separate session)
     - +325.4 ps / 0
     - +325.4 ps / 0
   * - stage time at 4 threads
     - 1,017 s (6 threads)
     - 901 s

The worst register-file input now gains 33 ps, and its clock arrives 50 ps earlier than before::

    243.5 ^ u_tex_cache.bank_address[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    284.7 ^ clkbuf_macro_u_tex_cache_gen_bank_3_u_bank_u_macro/A (BUFx12_ASAP7_75t_L)
    325.8 ^ u_tex_cache.gen_bank[3].u_bank.u_macro/rclk (fakeregfile_64x64)
    -68.6   slack (VIOLATED)

The register files' paths keep setup margin at SS: +145.3 ps into them and +398.5 ps out of them.

Open
----

Hold still fails after repair, and the fix removed only 675 of the 16,220 hold buffers, so most of them
serve flop-to-flop paths and not the register files. The register file's clock still arrives
about 80 ps after the gated ``tag_clk`` flops that drive its address, because the net above the
leaf runs 28 ps of wire to the new buffer and the buffer takes 36 ps with its 50 fF. Repair added
only two buffers on that path, although it has setup margin. Neither was traced further in this
run. The next steps are to feed the buffer one level higher (or with ``insert_buffer
-load_pins`` and a delay cell set by the measured arrival), to let repair use the HB delay cells
that ``*xp*`` bars, and to look at the split of ``core_clk`` at the port, which denies the trees
any common path.

The setup figures in the table rest on the typical-only register-file view and on placement
parasitics, so they are estimates. Global routing, the shift-mode hold after this change in a
separate session and the port skew check were not run on this database.
