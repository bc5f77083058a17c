# Thunersee-ROP

Thunersee-ROP is one pixel backend slice of a phone GPU, built for ASAP7 at 1.0 GHz.
It takes 2x2 fragment quads from the rasterizer, tests depth with a selective early
test, filters one texture bilinearly, blends into the color buffer, and keeps depth,
color and texture data in three direct-mapped caches that fill from the GPU L2 over
a 256-bit fabric port. A neighboring cluster's 256-bit export bus passes through it
on the fabric clock. The RTL is SystemVerilog, and the flow is the project's own
Yosys and OpenROAD Tcl, one script per stage, driven by make.

![Floorplan of the routed slice, cells coloured by unit](runs/017-layout.png)

The picture shows run 017's routed layout: standard cells coloured by unit, the 20
register files (texture T0 to T7, depth D0 to D7, color C0 to C3) in eight columns, and
the M9 straps as thin lines.

The slice is **signed off**: `make signoff` at commit beca4f5 gives `SIGNOFF PASS`
(29 checks) on run 017's layout, and every own script passes (runs/017). Run 017 laid the
slice out again after the one RTL change since the freeze (commit e9dfd37: after a core
reset, requests of the new core wait until the L2 has answered the old reads). It ran
`make signoff` in a fresh clone with an empty build, pulled forward to the flow of
5d03b44 during its repair, stopped once the hand-off views were built; the views were
committed (beca4f5) and `make signoff` at that commit rebuilt nothing and ran sign-off
and every own script. The table gives every target against run 017's figures.

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup WNS +12.7 ps at SS (func), +156.6 ps at TT, +215.0 ps at FF | runs/017, beca4f5 |
| fabric clock | 800 MHz, asynchronous | setup WNS +73.8 ps at SS (the flow's final report on extracted parasitics) | runs/017 |
| hold | no negative slack at any corner, both modes | +7.6 ps at FF, +13.4 ps at TT, +14.8 ps at SS, in both modes | runs/017 |
| clock slew and port skew | 60 ps at TT; port registers within sign-off's bars | clock slew 44.2 ps at TT; port registers within 31.3 ps (core_clk, against 50 ps) and 28.4 ps (fabric_clk, against 62.5 ps) of their clock's mean | runs/017 |
| slew and capacitance | Liberty's and the SDC's limits | worst slew 0.310 ns at SS against 0.32 ns; worst output 17.5 fF against 23.04 fF | runs/017 |
| sustained throughput | at least 75% of peak | 80% (one lane, misses included) | runs/017 |
| depth hit latency | at most 4 cycles from depth-unit entry | 3 cycles | runs/017 |
| outline | about 1.5:1, 52% starting utilization, fixed at RTL freeze; die at most 35,944 um2 | core 226.8 x 151.2 um, die 231.12 x 155.52 um (35,943.8 um2), 53.0%, 1.50:1 | runs/017 |
| signal and supply layers | signals M1 to M7, power M8 and M9 | routed on M2 to M7 with no router violation, open or short; mesh on M8 and M9, both supply pins | runs/017 |
| static IR drop | 2.5% per rail | VDD 1.57% (11.0 mV), VSS 1.38% (9.69 mV) at 176 mW (estimate: register-file power) | runs/017 |
| DRC | no class beyond a stock block's | none (as sign-off samples the die) | runs/017 |
| Vt mix | SLVT at most 32% of cells | 0.3% (285 of 104,974 cells) | runs/017 |
| withdrawn SRAM shape | no `fakeregfile_128x64` | none in the netlist or the GDS | runs/017 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (record written by the same run) | runs/017 (make signoff, beca4f5) |

Figures that touch the register files rest on their typical-only view and are estimates.
The register files count 7.0 mW each, together 78% of the slice's power, because the
kit's view charges every clock edge whatever the activity.

## Use

You need the machine's EDA image: `signoff` (the project's sign-off command, which the
project needs and does not ship), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and the ASAP7 platform in `$FLOW_HOME`. `make model` also needs
Debian's `rumur`.

