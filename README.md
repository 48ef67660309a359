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
are from top-route-17 (commit 925064f, the flow as it stands) and its whole
sign-off runs signoff-top-7 and signoff-top-10 (commit c7dae48), which gave the
same figures. A rebuild of both levels from a clean checkout of commit c7dae48
(clean-rebuild-1) gave the same files as those that the sign-off runs judged.
`make signoff`, run as one command on a clean checkout of commit a59a988
(make-signoff-2, the same flow and RTL), passed at both levels with the same
figures and every own check.
Layout figures rest on the memories' typical-only timing views and are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `gpu_clk`, SS 0.63 V 100 C | 850 MHz (1.176 ns) | Slice: setup +64.7 ps, hold +9.2 ps in the sign-off command's timing, every mode at SS and FF. Top: setup +58.0 ps (func SS), hold +10.3 ps (FF), every mode and corner, in the sign-off command's timing | signoff-slice-3, signoff-top-7 |
| Hit latency | at most 9 cycles | 8 cycles (one in the top's east-edge stage) | bench |
| Triangles a cycle, strip-heavy workload, lowest slice | at least 0.8 | 0.813 sustained | bench, signoff-top-4 |
| SLVT share of cells | at most 25% | slice 3.2%, top 13.7% (final layouts) | slice-closure-2, top-route-17 |
| Slice outline and utilization | about 3:2, 50% at RTL freeze | 234.52 x 157.14 um (1.49); 50.0% planned, 51.7% placed, 53.1% routed | slice-closure-2 |
| Slice routing layers | M1 to M5 | M1 to M5 | signoff-slice-3 |
| Top outline and layers | about 3:2, M1 to M7 | 728.73 x 458.73 um (1.59), M1 to M7 | top-route-17 |
| Channels between slices | at most 12 um | 10.42 um | top-route-7 |
| Keep-out | 35 x 35 um plus 3 um halo at 40% of the width, mid-height; no cells, no M1 to M4 | blockages at (270.99, 208.87) to (311.99, 249.87) um, no cell, row or M1 to M4 supply wire inside | top-route-7 |
| Pin edges | vertex west, triangles east, L2 north, AHB-Lite and scan south | 324 west, 2,322 east, 1,396 north (L2 on every fourth M7 track, 172 to 557 um), 124 south | top-route-17 |
| Static IR drop | 2.5% a rail (slice 1.0%, top 1.5%) | slice 0.80% VDD, 0.75% VSS; top 0.83% VDD, 0.83% VSS | signoff-slice-3, signoff-top-7, signoff-top-10 |
| Clock-tree slew | 60 ps (typical; the project also holds it at slow) | slice 57.4 ps slow, 52.6 typical; top 43.7 ps slow, 36.2 typical (worst tree pin; register clock pins 43.7 and 32.4) | slice-closure-2, top-route-17 |
| Port skew of the top's clock | 5% of the period (58.8 ps), the sign-off command's limit | 28.2 ps | signoff-top-7, signoff-top-10 |
| Cells | slice about 24,000, top about 14,000 | slice 41,679, top 41,127 at synthesis | signoff-slice-3, signoff-top-4 |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS; top: SIGNOFF PASS (30 groups pass, record among them); `make signoff` as one command: exit 0, SIGNOFF PASS at both levels | signoff-slice-4, signoff-top-10, make-signoff-2 |

## What is closed and what is open

RTL freeze is declared at commit 9f27cdc (specification, section RTL freeze).
Both levels are built from synthesis to GDS by `make`. The routed slice passes
the whole sign-off run (SIGNOFF PASS, runs signoff-slice-3 and signoff-slice-4), including mutants,
coverage, gatesim, equivalence, crossings, slack in every mode at both
corners, clocks, DRC, LVS by tracing and IR drop. The top (top-route-17) is
routed with no router marker. Its whole sign-off run signoff-top-10 ended
SIGNOFF PASS: lock, size, structure, design, equivalence, rtl, bench,
coverage, gatesim, placement, mutants, crossings, LVS by tracing, parasitics,
electrical (worst slew 298.2 ps against 320, on an L2 input in the test modes
at SS), slack (setup +58.0 ps at func SS, hold +10.3 ps at FF), corners, grid,
DRC, macros, exceptions, clocks (port skew 28.2 ps against 58.8), constrained,
sdc, power, IR drop (0.83% a rail), routing, levels, goals and record all
pass. signoff-slice-4 and signoff-top-10 judged exactly the files that
`make` builds from a clean checkout of commit c7dae48 (clean-rebuild-1, `runs/top_signoff.rst`;
the GDS files differ only in their time stamps). The project's
own checks pass on the final layouts: flat timing across the hierarchy in
every mode and corner (func SS setup +1.0 ps), the top's and slice's clock-tree
slew, scan shift through all 16 top and 8 slice chains, and the floorplan
targets. `make signoff` ran as one command from a clean checkout of commit
a59a988 and ended with exit status 0 in 3 hours 28 minutes (make-signoff-2):
both levels rebuilt, SIGNOFF PASS for the slice and for the top, and every
own check passing (`runs/top_signoff.rst`).

`signoff/pending` is empty. Open, with their figures in `runs/`:

- The top's whole sign-off run needs more than the machine's 47 GB while its
  mutant proofs run (one proof reached 37 GB). The kernel ended the sign-off
  command itself with 12 jobs (signoff-top-9) and with 8 in the first
  `make signoff` (make-signoff-1). With `flow/common/proofs_first.sh` running
  beside it, which puts the proof processes first in line for the kernel's
  OOM killer, it ends proofs instead (make-signoff-2). Either way the top's
  mutants group passes without the proofs that could replace its four
  survivors (they stay counted as survivors: 27 of 30 and 19 of 20 caught).
- Flat timing passes by 1.0 ps at func SS (`tri3` outputs, whose budget it
  counts from a slice register); it rests on the top's 40 ps repair margin.
- Both levels are larger than the plan's estimates: the design holds about
  350,000 placed cells with the six slices, against 158,000. Both stay within
  the locked size bars.
- The routed slice stands at 53.1%, so the final drop's 8% of slice logic does
  not fit within its 54% as planned. The final revision is not started.
- The slice's mutant draw passes with one mutant to spare (26 of 30 caught in
  signoff-slice-4). The bench took 31.6 s in signoff-slice-4 and
  signoff-top-10 (50 s in signoff-slice-3).
- CI has run `make check` in 45 to 67 minutes, above the 20-minute aim; most
  of it is the top's mutant draw.

## Building

You need the installed EDA tools described in `tools/README.rst` (synthesis,
the router, the simulator and the equivalence checker), OpenROAD for pictures
and flat timing, Verilator, Yosys, Python 3, ImageMagick for the run pictures,
and the sign-off command `signoff`, which is the project's sign-off. The ASAP7
platform is read from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make check` | The test command: slice synthesis and placement with its gates, equivalence, the floorplan targets, early sign-off of both levels, and bench, coverage and mutants at both levels. CI runs it through `.ci/run`. |
| `make signoff` | Both levels from a clean checkout to GDS and views, the sign-off command on the slice and then the top, and the project's own checks: clock-tree slew, flat timing, scan shift, four-state reset and the floorplan targets on the final layouts. 3 hours 28 minutes from a clean checkout (make-signoff-2). On a machine of 47 GB or so, start it in a session of its own (`setsid`) and run `flow/common/proofs_first.sh SESSION LOG` beside it, or the kernel may end the top's sign-off command while the mutant proofs run. |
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
