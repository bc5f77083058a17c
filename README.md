# Thunersee-ROP

Thunersee-ROP is one pixel backend slice of a phone GPU, built for ASAP7 at 1.0 GHz.
It takes 2x2 fragment quads from the rasterizer, tests depth with a selective early
test, filters one texture bilinearly, blends into the color buffer, and keeps depth,
color and texture data in three direct-mapped caches that fill from the GPU L2 over
a 256-bit fabric port. A neighboring cluster's 256-bit export bus passes through it
on the fabric clock. The RTL is SystemVerilog, and the flow is the project's own
Yosys and OpenROAD Tcl, one script per stage, driven by make.

![Floorplan of the routed slice, cells coloured by unit](runs/012-layout.png)

The picture shows run 012's routed layout: standard cells coloured by unit, the 20
register files (texture T0 to T7, depth D0 to D7, color C0 to C3) in eight columns, and
the M9 straps as thin lines.

The slice is **signed off**: `make signoff` on run 012's layout gives `SIGNOFF PASS`,
and every own script passes (runs/012). The RTL is frozen (commit 3fe37e6) and the
outline is fixed from its synthesis. Run 010 (flow of commit 598edc9) took the frozen
design through the redesigned power grid, the clock trees and routing; run 012 (flow of
commit 8181c49) repaired that routed layout in two rounds, which closed the last misses
of slack, clocks and electrical. The stages were built at the commits that the run
records name, and a clean rebuild of those commits would stitch the scan chains in another
order and so give another layout. `make signoff` from a clean checkout (runs/014) rebuilt
the design to a routed layout with the stitching that now repeats, and then stopped in
the repair, whose router failed with DRT-1231 (Open items). The table gives every target
against the latest measured figure.

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup WNS +10.2 ps at SS (func), +195.7 ps at TT, +255.0 ps at FF | runs/012, 8181c49 |
| fabric clock | 800 MHz, asynchronous | setup WNS +77.4 ps at SS | runs/012 |
| hold | no negative slack at any corner, both modes | +5.3 ps at FF, +11.6 ps at TT, +15.8 ps at SS, in both modes | runs/012 |
| clock slew and port skew | 60 ps at TT; port registers within sign-off's bars | clock slew 41.8 ps at TT; port registers within 29.9 ps of their clock's mean (50 ps for core_clk, 62.5 ps for fabric_clk) | runs/012 |
| slew and capacitance | Liberty's and the SDC's limits | worst slew 0.315 ns at SS against 0.32 ns; worst output 17.5 fF against 23.04 fF | runs/012 |
| sustained throughput | at least 75% of peak | 80% (one lane, misses included) | runs/012 |
| depth hit latency | at most 4 cycles from depth-unit entry | 3 cycles | runs/012 |
| outline | about 1.5:1, 52% starting utilization, fixed at RTL freeze; die at most 35,944 um2 | core 226.8 x 151.2 um, die 231.12 x 155.52 um (35,943.8 um2), 52.9%, 1.50:1 | runs/012 |
| signal and supply layers | signals M1 to M7, power M8 and M9 | routed on M2 to M7 with no router violation, open or short; mesh on M8 and M9, both supply pins | runs/012 |
| static IR drop | 2.5% per rail | VDD 1.46% (10.2 mV), VSS 1.30% (9.07 mV) at 176 mW (estimate: register-file power) | runs/012 |
| DRC | no class beyond a stock block's | none (77 of 384 windows, as sign-off samples) | runs/012 |
| Vt mix | SLVT at most 32% of cells | 0.3% (315 of 105,641 cells) | runs/012 |
| withdrawn SRAM shape | no `fakeregfile_128x64` | none in the netlist or the GDS | runs/012 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | runs/012, runs/signoff.csv |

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
| `make gds` | extraction, two rounds of timing repair on the routed layout, fill, final views and GDS (about 2.3 hours) |
| `make handoff` | the hand-off views in `build/rop_slice/handoff/` (below) |
| `make signoff` | rebuilds the level to GDS with the repair stage and the hand-off views, runs `signoff run signoff/rop_slice.toml` and every own script (chains, scan shift, reset X on RTL and netlist, Vt mix, withdrawn shape, floorplan, clock skew at port registers, hand-off views), and fails when any fails; `SIGNOFF_ARGS` passes options such as `--record` |

