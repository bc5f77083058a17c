# Thunersee-ROP

Thunersee-ROP is one pixel backend slice of a phone GPU, built for ASAP7 at 1.0 GHz.
It takes 2x2 fragment quads from the rasterizer, tests depth with a selective early
test, filters one texture bilinearly, blends into the color buffer, and keeps depth,
color and texture data in three direct-mapped caches that fill from the GPU L2 over
a 256-bit fabric port. A neighboring cluster's 256-bit export bus passes through it
on the fabric clock. The RTL is SystemVerilog, and the flow is the project's own
Yosys and OpenROAD Tcl, one script per stage, driven by make.

![Floorplan of the routed slice, cells coloured by unit](runs/015-layout.png)

The picture shows run 015's routed layout: standard cells coloured by unit, the 20
register files (texture T0 to T7, depth D0 to D7, color C0 to C3) in eight columns, and
the M9 straps as thin lines.

The slice is **signed off**: release 1.2 (runs/016, `signoff run --release`) gives
`SIGNOFF PASS` on run 015's layout, and `make signoff` on that layout passed every own
script. The RTL is frozen (commit 3fe37e6) and the outline is fixed from its synthesis.
Run 015's layout came from `make signoff` in a clone that was first made clean at commit
dd772d8 and then brought to commit a339262, each time rebuilding only the stages whose
inputs had changed in content: placement, stitching, clock trees and routing at dd772d8
(runs/014), the two repair rounds, which now route the whole die, at 27f983d, and the new
faster-flavour step for the last two slow pins, the views and sign-off at a339262
(runs/015). That run failed only sign-off's `rebuilt` check, because the committed views
were still run 012's; its views were then committed (3069c81) and the release run judged
the same build. One `make signoff` from a clean checkout at one commit has not yet run
(Open items). The table gives every target against the figures of runs 015 and 016.

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup WNS +19.3 ps at SS (func), +196.1 ps at TT, +256.8 ps at FF | runs/015, a339262 |
| fabric clock | 800 MHz, asynchronous | setup WNS +87.8 ps at SS (the flow's final report on extracted parasitics) | runs/015 |
| hold | no negative slack at any corner, both modes | +6.5 ps at FF, +12.0 ps at TT, +11.5 ps at SS, in both modes | runs/015 |
| clock slew and port skew | 60 ps at TT; port registers within sign-off's bars | clock slew 43.9 ps at TT; port registers within 36.6 ps (core_clk, against 50 ps) and 27.5 ps (fabric_clk, against 62.5 ps) of their clock's mean | runs/015 |
| slew and capacitance | Liberty's and the SDC's limits | worst slew 0.305 ns at SS against 0.32 ns; worst output 15.7 fF against 23.04 fF | runs/015 |
| sustained throughput | at least 75% of peak | 80% (one lane, misses included) | runs/015 |
| depth hit latency | at most 4 cycles from depth-unit entry | 3 cycles | runs/015 |
| outline | about 1.5:1, 52% starting utilization, fixed at RTL freeze; die at most 35,944 um2 | core 226.8 x 151.2 um, die 231.12 x 155.52 um (35,943.8 um2), 52.9%, 1.50:1 | runs/015 |
| signal and supply layers | signals M1 to M7, power M8 and M9 | routed on M2 to M7 with no router violation, open or short; mesh on M8 and M9, both supply pins | runs/015 |
| static IR drop | 2.5% per rail | VDD 1.34% (9.36 mV), VSS 1.31% (9.17 mV) at 176 mW (estimate: register-file power) | runs/015 |
| DRC | no class beyond a stock block's | none (77 of 384 windows, as sign-off samples) | runs/015 |
| Vt mix | SLVT at most 32% of cells | 0.3% (366 of 105,853 cells) | runs/015 |
| withdrawn SRAM shape | no `fakeregfile_128x64` | none in the netlist or the GDS | runs/015 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | runs/016 (release run, 3069c81) |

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
| `make test` | the test command: lock, design description, all twelve testbench runs, coverage and mutants through `signoff` (about 5 minutes) |
| `make place` | synthesis, floorplan, power grid, scan flop swap and placement into `build/rop_slice/` |
| `make early` | `signoff run --early` on the placed database |
| `make check-withdrawn check-floorplan` | the project's own checks on the netlist and the placed database |
| `make model` | the Murphi models of the L2 protocol and the depth pipeline (outside CI, about 6 minutes) |
| `make route` | scan stitching, clock trees, global and detailed routing (about 2.5 hours at 14 threads) |
| `make gds` | extraction, two rounds of timing repair on the routed layout (each routes the whole die again), a faster flavour for the drivers of the last slow pins, fill, final views and GDS (about 3 hours) |
| `make handoff` | the hand-off views in `build/rop_slice/handoff/` (below) |
| `make signoff` | rebuilds the level to GDS with the repair stage and the hand-off views, runs `signoff run signoff/rop_slice.toml` and every own script (chains, scan shift, reset X on RTL and netlist, Vt mix, withdrawn shape, floorplan, clock skew at port registers, hand-off views), and fails when any fails; `SIGNOFF_ARGS` passes options such as `--record` |

`build/` is best a link to a folder under `/var/cache`. Give `THREADS=14`, as CI does:
placement repeats exactly only at a fixed thread count, and detailed routing peaks at
about 46 GB at 14 threads. CI (`.ci/run`) runs `make test`, the flow through placement,
the early sign-off and the floorplan and withdrawn-shape checks. Its last run on record
took 1,115 s, inside the 20-minute aim, so nothing was cut from it; a dry run of commit
f475a5f in a fresh clone with an empty HOME took 1,373 s while a sign-off run shared the
machine.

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

No sign-off check and no own script fails on run 015's layout. Open are:

- One `make signoff` from a clean checkout at one commit. Run 015 rebuilt the layout
  with `make signoff` in a clone first made clean at dd772d8 and brought forward by
  `git pull`, so its stages ran at three commits; its views were committed only after it
  (3069c81). A clean rebuild at 3069c81 or later should give the same views, since the
  stages' inputs are the same, and `rebuilt` would then pass; that rests on the flow
  repeating from the clock trees on at 14 threads, which was shown bit for bit only up
  to the scan stitching. It takes about 5.8 hours at 14 threads and did not fit in this
  session beside run 015.
- Each repair round removes every wire and routes the whole die again (about 75 minutes
  of router time a round), because the router met DRT-1231 on untouched nets when it
  routed only the changed ones (runs/014). A round's slack after routing can therefore
  differ from its repair's aim by 15 ps or more (hold +8.0 ps repaired, -8.6 ps after
  the first round's routing in run 015); the second round and the faster-flavour step
  mend what is left, and the latter fails the build if anything stays.
- The faster-flavour step aims at 97% of the slew limit; that margin is chosen, not
  measured (sign-off read the same slews as the step at the two pins of run 015).
- Both repair rounds of run 015 left the same two long-wire slews, which the second
  round's electrical repair did not mend while it mended 14 other nets; the cause was not
  found (its log warns that it uses wire-load models, EST-0027). The faster-flavour step
  mended them. The comment of `flow/vt_repair.tcl` was corrected after release 1.2, so
  `make` at a later commit rebuilds that stage and those after it.
- The tree stage still buffers slow leaves without regard to port registers and leaves
  the scan chains' ends out of its early-leaf step; the routed repair mends both (one
  chain head, runs/012 and runs/015). A new pass from the tree should move that into the
  tree stage.
