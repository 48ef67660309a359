Top sign-off
============

signoff-top-1 is the whole sign-off run on the top of top-route-7 (commit
66e7dfc), started after the slice's SIGNOFF PASS. It had run for about two
hours when this record was written, and the drc, clocks, electrical items
beyond those below, levels, goals and record checks had not reported. Its
verdict is therefore not known here.

.. code-block:: text

   PASS  size, structure, design, bench, equiv, coverage, rtl, placement, gatesim
   PASS  mutants      2 of 2 items passed, 1480 s
   FAIL  lvs          1 of 3 items passed, 1566 s
         fail gds/cells: 6 cells differ between the GDS and the database: u_slice0 (bfe_slice) is not
         at its place in the GDS, ...
   PASS  power, grid, crossings (16 of 16), macros, parasitics, corners
   FAIL  electrical   10 of 19 items passed, 6327 s
         fail slew/func/SS: 30 pins over; worst _045631_/A1 1.125 ns (at most 0.32)
   FAIL  slack        55 of 63 items passed, 6334 s
         fail output_setup/shift/SS: -4.4786 ns, gpu_rst_n to l2_1_wvalid; 18 of 3148 endpoints miss
         fail setup/shift/SS: -0.015413 ns, fabric_rst_n to u_ahb_regs.u_reg_file.read_data[3]$_DFFE_PP_/D
   FAIL  ir           0 of 2 items passed, 6827 s
         fail drop/VDD: 3.8423 % (at most 1.5), 26.9 mV at u_slice1 (362.076, 378)

Every func item of slack passes at every corner. The failures and their
causes, as far as they were read:

- lvs: the GDS merge took the DEF location of each mirrored north-row slice as
  its origin, so those slices lay 157.14 um low, over the spine. The merge now
  places every block by its DEF place; a merge of the same DEF puts the three
  at y 299.43 to 457.49 um. The GDS has not been judged again.
- electrical: the routed repair stage of the top runs setup and hold repair
  only. 30 pins, on nets that the router took round the slices, are over the
  320 ps slew limit.
- slack: in shift and capture, gpu_rst_n reaches the L2 valid outputs through
  the port gates with a 5 ns output budget; the path crosses the die from the
  south edge. The fabric_rst_n path misses by 15.4 ps in those modes.
- ir: the top's grid is fed over its 67 M7 pin shapes, and the drop peaks over
  u_slice1 near the north edge, where the L2 pins leave no strap room. 3.84%
  against the 1.5% of the top's share.

Flat timing
-----------

The project's flat timing script (``make flat-timing``) was run once on the
flow's own parasitics of the top (``6_final.spef``) and the slice's sign-off
parasitics, since signoff-top-1 had written no parasitics yet. In func at the
slow corner it gave setup -126.2 ps (tri3 output ports) and hold -54.4 ps (L2
inputs into the read intakes). With all slice registers in the mean clock
arrival, the top's east-edge stage registers, which the clock splits of
top-route-6 put up to 120 ps after the top's mean, lose that much of the output
budget. The other modes and the fast corner were not run.

All five items stand in ``signoff/pending``.

Rebuilt top
-----------

signoff-top-2 is a set of partial runs (``--only``, each in a folder of its
own) on top-route-9 at commit 1ff572e, whose final DEF equals top-route-7's.
The test-mode constraints now hold both resets high, as the tester does
through shift and capture, and the reset crossing entry for those modes was
dropped, since it no longer matched anything.

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 1476 s
         fail pending/gds/cells: nothing fails under the pending row bfe_top:lvs:gds/cells: remove the row
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    15 of 15 items passed, 345 s

The slack run had timed func and capture at SS, TT and FF and shift at FF
when this was written, and none of their endpoints has a negative slack. The
worst setup endpoints are now register paths into
``u_ahb_regs.u_reg_file.read_data[4]``: +726.6 ps in shift at FF and +231.1 ps
in capture at SS, where signoff-top-1 had -4.2225 and -4.4786 ns from gpu_rst_n
to l2_1_wvalid. Capture at SS holds +38.9 ps of hold, and the worst hold in capture
at FF is +8.3 ps. Shift at TT is clean as well (worst setup +553.0 ps). Shift at SS had
not finished when the run was stopped, so ``bfe_top:slack`` stays in the
pending list.

The pending row for lvs was removed. Electrical, drc, clocks, ir, levels and
record were not run again on this layout; the whole run is still to be made.

IR drop at the top
------------------

The drop of signoff-top-1 sits almost wholly inside the slices' supply pins.
The analysis stands each slice in as one instance of 70.25 mW (the slice's own
sign-off run) and draws that current at the midpoint of each of the slice's 44
VDD and 44 VSS M5 straps, the pin shapes of its abstract. Each strap is
0.12 um wide, so about 3.9 ohm a micron, and its midpoint lies 3.5 um from the
nearest top M6 strap in the north row (1.6 um in the south row). About 2.3 mA
a strap over that length gives most of the 26.9 mV. The slice itself draws that
current along the whole strap, through its M4 grid.

An experiment outside the flow (ir-experiment-1, OpenROAD's analyze_power_grid
on the top's floorplan grid, slices' power alone) gave:

.. code-block:: text

   slice supply pins as in the abstract          26.9 mV  3.84 %  (matches signoff-top-1)
   M6 pair of 1.6 um over each slice's middle     11.6 mV  1.66 %  (no V5 cut is generated for it)
   pins cut into 1.08 um pieces along each strap   0.8 mV  0.11 %

A run of the same analysis with the power of every top cell as well ended with
near-zero voltages on about a million cell pins, which is no solution, and its
scripts were not taken into the project. The item stays open in
``signoff/pending``: it is not settled whether the sign-off figure is the
analysis's view of a hardened block, to be listed as a tool row with an own
check standing in, or calls for a grid that lands a top strap on every slice
strap's midpoint.

ir-experiment-2 repeated that analysis on the top's floorplan (the grid of
commit 1ff572e; the last line on top-route-10's floorplan, which has the same
grid) with M6 straps of usable widths through the midpoints. pdngen makes V5
cuts for them. The worse rail of each:

.. code-block:: text

   grid as built                                        26.9 mV  3.84 %
   M6 pair 0.288 um through the midpoints, in the grid   11.1 mV  1.59 %  (VSS; VDD 1.56 %)
   M6 pair 0.576 um through the midpoints, in the grid    7.8 mV  1.12 %  (VSS; VDD 1.06 %)
   0.288 um pair and M7 straps at 5.4 um in place of 10.8  6.5 mV  0.92 %
   0.576 um pair added to the built grid (the flow's way)  5.8 mV  0.83 %

The 0.576 um pair, added after the clock tree, is in the flow from commit
04b7d8e (top-route-10). The same analysis on a placed database gave no
solution again (48% on VDD, with the slices' power alone), so the figures
above are from floorplans only; the sign-off run judges the routed top.