`build/` is best a link to a folder under `/var/cache`. Give `THREADS=14`, as CI does:
placement repeats exactly only at a fixed thread count, and detailed routing peaks at
about 46 GB at 14 threads. CI (`.ci/run`) runs `make test`, the flow through placement,
the early sign-off and the floorplan and withdrawn-shape checks. Its last run took
1,123 s, inside the 20-minute aim, so nothing was cut from it.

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

No sign-off check and no own script fails. Open are:

- `make signoff` from a clean checkout does not yet finish. In runs/014 a fresh clone
  rebuilt the design to detailed routing in 2.3 hours of wall time (placement bit for bit equal to
  run 010's, the stitching equal in two runs), but the first repair round's router
  stopped with DRT-1231 (a pin without an access point, on a net that the round had
  not touched), three times on two pins. The round now removes the wires of the named
  nets and routes again, and also those of the new cells' row neighbours, which did not
  prevent the error. A layout from the repeating stitch has not been through sign-off.
- The committed hand-off views are run 012's, so a clean rebuild fails sign-off's
  `rebuilt` check until its own views are committed; `SIGNOFF PASS` from a clean
  checkout then needs a second rebuild at that commit.
- The tree stage still buffers slow leaves without regard to port registers and leaves
  the scan chains' ends out of its early-leaf step; the routed repair mends both (one
  chain head, runs/012). A new pass from the tree should move that into the tree stage.
- Each round of the routed repair times the nets that it changed with their old
  parasitics, so a round can leave a small miss behind a clock buffer of its own; the
  second round exists for that. Its router goes over the whole die each round (about
  an hour for 45 to 270 nets) and moves wires it did not need to touch.
- The hold margin at FF is +5.3 ps, inside the repair's 8 ps aim.
- Detailed routing peaks at 45.6 GB at 14 threads on a 47 GB machine, and the repair's
  router at 47.8 GB, which needed a swap file as a guard.
- One mutant survives `signoff`'s draw, within its bars (29 of 30 and 20 of 20
  caught by `signoff run --only lock,design,bench,coverage,mutants` at commit f04c2b2): an inverted clock on the clock gate of texture tag entry 9, which writes
  the entry half a cycle early. No input reaches a difference. A tag is written in the
  cycle after its request, and in that cycle the ports look up only the other lines of
  the requesting step, which with one lane never share its entry. The stale-history
  check in blend, which also survived before, is now caught by `test=hazards`.
- The depth and color caches repeat their line-state and pin logic.
- Testbench limits: RTL simulation cannot make a synchronizer go metastable, so the
  third read after a core reset is driven by the inputs a late resolution gives; the
  write-back window under traffic never saw a color fill of an early-removed half-quad
  after write-backs had started.
- The hand-off Liberty models give each output only its longest clock-to-output and no
  derate, so hold at five outputs reads 31 to 204 ps better through them than flat
  (integration notes, Hand-off views).
- Slices cannot abut: the pass-through pins of the two side edges do not line up, so the
  top needs a routing channel between slices (integration notes).

## Release 1.0

Release 1.0 (commit 167f1a5, tag `v1.0`, release run runs/011) went out from run 010's
routed database with `SIGNOFF FAIL` on slack, clocks and electrical, and was not signed
off. Run 012 closed those three misses (runs/012 gives each cause and fix).

## Release 1.1

Release 1.1 is commit 23a842a, tagged `v1.1`, with run 012's routed database and the
hand-off views above. Its release run (runs/013, `signoff run --release`) gives
`SIGNOFF PASS` with 30 checks passed and none open, and agrees with run 012's
`make signoff` and with the table above. `make signoff` before it ran on run 012's build,
not from a clean checkout; a clean clone rebuilt synthesis and placement bit for bit
equal to that build, but not the scan stitching (runs/013).
