# Milkfish-BFE

Milkfish-BFE is the position-buffer binning front end of a tile-based GPU. A
binning pass stores the transformed position of each unique vertex once in L2.
Render passes read the positions back for each tile through a banked read cache
in each of six slices and send assembled 384-bit triangles to six rasterizers.
The design is built on ASAP7 at 850 MHz, as the top `bfe_top` with six copies
of the hardened partition `bfe_slice`.

![Routed top level: six slices in two rows around the spine, keep-out in the spine's west half](runs/pictures/top_route.png)

## Targets and results

Slice figures are from commit 66e7dfc and the runs named in `runs/`. Top figures
are from top-route-10 (commit 04b7d8e) and its whole sign-off run signoff-top-3,
unless a row names another run. The flow at commit ef3c71e adds a fix stage
after the routed repair (top-route-11), which the sign-off command has not
judged yet. Layout figures rest on the memories' typical-only timing views and
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `gpu_clk`, SS 0.63 V 100 C | 850 MHz (1.176 ns) | Slice: setup +64.7 ps, hold +9.2 ps in the sign-off command's timing, every mode at SS and FF. Top: setup -0.023 ps at one func endpoint at SS (every other item met), hold +9.7 ps (FF), in the sign-off command's timing; +10.2 ps setup in the flow's timing after the fix stage | signoff-slice-3, signoff-top-3, top-route-11 |
| Hit latency | at most 9 cycles | 8 cycles (one in the top's east-edge stage) | bench |
| Triangles a cycle, strip-heavy workload, lowest slice | at least 0.8 | 0.813 sustained | bench, signoff-slice-3 |
| SLVT share of cells | at most 25% | slice 3.2%, top 17.3% (final layouts) | slice-closure-2, top-route-10 |
| Slice outline and utilization | about 3:2, 50% at RTL freeze | 234.52 x 157.14 um (1.49); 50.0% planned, 51.7% placed, 53.1% routed | slice-closure-2 |
| Slice routing layers | M1 to M5 | M1 to M5 | signoff-slice-3 |
| Top outline and layers | about 3:2, M1 to M7 | 728.73 x 458.73 um (1.59), M1 to M7 | top-route-7 |
| Channels between slices | at most 12 um | 10.42 um | top-route-7 |
| Keep-out | 35 x 35 um plus 3 um halo at 40% of the width, mid-height; no cells, no M1 to M4 | blockages at (270.99, 208.87) to (311.99, 249.87) um, no cell, row or M1 to M4 supply wire inside | top-route-7 |
| Pin edges | vertex west, triangles east, L2 north, AHB-Lite and scan south | 324 west, 2,322 east, 1,396 north, 124 south | top-route-7 |
| Static IR drop | 2.5% a rail (slice 1.0%, top 1.5%) | slice 0.80% VDD, 0.75% VSS; top 0.83% VDD, 0.83% VSS | signoff-slice-3, signoff-top-3 |
| Clock-tree slew | 60 ps (typical; the project also holds it at slow) | slice 57.4 ps slow, 52.6 typical; top 51.3 ps slow, 46.7 typical (worst tree pin; register clock pins 44.4 and 33.7) | slice-closure-2, top-route-10 |
| Cells | slice about 24,000, top about 14,000 | slice 41,679, top 41,372 at synthesis | signoff-slice-3 |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS; top: not signed off: electrical (L2 input nets), slack (0.023 ps at one endpoint) and clocks (port skew 71.6 ps) open, DRC, LVS, IR drop, crossings, grid and power pass | signoff-slice-3, signoff-top-3 |

## What is closed and what is open

RTL freeze is declared at commit 9f27cdc (specification, section RTL freeze).
Both levels are built from synthesis to GDS by `make`: the slice in about 8
minutes and the top in about 17 at eight threads. The routed slice passes the
whole sign-off run (SIGNOFF PASS, run signoff-slice-3), including mutants,
coverage, gatesim, equivalence, crossings, slack in every mode at both
corners, clocks, DRC, LVS by tracing and IR drop. The top (top-route-10) is
routed with no router marker. Its whole sign-off run (signoff-top-3) passes
size, structure, design, equivalence, bench, rtl, coverage, placement, gatesim,
mutants, crossings, grid, parasitics, corners, power, LVS by tracing, DRC,
exceptions, constrained, sdc and macros, and every slack item but one; its IR
drop is 0.83% on each rail against 1.5%. The top's scan chains shift, its
clock trees pass the project's clock-slew check in every mode and corner, and
its floorplan targets hold on the final layout.

Open, each with its figure in `signoff/pending` and `runs/top_signoff.rst`:

- The top is not signed off. signoff-top-3 was ended before its routing,
  levels, goals, faults and record checks reported, so it gave no verdict
  (`runs/top_signoff.rst`). Its clocks check fails on port skew: registers
  that take port budgets sit up to 71.6 ps from their mean clock arrival at
  SS, against 58.8 ps, the same spread of the top's tree as under flat timing.
- Electrical: the pins over the 320 ps slew limit are all on L2 read-channel
  input nets whose pins stand on the north edge over u_slice1, up to 122 um
  from the first buffer in the channel: one pin in func at SS (356.7 ps), 12 in
  shift and capture at SS, where the constraints drive the ports with the
  tester's BUFx2. A wider wire or a buffer near those pins is the next step.
- Slack: one func endpoint misses setup at SS by 0.023 ps (`vtx0_valid`, behind
  ten hold buffers of the routed repair). The fix stage of commit ef3c71e
  leaves +10.2 ps in the flow's timing (top-route-11); the sign-off command has
  not judged that layout.
- Flat timing across the hierarchy fails in every mode (func at SS: setup
  -124.5 ps, hold -49.0 ps; hold -36.3 ps at FF). The top's tree clocks its own
  registers 866 to 1,011 ps after the clock pin at SS and the slices' clock
  pins 539 to 608 ps, so the slices' registers, which set the mean arrival
  that the port budgets count from, run ahead of most of the top's.
- `make signoff` has not been run end to end from a clean checkout.
- Both levels are larger than the plan's estimates: the design holds about
  350,000 placed cells with the six slices, against 158,000. Both stay within
  the locked size bars.
- The routed slice stands at 53.1%, so the final drop's 8% of slice logic does
  not fit within its 54% as planned. The final revision is not started.
- The bench takes about 50 s under the sign-off command, above the 40 s it asks
  for, and the slice's mutant draw passes with one mutant to spare.
- CI runs `make check` in about 60 minutes, above the 20-minute aim.

## Building

You need the installed EDA tools described in `tools/README.rst` (synthesis,
the router, the simulator and the equivalence checker), OpenROAD for pictures
and flat timing, Verilator, Yosys, Python 3, ImageMagick for the run pictures,
and the sign-off command `signoff`, which is the project's sign-off. The ASAP7
platform is read from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make check` | The test command: slice synthesis and placement with its gates, equivalence, the floorplan targets, early sign-off of both levels, and bench, coverage and mutants at both levels. CI runs it through `.ci/run`. |
| `make signoff` | Both levels from a clean checkout to GDS and views, the sign-off command on the slice and then the top, and the project's own checks: clock-tree slew, flat timing, scan shift, four-state reset and the floorplan targets on the final layouts. More than four hours: the top's sign-off run alone had not finished after 3 hours 20 minutes (signoff-top-3). |
| `make slice` | Slice to GDS, views, pictures and its clock check (`flow/slice/README.rst`). |
| `make top-gds` | Top to GDS against the slice's views (`flow/top/README.rst`). |
| `make model` | The two protocol models (needs the `rumur` package); not part of CI. |
| `bash tb/run.sh` | All twelve bench runs in Verilator, one line a run. |

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, the derivation of the main sizes and RTL freeze.
- `doc/interface.rst`: ports, registers, resets and the partition interface.
- `doc/integration.rst`: integration notes.
- `doc/design_review.rst`: the design review findings and the tests that cover them.
- `doc/protocol_models.rst`: the Murphi models and what they found.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, and their versions.
