# Milkfish-BFE

Milkfish-BFE is the position-buffer binning front end of a tile-based GPU. A
binning pass stores the transformed position of each unique vertex once in L2.
Render passes read the positions back for each tile through a banked read cache
in each of six slices and send assembled 384-bit triangles to six rasterizers.
The design is built on ASAP7 at 850 MHz, as the top `bfe_top` with six copies
of the hardened partition `bfe_slice`.

![Routed top level: six slices in two rows around the spine, keep-out in the spine's west half](runs/pictures/top_route.png)

## Targets and results

Figures are from commit 66e7dfc and the runs named in `runs/` (layout) or the
bench at that commit. The top rebuilt at commit 1ff572e (top-route-9) has the
same final DEF as top-route-7, and a GDS with every slice at its place. Layout
figures rest on the memories' typical-only timing views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `gpu_clk`, SS 0.63 V 100 C | 850 MHz (1.176 ns) | Slice: setup +64.7 ps, hold +9.2 ps in the sign-off command's timing, every mode at SS and FF. Top: setup +16.2 ps, hold +9.8 ps (FF) in the flow's extracted timing | signoff-slice-3, top-route-7 |
| Hit latency | at most 9 cycles | 8 cycles (one in the top's east-edge stage) | bench |
| Triangles a cycle, strip-heavy workload, lowest slice | at least 0.8 | 0.813 sustained | bench, signoff-slice-3 |
| SLVT share of cells | at most 25% | slice 3.2%, top 15.3% (final layouts) | slice-closure-2, top-route-7 |
| Slice outline and utilization | about 3:2, 50% at RTL freeze | 234.52 x 157.14 um (1.49); 50.0% planned, 51.7% placed, 53.1% routed | slice-closure-2 |
| Slice routing layers | M1 to M5 | M1 to M5 | signoff-slice-3 |
| Top outline and layers | about 3:2, M1 to M7 | 728.73 x 458.73 um (1.59), M1 to M7 | top-route-7 |
| Channels between slices | at most 12 um | 10.42 um | top-route-7 |
| Keep-out | 35 x 35 um plus 3 um halo at 40% of the width, mid-height; no cells, no M1 to M4 | blockages at (270.99, 208.87) to (311.99, 249.87) um, no cell, row or M1 to M4 supply wire inside | top-route-7 |
| Pin edges | vertex west, triangles east, L2 north, AHB-Lite and scan south | 324 west, 2,322 east, 1,396 north, 124 south | top-route-7 |
| Static IR drop | 2.5% a rail (slice 1.0%, top 1.5%) | slice 0.80% VDD, 0.75% VSS; top 3.84% VDD, 3.70% VSS (open) | signoff-slice-3, signoff-top-1 |
| Clock-tree slew | 60 ps (typical; the project also holds it at slow) | slice 57.4 ps slow, 52.6 typical; top 44.0 ps slow, 38.2 typical | slice-closure-2, top-route-6 |
| Cells | slice about 24,000, top about 14,000 | slice 41,679, top 41,372 at synthesis | signoff-slice-3 |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS; top: not signed off, electrical, slack (shift and capture) and ir fail; lvs and crossings pass on the rebuilt GDS | signoff-slice-3, signoff-top-1, signoff-top-2 |

## What is closed and what is open

RTL freeze is declared at commit 9f27cdc (specification, section RTL freeze).
Both levels are built from synthesis to GDS by `make`: the slice in about 8
minutes and the top in about 15 at eight threads. The routed slice passes the
whole sign-off run (SIGNOFF PASS, run signoff-slice-3), including mutants,
coverage, gatesim, equivalence, crossings, slack in every mode at both
corners, clocks, DRC, LVS by tracing and IR drop. The top is routed with no
router marker and meets setup and hold in the flow's extracted timing
(top-route-7); its clock trees pass the project's clock check in every mode
and corner.

Open, each with its figure in `signoff/pending` and `runs/top_signoff.rst`:

- The top is not signed off. Its whole sign-off run (signoff-top-1, on
  top-route-7) passed size, structure, design, bench, equivalence, coverage,
  rtl, gatesim, mutants, crossings, grid, power and every func-mode slack item;
  its drc, clocks, levels and record checks had not reported when it was
  stopped. On the rebuilt top (signoff-top-2, partial runs) lvs passes, the
  three mirrored slices now lying at their places in the GDS, and crossings
  pass with both resets held high in shift and capture.
- Electrical: 30 pins over the slew limit, up to 1.125 ns on nets that the
  flow's delay calculation gives about half that slew. Slew repair in the
  routed repair stage (top-route-8) broke setup and routing and was not kept.
- Slack in shift and capture: the constraints now hold both resets high in
  those modes, as the tester does (commit 1ff572e), which removes the reset
  pins' paths to the outputs (-4.48 ns in signoff-top-1).
  On the rebuilt top every func and capture corner and shift at FF and TT
  show no negative slack (capture SS worst setup +231.1 ps, against -4.48 ns
  before); shift at SS had not finished when the run was stopped, so the row
  stays open.
- IR drop at the top: 3.84% against 1.5%. The analysis draws each slice's
  current at the midpoints of its M5 supply straps; an experiment with that
  current spread along the straps gave 0.11% for the top grid. Whether this is
  a limit of the analysis or calls for a different grid is not settled
  (`runs/top_signoff.rst`).
- Flat timing across the hierarchy fails: -126.2 ps setup and -54.4 ps hold in
  func at the slow corner, on the flow's top parasitics, because the top's
  tree places its east-edge stage registers up to 120 ps after the mean clock
  arrival. The other modes and the fast corner were not run.
- Both levels are larger than the plan's estimates: the design holds about
  350,000 placed cells with the six slices, against 158,000. Both stay within
  the locked size bars.
- The routed slice stands at 53.1%, so the final drop's 8% of slice logic does
  not fit within its 54% as planned. The final revision is not started.
- The bench takes about 50 s under the sign-off command, above the 40 s it asks
  for, and the slice's mutant draw passes with one mutant to spare.
- CI runs `make check` in about 80 minutes, above the 20-minute aim.

## Building

You need the installed EDA tools described in `tools/README.rst` (synthesis,
the router, the simulator and the equivalence checker), OpenROAD for pictures
and flat timing, Verilator, Yosys, Python 3, ImageMagick for the run pictures,
and the sign-off command `signoff`, which is the project's sign-off. The ASAP7
platform is read from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make check` | The test command: slice synthesis and placement with its gates, equivalence, the floorplan targets, early sign-off of both levels, and bench, coverage and mutants at both levels. CI runs it through `.ci/run`. |
| `make signoff` | Both levels from a clean checkout to GDS and views, the sign-off command on the slice and then the top, and the project's own checks: clock-tree slew, flat timing, scan shift, four-state reset and the floorplan targets on the final layouts. About two hours. |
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
