# Thunersee-ROP

Thunersee-ROP is one pixel backend slice of a phone GPU, built for ASAP7 at 1.0 GHz.
It takes 2x2 fragment quads from the rasterizer, tests depth with a selective early
test, filters one texture bilinearly, blends into the color buffer, and keeps depth,
color and texture data in three direct-mapped caches that fill from the GPU L2 over
a 256-bit fabric port. A neighboring cluster's 256-bit export bus passes through it
on the fabric clock. The RTL is SystemVerilog, and the flow is the project's own
Yosys and OpenROAD Tcl, one script per stage, driven by make.

![Placed slice](runs/003-placement.png)

The slice is **not signed off**. The RTL is frozen (commit 3fe37e6) and the outline
is fixed from its synthesis. The frozen design has been taken through placement,
scan stitching, clock trees and global routing with setup and hold met at the stage's
parasitics (run 008). Detailed routing left 29,495 markers after its first iteration
and was stopped in its second, so there is no routed GDS yet and the full sign-off
run has not been made. The table gives every target against the latest measured
figure, with the run that made it.

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | WNS +0.2 ps after global route and repair, global-route parasitics (estimate) | runs/008, 3f9ea0c |
| fabric clock | 800 MHz, asynchronous | met after global route (estimate) | runs/008, 3f9ea0c |
| setup and hold uncertainty | 30 ps core, 25 ps fabric, 8 ps hold | in the constraints of both modes | constraints/ |
| hold | no negative slack at FF | +8.3 ps after global route and repair, 11,541 hold cells after the tree (estimate) | runs/008 |
| modes | functional and scan shift | both constrained; shift hold repaired after the tree; not yet timed on a routed layout | runs/008 |
| port budgets | 400 ps link, 625 ps fabric, 565/500 ps pass-through | in the constraints from the mean clock arrival; port registers within 23.1 ps of the mean after the tree | runs/008 |
| sustained throughput | at least 75% of peak | 80% (one lane, misses included) | `make test`, 3fe37e6 |
| depth hit latency | at most 4 cycles from depth-unit entry | 3 cycles (`bench_max_depth_hit_cycles`); at the ports a late-point hit on a texture hit comes 17 cycles after the link transfer (`depth_hit_late_cycles`) | `make test`, 3fe37e6 |
| outline | about 1.5:1, 52% starting utilization, fixed at RTL freeze | core 226.8 x 151.2 um, die 231.12 x 155.52 um, 52.7%, 1.50:1 | runs/008, 3f9ea0c |
| signal and supply layers | signals M1 to M7, power M8 and M9 | global route on M2 to M7 without overflow, no antenna violation; detailed routing not converged (29,495 markers after its first iteration); supply mesh on M8 and M9 | runs/008 |
| static IR drop | 2.5% per rail, each SRAM at 1.5 mW (estimate) | not yet measured; grid drawn to the specification's pitches, fed at the assumed bump array | runs/008 |
| Vt mix | SLVT at most 32% of cells | 0% after placement | runs/008 |
| withdrawn SRAM shape | no `fakeregfile_128x64` | none in the netlist or the placed database | `make check-withdrawn` |
| sign-off | SIGNOFF PASS | lock, design, bench, goals, coverage and mutants pass; the early run on the placed database passes; the full run waits for a routed GDS | `make test`, `make early` |

Placed and routed figures use estimated or global-route parasitics and the
typical-only view of the register files, so they are estimates. The design
synthesizes to 94,556 cells against the plan's 50,000, and `LANES` is 1 (runs/001).

## Use

You need the machine's EDA image: `signoff` (the project's sign-off command), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7
platform in `$FLOW_HOME`. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make test` | the test command: lock, design description, all twelve testbench runs with their goals, coverage and mutants through `signoff` (about 8 minutes) |
| `make place` | synthesis, floorplan, power grid, scan flop swap and placement into `build/rop_slice/` |
| `make early` | `signoff run --early` on the placed database |
| `make check-withdrawn check-floorplan check-chains check-reset-x` | the project's own checks on the netlist, the placed database, the scan chains and the RTL |
| `make model` | the Murphi models of the L2 protocol and the depth pipeline (outside CI, about 6 minutes) |
| `make route gds handoff` | scan stitching, clock trees, routing, fill, GDS and the hand-off views (`DROUTE_END_ITER` bounds the router for a trial) |
| `make check-backend` | the project's own checks on the routed design: scan shift, reset, Vt mix, withdrawn shape |
| `make bump-sources` | writes the supply feed points of the assumed bump array into `signoff/power_sources.toml` |

`build/` is best a link to a folder under `/var/cache`. CI (`.ci/run`) runs `make test`,
the flow through placement, the early sign-off and the project checks. A dry run of it
in a fresh clone with an empty HOME took 47 minutes, 25 of them in global placement,
which is over the 20-minute aim.

The slice is one flat level, so the flat timing script that a hierarchy needs does
not apply, and sign-off's own timing of the flat layout stands for it.

## Documents

The specification, the interface, the review table, the models, the flow and the
integration notes are in `doc/` (start at `doc/index.rst`). Run records are in `runs/`.

## Open items

- Detailed routing of the frozen design to convergence (each iteration takes about 50
  minutes at 14 threads and 40 GB), then fill, GDS, hand-off views, the scan shift and
  reset simulations on the final netlist, and the full sign-off run in both modes.
  Nothing has yet been judged by `signoff` on a routed layout.
- Two mutants survive `signoff`'s draw, within its bars (28 of 30 and 20 of 20
  caught): an inverted clock on the clock gate of texture tag entry 9, under which no
  port transfer differed in any traffic tried, and a stale-history check in blend that
  no traffic reaches, because a fill of an entry comes long after its history entries
  have left.
- Most hold cells after the tree (about 4,900 endpoints) serve scan hops between
  registers behind different clock gates; stitching each chain by clock gate would
  save most of them.
- The depth and color caches repeat their line-state and pin logic; one shared module
  could serve both.
- The testbench sees the second-review checks only at the ports: the third request
  that a late synchronizer allows after a core reset is never exercised, and the
  write-back-only window is checked only for packets taken from a quiet slice.