| command | what it does |
|---|---|
| `make test` | the test command: lock, design description, all twelve testbench runs, coverage and mutants through `signoff`, then `make test-lanes` (a few minutes) |
| `make test-lanes` | all twelve testbench runs again on the slice built with two lanes (`scripts/bench_lanes.sh`), which sign-off's runs do not build |
| `make place` | synthesis, floorplan, power grid, scan flop swap and placement into `build/rop_slice/` |
| `make early` | `signoff run --early` on the placed database |
| `make check-withdrawn check-floorplan` | the project's own checks on the netlist and the placed database |
| `make model` | the Murphi models of the L2 protocol and the depth pipeline (outside CI, about 6 minutes) |
| `make route` | scan stitching, clock trees, global and detailed routing (about 2 hours at 14 threads) |
| `make gds` | extraction, two rounds of timing repair on the routed layout (each routes the whole die again), other flavours for the last slow pins and slack misses, fill, final views and GDS (about 3.2 hours) |
| `make handoff` | the hand-off views in `build/rop_slice/handoff/` (below) |
| `make signoff` | rebuilds the level to GDS with the repair stage and the hand-off views, runs `signoff run signoff/rop_slice.toml` and every own script (chains, scan shift, reset X on RTL and netlist, Vt mix, withdrawn shape, floorplan, clock skew at port registers, hand-off views), and fails when any fails; `SIGNOFF_ARGS` passes options such as `--record` |

`build/` is best a link to a folder under `/var/cache`. Give `THREADS=14`, as CI does:
placement repeats exactly only at a fixed thread count, and detailed routing peaks at
about 46 GB at 14 threads. CI (`.ci/run`) runs `make test`, the flow through placement,
the early sign-off and the floorplan and withdrawn-shape checks. Its last run on record
(commit eb79c6d) took 1,145 s, inside the 20-minute aim, so nothing was cut from it; a
dry run of commit 62fb036, which added the two-lane runs to `make test`, passed in a
fresh clone with an empty HOME in 1,044 s.

The slice is one flat level, so the flat timing script that a hierarchy needs does not
apply, and sign-off's own timing of the flat layout stands for it.

## Hand-off views

`make handoff` writes the package into `build/rop_slice/handoff/`: the GDS with fill,
the LEF abstract (signal pins, M8 and M9 supply straps as pins, obstructions on M1 to
M9), Liberty timing models of `func` mode at SS and FF, the final netlist with and
without physical-only cells, the SPEF at each corner, self-contained SDC for each mode
and corner, and the pin order (`rop_slice_pins.csv`). The small text views are committed
in `handoff/` (`make handoff-copy`), each naming its generator, and sign-off's `rebuilt`
check holds them equal to the ones just built. `make check-views` checks the abstract's
pins against the layout, reads the models and the constraints in OpenSTA, times a small
top from the models against flat timing, and compares the constraints with sign-off's
worst slacks. The integration notes (`doc/integration.rst`) say what the views leave out.

## Documents

The specification, the interface, the review table, the models, the flow and the
integration notes are in `doc/` (start at `doc/index.rst`). Run records are in `runs/`.

## Open items

No sign-off check and no own script fails on run 017's layout. Open are:

- Repeatability of the flow from the clock trees on: run 017 is one clean pass, and the
  flow was shown to repeat bit for bit only up to the scan stitching (runs 010, 013 and
  014). A clean `make signoff` takes about 5.5 hours at 14 threads.
- Each repair round removes every wire and routes the whole die again (about 80 minutes
  of router time a round), because the router met DRT-1231 on untouched nets when it
  routed only the changed ones (runs/014). A round's slack after routing can therefore
  miss its repair's aim by 15 ps or more (setup -6.7 ps after the first round's routing
  in run 017); the second round and `flow/vt_repair.tcl` mend what is left, and the
  latter fails the build if any miss stays.
- `flow/vt_repair.tcl` aims at 97% of the slew limit and at 2 ps of setup and hold
  slack; these margins are chosen, not measured against sign-off's extraction pin by
  pin. Its setup and hold swaps were tried on run 017's first-round database and on a
  database with many misses (runs/017), and had nothing to do in run 017 itself.
- The repair rounds' electrical repair left two long-wire slews in run 015 and one pin
  over the 97% aim in run 017 (312.5 ps against 320 ps), for a reason not found (its log
  warns that it uses wire-load models, EST-0027); `flow/vt_repair.tcl` mended them.
- The tree stage still buffers slow leaves without regard to port registers and leaves
  the scan chains' ends out of its early-leaf step; the routed repair mends both. A new
  pass from the tree should move that into the tree stage.
- The hold margin at FF is +7.6 ps, inside the repair's 8 ps aim.
- Detailed routing peaks at 45.8 GB at 14 threads on a 47 GB machine, and the repair's
  router at 47.8 GB, which needs a 16 GB swap file as a guard.
