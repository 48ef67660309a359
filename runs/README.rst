Runs
====

Each row is a run that decided something. Layout figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the memories' typical views derated
by 1.5, so every slack here is an estimate. Placement runs use ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - slice-place-1
     - 07d0964
     - ``bfe_slice``
     - detailed placement
     - +68.7
     - 0
     - +27.7
     - not routed
     - not routed
     - 234.41 x 157.14 um, 51.7%
     - `slice_placement.rst`
   * - slice-place-2
     - 39709f6
     - ``bfe_slice``
     - detailed placement (landing check)
     - +62.2
     - 0
     - +37.0
     - not routed
     - not routed
     - 234.52 x 157.14 um, 52%
     - `slice_placement.rst`
   * - slice-closure-1
     - dabebf1
     - ``bfe_slice``
     - routed repair, GDS, views
     - +64.1 (sign-off, SS)
     - 0
     - +9.4 (sign-off, FF)
     - none
     - 0 router markers
     - 234.52 x 157.14 um
     - `slice_closure.rst`
   * - top-place-1
     - 0ae1ea4
     - ``bfe_top``
     - detailed placement, trial global route
     - +57.1 (-263.2 on global routes)
     - 0 (-367,712 on global routes)
     - +46.6
     - 93 crowded gcells
     - not routed
     - 727.76 x 458.73 um, 69.6%
     - `top_placement.rst`
   * - slice-route-1
     - 5ef3684
     - ``bfe_slice``
     - detailed route, GDS, views
     - -4.8 (sign-off, SS)
     - 0 in the flow
     - met (sign-off)
     - routable
     - 10 shorts, 4 markers
     - 19,097 um2 of cells, 53%
     - `slice_route.rst`
   * - top-global-route-1
     - 0f05333
     - ``bfe_top``
     - clock tree, global route
     - -93.3
     - -24,629
     - +37.0 (fast +10.4)
     - 2 gcell edges over by one
     - not routed
     - 728.73 x 458.73 um, 59,149 cells
     - `top_global_route.rst`
   * - bench-1
     - 420d360
     - both
     - RTL bench, 12 runs
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_and_mutants.rst`
   * - mutants-top-1
     - 420d360
     - ``bfe_top``
     - mutants, 24 of 30 and passed control
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_and_mutants.rst`
   * - mutants-top-2
     - 39709f6
     - ``bfe_top``
     - mutants, 26 of 30 and 18 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_and_mutants.rst`
   * - mutants-slice-1
     - 39709f6
     - ``bfe_slice``
     - mutants, 23 of 30 and passed control
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_and_mutants.rst`
   * - mutants-slice-2
     - 4d0db8b
     - ``bfe_slice``
     - mutants, 24 of 30 and passed control
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_and_mutants.rst`
   * - slice-closure-2
     - e8ae5a3
     - ``bfe_slice``
     - synthesis to GDS and views, clock drivers sized
     - +63.0 (flow, SS)
     - 0
     - +9.3 (flow, FF)
     - none
     - 0 router markers
     - 234.52 x 157.14 um, 53.1%
     - `slice_signoff.rst`
   * - signoff-slice-1
     - e8ae5a3
     - ``bfe_slice``
     - whole sign-off, mixed tree
     - +64.7 (sign-off)
     - 0
     - +9.2 (sign-off)
     - none
     - drc pass
     - 41,679 cells at synthesis
     - `slice_signoff.rst`
   * - signoff-slice-2
     - 581c59f
     - ``bfe_slice``
     - whole sign-off with --record, OPEN on mutants
     - +64.7 (sign-off)
     - 0
     - +9.2 (sign-off)
     - none
     - drc pass
     - 
     - `slice_signoff.rst`
   * - signoff-slice-3
     - 126a953
     - ``bfe_slice``
     - whole sign-off, SIGNOFF PASS
     - +64.7 (sign-off)
     - 0
     - +9.2 (sign-off)
     - none
     - drc pass, IR 0.80%
     - 
     - `slice_signoff.rst`
   * - top-route-1
     - 6fa7ef1
     - ``bfe_top``
     - east-edge stages as skid buffers, global route
     - -1.6
     - -1.6
     - +10.3 (FF)
     - over 115% in 5% of the die
     - not routed
     - 49,938 cells at synthesis
     - `top_route.rst`
   * - top-route-2
     - 23d051e
     - ``bfe_top``
     - clock-gated stages, global route
     - -13.9
     - -24.1
     - +10.2 (FF)
     - 
     - not routed
     - 41,677 cells at synthesis
     - `top_route.rst`
   * - top-route-3
     - 9f27cdc
     - ``bfe_top``
     - detailed route, buses on M6 and M7
     - +21.7 (global route)
     - 0
     - +11.0 (FF)
     - 
     - 575,162 markers, stopped
     - 
     - `top_route.rst`
   * - top-route-trial
     - 9f27cdc
     - ``bfe_top``
     - detailed route, buses on M4 to M7
     - +16.1 (global route)
     - 0
     - +11.5 (FF)
     - 
     - 327,128 markers, stopped
     - 
     - `top_route.rst`
   * - top-route-4
     - 393fa63
     - ``bfe_top``
     - synthesis to GDS, buses on M2 to M7
     - +30.3 (extracted)
     - 0
     - +8.8 (FF)
     - none
     - 0 router markers
     - 728.73 x 458.73 um
     - `top_route.rst`
   * - top-route-5
     - edabb73
     - ``bfe_top``
     - synthesis to GDS, clock nets over 80 um split
     - +5.5 (extracted)
     - 0
     - +6.5 (FF)
     - none
     - 0 router markers
     - 728.73 x 458.73 um
     - `top_route.rst`
   * - top-route-6
     - ba0cfcf
     - ``bfe_top``
     - synthesis to GDS, long clock nets split
     - +4.2 (extracted)
     - 0
     - +9.2 (FF)
     - none
     - 0 router markers
     - 728.73 x 458.73 um, 70.8%
     - `top_route.rst`
   * - top-route-7
     - 66e7dfc
     - ``bfe_top``
     - synthesis to GDS, plain stage registers, routed repair
     - +16.2 (extracted)
     - 0
     - +9.8 (FF)
     - none
     - 0 router markers
     - 728.73 x 458.73 um
     - `top_route.rst`
   * - top-route-8
     - 1ff572e
     - ``bfe_top``
     - routed repair with slew repair (trial, not kept)
     - -73.2 (extracted)
     - -535.4
     - +9.8 (FF)
     - none
     - 1,883 router markers
     - 728.73 x 458.73 um
     - `top_route.rst`
   * - top-route-9
     - 1ff572e
     - ``bfe_top``
     - synthesis to GDS, GDS merge by DEF place; DEF as top-route-7
     - +16.2 (extracted)
     - 0
     - +9.8 (FF)
     - none
     - 0 router markers
     - 728.73 x 458.73 um
     - `top_route.rst`
   * - signoff-top-1
     - 66e7dfc
     - ``bfe_top``
     - whole sign-off of top-route-7, stopped before drc, clocks, levels and record
     - -4478.6 (shift, sign-off)
     - 
     - pass (sign-off)
     - none
     - lvs, electrical, slack, ir fail
     - 
     - `top_signoff.rst`
   * - signoff-top-2
     - 1ff572e
     - ``bfe_top``
     - partial runs on top-route-9: lvs, crossings, slack
     - +231.1 (capture SS); shift SS not finished
     - 
     - 
     - none
     - lvs and crossings pass
     - 
     - `top_signoff.rst`
   * - ir-experiment-2
     - 1ff572e
     - ``bfe_top``
     - floorplan grid analysed outside the flow: 0.83% drop with a 0.576 um M6 pair through the slices' pin midpoints (slices' power alone)
     - 
     - 
     - 
     - 
     - 
     - 
     - `top_signoff.rst`
   * - top-route-10
     - 04b7d8e
     - ``bfe_top``
     - synthesis to GDS; M6 pair over the slices' middles, near-limit slew repair
     - -16.3 (extracted)
     - -16.3
     - +10.5 (FF)
     - none
     - 0 router markers
     - 728.73 x 458.73 um
     - `top_route.rst`
   * - top-route-11
     - ef3c71e
     - ``bfe_top``
     - fix stage on top-route-10's routed repair, GDS
     - +10.2 (extracted)
     - 0
     - +10.5 (FF)
     - none
     - 0 router markers
     - 728.73 x 458.73 um
     - `top_route.rst`
   * - signoff-top-3
     - 04b7d8e
     - ``bfe_top``
     - whole sign-off of top-route-10
     - -0.023 (func SS, sign-off)
     - -0.023
     - +9.7 (FF, sign-off)
     - none
     - drc and lvs pass; electrical and slack open
     - 
     - `top_signoff.rst`
   * - top-route-12
     - ba7740b
     - ``bfe_top``
     - synthesis to GDS; tree builder's 60 um spacing, L2 input cells under their pins, global-route repair without its finish
     - +13.2 (extracted)
     - 0
     - +12.0 (FF)
     - none
     - 0 router markers
     - 728.73 x 458.73 um
     - `top_route.rst`
   * - top-route-13
     - 6804d45
     - ``bfe_top``
     - routed repair lists slew with scan_en and scan_mode set free; otherwise as top-route-12
     - +13.2 (extracted)
     - 0
     - +12.0 (FF)
     - none
     - 0 router markers
     - 728.73 x 458.73 um
     - `top_route.rst`
   * - top-route-spacing-trial
     - 9dd00ee (working copy)
     - ``bfe_top``
     - twice the least spacing on M6 and M7 for the L2 input wires (not kept)
     - +11.1 (extracted)
     - 0
     - +11.9 (FF)
     - none
     - 0 router markers; 177 slew faults in the flow's report
     - 
     - `top_route.rst`
   * - signoff-top-4
     - 9dd00ee
     - ``bfe_top``
     - whole sign-off of top-route-12, SIGNOFF FAIL
     - +17.7 (func SS, sign-off)
     - 0
     - +11.5 (FF, sign-off)
     - none
     - drc and lvs pass; electrical open; slack and clocks fail only on stale pending rows; levels fails on the slice's stale report
     - 
     - `top_signoff.rst`
   * - signoff-top-5
     - 6804d45
     - ``bfe_top``
     - electrical, slack and clocks on top-route-13
     - +18.8 (func SS, sign-off)
     - 0
     - +11.3 (FF, sign-off)
     - none
     - electrical: 42 L2 input pins in shift and capture at SS
     - 
     - `top_signoff.rst`
   * - signoff-slice-4
     - f020d9c
     - ``bfe_slice``
     - whole sign-off, SIGNOFF PASS; the top's levels check then passes
     - +64.7 (sign-off)
     - 0
     - +9.2 (sign-off)
     - none
     - drc pass, IR 0.80%
     - 
     - `slice_signoff.rst`
   * - top-route-14
     - working copy before 925064f
     - ``bfe_top``
     - L2 pins on every fourth track, GDS
     - +21.8
     - 0
     - +11.7 (FF)
     - none
     - 0 router markers
     - 233,350 um2 of cells, 71%
     - `top_route.rst`
   * - top-route-15
     - working copy before 925064f
     - ``bfe_top``
     - top-route-14 with a 40 ps setup margin, GDS
     - +44.1
     - 0
     - +11.3 (FF)
     - none
     - 0 router markers
     - 
     - `top_route.rst`
   * - top-route-16
     - working copy before 925064f
     - ``bfe_top``
     - L2 input loads fixed under pins over slices, GDS
     - +40.3
     - 0
     - +11.9 (FF)
     - none
     - 0 router markers
     - 
     - `top_route.rst`
   * - top-route-17
     - 925064f
     - ``bfe_top``
     - L2 input loads fixed under every pin, GDS
     - +40.4
     - 0
     - +10.5 (FF)
     - none
     - 0 router markers
     - 233,356 um2 of cells, 71%; SLVT 13.7%
     - `top_route.rst`
   * - signoff-top-6
     - working copy before 925064f
     - ``bfe_top``
     - electrical on top-route-14
     - 
     - 
     - 
     - 
     - every item passes; worst 302.8 ps (capture and shift, SS); fails only on the pending row
     - 
     - `top_signoff.rst`
   * - signoff-top-7
     - d3994b7
     - ``bfe_top``
     - whole sign-off of top-route-17, SIGNOFF FAIL on record alone
     - +58.0 (func SS, sign-off)
     - 0
     - +10.3 (FF, sign-off)
     - none
     - drc, lvs, electrical pass; IR 0.83%; record: cell area and setup slack moved from signoff-top-4's figures
     - 
     - `top_signoff.rst`
   * - signoff-top-8
     - f9cbf33
     - ``bfe_top``
     - placement and slack on top-route-17 with ``--record``: runs/signoff.csv renewed
     - +58.0 (func SS, sign-off)
     - 0
     - +10.3 (FF, sign-off)
     - none
     - record failed only on the pending row read at its start
     - 
     - `top_signoff.rst`
   * - signoff-top-9
     - c7dae48
     - ``bfe_top``
     - whole sign-off of top-route-17 with 12 jobs; ended by the kernel for lack of memory 6.5 minutes in, no verdict
     - 
     - 
     - 
     - 
     - 
     - 
     - `top_signoff.rst`
   * - signoff-top-10
     - c7dae48
     - ``bfe_top``
     - whole sign-off of top-route-17 with 8 jobs: SIGNOFF PASS
     - +58.0 (func SS, sign-off)
     - 0
     - +10.3 (FF, sign-off)
     - none
     - drc (672 of 3,358 windows), lvs, electrical pass; IR 0.83%
     - 11,801 um2 of cells
     - `top_signoff.rst`
   * - clean-rebuild-1
     - c7dae48
     - both
     - ``make slice top-gds`` on a clean clone, 17 minutes; every input of signoff-slice-4 and signoff-top-10 equal, GDS apart from time stamps
     - 
     - 
     - 
     - 
     - 
     - 
     - `top_signoff.rst`
   * - make-signoff-1
     - a59a988
     - both
     - ``make signoff`` on a clean clone: slice SIGNOFF PASS; the top's sign-off command ended by the kernel for lack of memory, no verdict; flat timing could not read the top's parasitics
     - 
     - 
     - 
     - 
     - 
     - 
     - `top_signoff.rst`
   * - make-signoff-2
     - a59a988
     - both
     - ``make signoff`` on a clean clone, exit 0 in 3 h 28 min: SIGNOFF PASS at both levels, every own check passes (mutant proofs first in line for the kernel's OOM killer)
     - +64.7 slice, +58.0 top (SS, sign-off)
     - 0
     - +9.2 slice, +10.3 top (FF, sign-off)
     - none
     - drc, lvs pass at both levels
     - 11,801 um2 of cells (top)
     - `top_signoff.rst`
   * - slice-repair-1
     - 207c5bb
     - ``bfe_slice``
     - repaired RTL to GDS and views on the frozen core; bank-corner capacity cut in global routing
     - +53.7 (flow, SS)
     - 0
     - +10.4 (flow, FF)
     - none
     - 0 router markers
     - 234.52 x 157.14 um, 53.1%
     - `block_repairs.rst`
   * - top-repair-1
     - 207c5bb
     - ``bfe_top``
     - detailed route failed: 49,628 markers in the spine's top rows under ``u_slice1``, placement density 0.60
     - +68.0 (flow, SS, global routes)
     - 0
     - 
     - none
     - 49,628 markers
     - 728.73 x 458.73 um
     - `block_repairs.rst`
   * - top-repair-2
     - ab96275
     - ``bfe_top``
     - to GDS and hand-off views at placement density 0.50 (0.45 left 28,646 markers)
     - +40.2 (flow, SS)
     - 0
     - +9.8 (flow, FF)
     - none
     - 0 router markers
     - 728.73 x 458.73 um
     - `block_repairs.rst`
   * - signoff-slice-5
     - ab96275
     - ``bfe_slice``
     - whole sign-off with ``--record`` on slice-repair-1: SIGNOFF PASS, 28 groups
     - +58.0 (sign-off, SS)
     - 0
     - +10.3 (sign-off, FF)
     - none
     - drc, lvs pass
     - 8,986 um2 of cells
     - `block_repairs.rst`
   * - signoff-top-11
     - ab96275
     - ``bfe_top``
     - whole sign-off with ``--record`` on top-repair-2, 3 h 3 min: SIGNOFF FAIL, 28 groups pass, electrical fails on one pin in the test modes at SS (344.9 ps on the fixed load of ``l2_1_arready``)
     - +52.3 (sign-off, SS)
     - 0
     - +9.8 (sign-off, FF)
     - none
     - drc, lvs pass
     - 11,924 um2 of cells
     - `block_repairs.rst`
   * - top-repair-3
     - 49f2dd9
     - ``bfe_top``
     - top-repair-2 with the stage ``5_5_ports``: a BUFx4f in the channel's top row in front of ``l2_1_arready``, 2.77 um from its pin
     - +40.2 (flow, SS)
     - 0
     - +9.8 (flow, FF)
     - none
     - 0 router markers
     - 728.73 x 458.73 um
     - `block_repairs.rst`
   * - signoff-top-12
     - 49f2dd9
     - ``bfe_top``
     - whole sign-off on top-repair-3, 2 h 15 min: SIGNOFF PASS, 30 groups; record passes against signoff-top-11's rows
     - +52.3 (sign-off, SS)
     - 0
     - +9.8 (sign-off, FF)
     - none
     - drc, lvs pass
     - 11,924 um2 of cells
     - `block_repairs.rst`
   * - workload-order-1
     - 6426d99
     - ``bfe_top``
     - RTL bench, workload run on 64 cases in each of two lane orders
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_and_mutants.rst`

`landing_check.rst` records the landing check and each of the project's own
checks failing on a bad input.

The pictures in ``pictures/`` come from ``make slice-pictures`` and ``make
top-pictures`` (OpenROAD's ``save_image`` on the placed DEF), reduced with
ImageMagick's ``convert -resize`` by ``make runs-pictures``. The pictures of
single nets (``top_port_repeater*.png``, ``top_l2_1_arready_before.png``) are
drawn from the DEF by ``scripts/net_picture.py`` and converted by ImageMagick;
``block_repairs.rst`` gives the command of the one drawn from an earlier
layout.
