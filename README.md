# Milkfish-BFE

Milkfish-BFE is the position-buffer binning front end of a tile-based GPU. A
binning pass stores the transformed position of each unique vertex once in L2.
Render passes read the positions back for each tile through a banked read cache
in each of six slices and send assembled 384-bit triangles to six rasterizers.
The design is built on ASAP7 at 850 MHz, as the top `bfe_top` with six copies
of the hardened partition `bfe_slice`.

![Routed top level: six slices in two rows around the spine, keep-out in the spine's west half](runs/pictures/top_route.png)

## Targets and results

The figures are from the layout of the repaired RTL at commit 49f2dd9 (runs
slice-repair-1 and top-repair-3 in `runs/block_repairs.rst`) and its sign-off
runs signoff-slice-5 and signoff-top-12. The slice is as laid out and signed
off at commit ab96275; 49f2dd9 adds one stage to the top's flow, and later
commits build the same files. Layout figures rest on the memories'
typical-only timing views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `gpu_clk`, SS 0.63 V 100 C | 850 MHz (1.176 ns) | Slice: setup +58.0 ps (SS), hold +10.3 ps (FF), every mode, in the sign-off command's timing. Top: setup +52.3 ps (func SS), hold +9.8 ps (FF), every mode and corner, in the sign-off command's timing; flat timing across the hierarchy +11.5 ps (func SS) and +9.8 ps (FF) | signoff-slice-5, signoff-top-12 |
| Hit latency | at most 9 cycles | 8 cycles (one in the top's east-edge stage) | bench |
| Triangles a cycle, strip-heavy workload, lowest slice | at least 0.8 | 0.813 sustained | bench |
| SLVT share of cells | at most 25% | slice 4.5%, top 13.9% (final layouts) | floorplan targets on slice-repair-1 and top-repair-3 |
| Slice outline and utilization | about 3:2, 50% at RTL freeze | 234.52 x 157.14 um (1.49), core frozen at its RTL-freeze size; 49.9% planned, 51.8% placed, 53.1% routed | slice-repair-1, signoff-slice-5 |
| Slice routing layers | M1 to M5 | M1 to M5 | signoff-slice-5 |
| Top outline and layers | about 3:2, M1 to M7 | 728.73 x 458.73 um (1.59), M1 to M7 | top-repair-3 |
| Channels between slices | at most 12 um | 10.42 um | top-repair-3 |
| Keep-out | 35 x 35 um plus 3 um halo at 40% of the width, mid-height; no cells, no M1 to M4 | blockages at (270.99, 208.87) to (311.99, 249.87) um, no cell, row or M1 to M4 supply wire inside | top-repair-3 |
| Pin edges | vertex west, triangles east, L2 north, AHB-Lite and scan south | 324 west, 2,322 east, 1,396 north (L2 on every fourth M7 track, 172 to 557 um), 124 south | top-repair-3 |
| Static IR drop | 2.5% a rail (slice 1.0%, top 1.5%) | slice 0.80%; top 0.84% | signoff-slice-5, signoff-top-12 |
| Clock-tree slew | 60 ps (typical; the project also holds it at slow) | slice 55.4 ps slow, 50.1 typical; top `gpu_clk` 43.4 ps slow, 35.4 typical, `fabric_clk` 38.6 slow, 26.9 typical (worst tree pin) | slice-repair-1, top-repair-3 |
| Port skew of the top's clock | 5% of the period (58.8 ps), the sign-off command's limit | 18.2 ps | signoff-top-12 |
| Cells | slice about 24,000, top about 14,000 | slice 41,429, top 41,618 at synthesis | signoff-slice-5, signoff-top-12 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | `make` writes all of them; the top's LEF abstract and its slow and fast Liberty views come from `make top-abstract` | top-repair-3 |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS; top: SIGNOFF PASS | signoff-slice-5, signoff-top-12 |

## What is closed and what is open

RTL freeze is declared at commit 9f27cdc (specification, section RTL freeze).
Four faults of that base were mended in one new layout: `DONE` rose while the
last beats of a render pass waited in the top's east-edge stage (and
`SLICE_STATUS.DRAINED` with it), the drained status read low in the first
cycles after reset, an AHB-Lite transfer cut by a fabric reset ended with
OKAY, and no make target wrote the top's hand-off views. The bench has a test
for each RTL fault that fails on the base and passes now
(`runs/block_repairs.rst`). The base's layout needed no ECO script or metal
patch of its own: every repair is a scripted flow stage that runs again on a
new layout, so nothing of the base's layout is kept apart.

Both levels are built from synthesis to GDS and views by `make`, and both
pass their whole sign-off runs. The routed slice (slice-repair-1) passes
signoff-slice-5, SIGNOFF PASS, with mutants, coverage, gatesim, equivalence,
crossings, slack in every mode at both corners, clocks, DRC, LVS by tracing and
IR drop. The routed top (top-repair-3) passes signoff-top-12, SIGNOFF PASS
with 30 groups: slack in every mode and corner (setup +52.3 ps at func SS, hold
+9.8 ps at FF), electrical, clocks (port skew 18.2 ps against 58.8), DRC, LVS
by tracing, IR drop, routing, levels, mutants (27 of 30 and 19 of 20 caught)
and record among them. Its hand-off views are written. The top's last flow
stage puts a repeater in a channel's top row in front of each L2 input that the
tester's BUFx2 drives near the slew limit in the test modes; on this layout
that is `l2_1_arready` alone, whose 160 um wire had read 344.9 ps against 320
ps in signoff-top-11. The project's own checks pass on the final layouts: flat
timing across the hierarchy in every mode and corner (func SS setup +11.5 ps,
FF hold +9.8 ps, on signoff-top-12's parasitics), clock-tree slew at both
levels, scan shift through all 8 slice and 16 top chains, four-state reset at
both levels and the floorplan targets.

`signoff/pending` is empty. Open, with their figures in `runs/`:

- The L2 inputs' slew in the test modes has little margin where no channel
  is near: the repeater stage can only serve an input within 4 um of a
  channel's top rows, and fails the build if one farther away comes within
  15% of the limit. On signoff-top-12's parasitics the slowest L2 input,
  `l2_1_rdata[142]` over `u_slice2`, reads 296.8 ps against 320 in a timing
  run outside the flow (`runs/block_repairs.rst`). On top-repair-2 the flow's extraction read the
  five slowest L2 inputs 7 to 16% lower than the sign-off command's
  parasitics did.
- The top's whole sign-off run needs more than the machine's 47 GB while its
  mutant proofs run (one proof reached 37 GB). With
  `flow/common/proofs_first.sh` running beside it, which puts the proof
  processes first in line for the kernel's OOM killer, the kernel ends proofs
  rather than the sign-off command, and the top's mutants group then passes
  without the proofs that could replace its survivors.
- The top's placement density of 0.50 was chosen from two trials (0.45 left
  28,646 router markers in the spine's top rows under `u_slice1`, 0.50 none).
  Why that band is hard to route was not found, so a later change to the top
  may meet it again.
- Both levels are larger than the plan's estimates: the design holds about
  350,000 placed cells with the six slices, against 158,000. Both stay within
  the locked size bars.
- The routed slice stands at 53.1%, so the final drop's 8% of slice logic does
  not fit within its 54% as planned. The final revision is not started.
- The slice's mutant draw passes with one mutant to spare (26 of 30 caught,
  survivors 3, 10, 19 and 22; 17 of 20 in control logic, survivors 90, 91 and
  92, in signoff-slice-5).
- `make signoff` has not run as one command since the repair; its parts ran
  one by one (`runs/block_repairs.rst`). CI has run `make check` in 43 to 67
  minutes, above the 20-minute aim; most of it is the top's mutant draw.

## Building

You need the installed EDA tools described in `tools/README.rst` (synthesis,
the router, the simulator and the equivalence checker), OpenROAD for pictures
and flat timing, Verilator, Yosys, Python 3, ImageMagick for the run pictures,
and the sign-off command `signoff`, which is the project's sign-off. The ASAP7
platform is read from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make check` | The test command: slice synthesis and placement with its gates, equivalence, the floorplan targets, early sign-off of both levels, and bench, coverage and mutants at both levels. CI runs it through `.ci/run`. |
| `make signoff` | Both levels from a clean checkout to GDS and views, the sign-off command on the slice and then the top, and the project's own checks: clock-tree slew, flat timing, scan shift, four-state reset and the floorplan targets on the final layouts. 3 hours 28 minutes from a clean checkout at commit a59a988 (make-signoff-2), before the top's views were added to it. On a machine of 47 GB or so, start it in a session of its own (`setsid`) and run `flow/common/proofs_first.sh SESSION LOG` beside it, or the kernel may end the top's sign-off command while the mutant proofs run. |
| `make slice` | Slice to GDS, views, pictures and its clock check (`flow/slice/README.rst`). |
| `make top-gds` | Top to GDS against the slice's views (`flow/top/README.rst`). |
| `make top-abstract` | The top's LEF abstract and its slow and fast Liberty views from its final database. `make top` builds them with the GDS. |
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