- One mutant survives `signoff`'s draw, within its bars (29 of 30 and 20 of 20 caught by
  `make test` at commit 352022d): an inverted clock on the clock gate of texture tag
  entry 9, which writes the entry half a cycle early. No input reaches a difference. A
  tag is written in the cycle after its request, and in that cycle the ports look up
  only the other lines of the requesting step, which with one lane never share its
  entry.
- The new term of `fabric_if`'s request ready (no request while reads from before a core
  reset are unanswered) was not in the mutant draw; the `test=core_reset` run fails on
  the RTL without it (48 mismatches). A near miss that let a new request in one answer
  early would probably pass that run, since the crossing's delay lands the request just
  after the last old answer.
- The protocol model bounds one read a cache (its caches have one entry), so it checks
  that reads from before a core reset do not add to the new core's read, but not the
  four-read shares of `l2_port` themselves; a run holds at most two resets.
- The repair rounds and `flow/vt_repair.tcl` count shift hold by reading the shift
  constraints and then the functional ones again, which may leave shift settings in
  force; in a trial on a database with many misses the stage's hold swaps saw a worst of
  -27.0 ps at a scan input, the shift figure, where functional hold read -16.9 ps
  (runs/017). It errs towards more repair, and sign-off judges each mode alone.
- After a core reset with `core_clk` more than twice as fast as `fabric_clk`,
  `fab_rsp_ready` can rise one edge early, because its FIFO count is not gated by the
  FIFO end's reset; a beat taken then is an old response, which is dropped, so it causes
  no fault. Found by reading the RTL, not by a test.
- Sign-off's bench, coverage and mutant draw build the slice at its built `LANES` (1), so
  the logic that only two lanes elaborate (the texture banks' second-lane reads and
  split steps, the second filter and blend lanes) is checked only by `make test-lanes`,
  which runs the twelve testbench runs at two lanes and judges their pass or fail, with
  no coverage figure and no mutant draw of its own. It judges no figure either: at two
  lanes the workload run prints 88 fragments in 100 cycles, 44% of two-lane peak, as the
  specification (Sizing parameter) expects of a two-lane slice.
- The depth and color caches repeat their line-state and pin logic.
- `flow/vt_repair.tcl` repeats the preamble of the repair rounds and of the common stage
  set-up (reading the views, the database and the timing set-up; 11 and 7 lines).
  Sharing it would change the repair rounds' inputs and so rebuild three hours of
  stages, so it was left.
- Testbench limits: RTL simulation cannot make a synchronizer go metastable, so the
  third read after a core reset is driven by the inputs a late resolution gives; the
  write-back window under traffic never saw a color fill of an early-removed half-quad
  after write-backs had started.
- The hand-off Liberty models give each output only its longest clock-to-output and no
  derate, so hold at five outputs reads 32 to 251 ps better through them than flat
  (run 017's view check; integration notes, Hand-off views).
- Slices cannot abut: the pass-through pins of the two side edges do not line up, so the
  top needs a routing channel between slices (integration notes).

## Release 1.0

Release 1.0 (commit 167f1a5, tag `v1.0`, release run runs/011) went out from run 010's
routed database with `SIGNOFF FAIL` on slack, clocks and electrical, and was not signed
off. Run 012 closed those three misses (runs/012 gives each cause and fix).

## Release 1.1

Release 1.1 is commit 23a842a, tagged `v1.1`, with run 012's routed database and its
hand-off views. Its release run (runs/013, `signoff run --release`) gave
`SIGNOFF PASS` with 30 checks passed and none open, and agreed with run 012's
`make signoff` and with the README of that commit. `make signoff` before it ran on run 012's build,
not from a clean checkout; a clean clone rebuilt synthesis and placement bit for bit
equal to that build, but not the scan stitching (runs/013).

## Release 1.2

Release 1.2 is commit 3069c81, tagged `v1.2`, with run 015's routed database and the
hand-off views of that build, which are committed in `handoff/`. Its release run
(runs/016, `signoff run --release`) gives `SIGNOFF PASS` with 30 checks passed and none
open, and agreed with run 015's `make signoff` and with the README of that commit. Release 1.1
(run 012's layout) is replaced.

Run 017's layout (commit beca4f5, from the RTL of e9dfd37) replaces release 1.2's: its
views are the ones committed in `handoff/`, and the flow no longer rebuilds run 015's
layout. No release run (`signoff run --release`) has judged it yet, and no tag names it.

