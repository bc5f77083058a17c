# Thunersee-ROP

Thunersee-ROP is one pixel backend slice of a phone GPU, built for ASAP7 at 1.0 GHz.
It takes 2x2 fragment quads from the rasterizer, tests depth with a selective early
test, filters one texture bilinearly, blends into the color buffer, and keeps depth,
color and texture data in three direct-mapped caches that fill from the GPU L2 over
a 256-bit fabric port. A neighboring cluster's 256-bit export bus passes through it
on the fabric clock. The RTL is SystemVerilog, and the flow is the project's own
Yosys and OpenROAD Tcl, one script per stage, driven by make.

![Placed slice](runs/003-placement.png)

The slice is **not signed off**. The RTL, the testbench and the flow through
placement are complete at full size. Scan stitching, clock trees, routing, GDS and
hand-off are scripted and were tried, but have not yet run through, and the full
sign-off run is the next milestone. The table gives every target against the latest
measured figure, with the run that made it.

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | WNS +17.5 ps after placement, ideal clocks (estimate) | runs/003, c98ba1c |
| fabric clock | 800 MHz, asynchronous | WNS +297.6 ps after placement, ideal clocks (estimate) | runs/003, c98ba1c |
| setup and hold uncertainty | 30 ps core, 25 ps fabric, 8 ps hold | in the constraints of both modes | constraints/ |
| hold | no negative slack at FF | -54.4 ps after the clock tree and hold repair, with a clock buffer of its own for each register file (was -86.4 ps); about 15,500 hold buffers (estimate) | runs/005, runs/006 |
| modes | functional and scan shift | both constrained; shift not yet timed on a routed layout | |
| port budgets | 400 ps link, 625 ps fabric, 565/500 ps pass-through | in the constraints from the mean clock arrival; early sign-off `sdc` | runs/003 |
| sustained throughput | at least 75% of peak | 80% (one lane, misses included) | `make test`, 069be95 |
| depth hit latency | at most 4 cycles from depth-unit entry | 3 cycles at the early point (`bench_max_depth_hit_cycles`); the late point uses the same 3-stage pipeline, and at the ports its outcome comes 17 cycles after the link transfer on a texture hit (`depth_hit_late_cycles`, 94 in the texture run, whose probe misses the texture cache) | `make test`, 069be95 |
| outline | about 1.5:1, 52% starting utilization | core 226.8 x 151.2 um, 1.50:1, 52.7% | runs/003 |
| signal and supply layers | signals M1 to M7, power M8 and M9 | global route on M1 to M7 without overflow; not yet detail-routed | runs/006 |
| static IR drop | 2.5% per rail, each SRAM at 1.5 mW (estimate) | not yet measured | next milestone |
| Vt mix | SLVT at most 32% of cells | 0% after placement | runs/003 |
| withdrawn SRAM shape | no `fakeregfile_128x64` | none in the netlist or the placed database | `make check-withdrawn` |
| sign-off | SIGNOFF PASS | lock, design, bench, goals, coverage and mutants pass; the early run on the placed database passes; the rest not yet run | `make test`, `make early` |

Placed figures use estimated wire parasitics and the typical-only view of the register
files, so they are estimates. The design synthesizes to about 95,000 cells against the
plan's 50,000, and `LANES` is 1 (runs/001).

## Use

You need the machine's EDA image: `signoff` (the project's sign-off command), Yosys
with `read_slang`, OpenROAD, Verilator, KLayout and the ASAP7 platform in `$FLOW_HOME`.
`make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make test` | the test command: lock, design description, all twelve testbench runs with their goals, coverage and mutants through `signoff` (about 5 minutes) |
| `make place` | synthesis, floorplan, power grid, scan flop swap and placement into `build/rop_slice/` |
| `make early` | `signoff run --early` on the placed database |
| `make check-withdrawn check-floorplan` | the project's own placed-design checks |
| `make model` | the Murphi models of the L2 protocol and the depth pipeline (outside CI, about 5 minutes) |
| `make gds`, `make handoff`, `make check-backend` | scan stitching, clock trees, routing, fill, GDS, hand-off views and the back-end checks; written and tried, run through global routing only (runs/004, runs/006) |

`build/` is best a link to a folder under `/var/cache`. CI (`.ci/run`) runs `make test`,
the flow through placement, the early sign-off and the project checks. A dry run of it
in a fresh clone with an empty HOME passed in 47 minutes, 25 of them in global placement,
which is over the 20-minute aim.

## Documents

The specification, the interface, the review table, the models, the flow and the
integration notes are in `doc/` (start at `doc/index.rst`). Run records are in `runs/`.

## Open items

- Clock trees, routing, fill, GDS, hand-off views and the full sign-off in both modes.
- Scan chains are swapped in but not yet stitched, and the scan shift simulation has
  not run on a final netlist.
- Two mutants survive `signoff`'s draw, within its bars (28 of 30 and 20 of 20
  caught): an inverted clock on the clock gate of texture tag entry 9, under which no
  port transfer differed in any traffic tried, and a stale-history check in blend that
  no traffic reaches, because a fill of an entry comes long after its history entries
  have left.
- The depth and color caches repeat their line-state and pin logic; one shared module
  could serve both.
- The power grid in the flow does not yet match the specification's strap pitches,
  so the IR-drop estimate does not apply to it.
- The slice is one flat level, so flat timing across a hierarchy does not apply.