- The hold margin at FF is +6.5 ps, inside the repair's 8 ps aim.
- Detailed routing peaks at 44.7 GB at 14 threads on a 47 GB machine, and the repair's
  router at 47.3 GB, which needed a 16 GB swap file as a guard.
- One mutant survives `signoff`'s draw, within its bars (29 of 30 and 20 of 20
  caught by `signoff run --only lock,design,bench,coverage,mutants` at commit f04c2b2): an inverted clock on the clock gate of texture tag entry 9, which writes
  the entry half a cycle early. No input reaches a difference. A tag is written in the
  cycle after its request, and in that cycle the ports look up only the other lines of
  the requesting step, which with one lane never share its entry. The stale-history
  check in blend, which also survived before, is now caught by `test=hazards`.
- The depth and color caches repeat their line-state and pin logic.
- The faster-flavour stage (`flow/vt_repair.tcl`) repeats the preamble of the repair
  rounds and of the common stage set-up (reading the views, the database and the timing
  set-up; 11 and 7 lines). Sharing it would change the repair rounds' inputs and so
  rebuild three hours of signed stages, so it was left.
- Testbench limits: RTL simulation cannot make a synchronizer go metastable, so the
  third read after a core reset is driven by the inputs a late resolution gives; the
  write-back window under traffic never saw a color fill of an early-removed half-quad
  after write-backs had started.
- The hand-off Liberty models give each output only its longest clock-to-output and no
  derate, so hold at five outputs reads 32 to 286 ps better through them than flat
  (run 015's view check; integration notes, Hand-off views).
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
open, and agrees with run 015's `make signoff` and with the table above. Release 1.1
(run 012's layout) is replaced: the flow no longer rebuilds that layout, while run 015's
comes from the flow as committed.

