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

Whole sign-off of top-route-10 (signoff-top-3)
----------------------------------------------

signoff-top-3 is the whole sign-off run (``signoff run signoff/bfe_top.toml
-j 12 --record``) on top-route-10 at commit 04b7d8e. The groups as they
reported:

.. code-block:: text

   PASS  lock, size, structure, design, equiv, bench, rtl, coverage, placement, gatesim
   PASS  mutants      2 of 2 items passed, 1506 s
   PASS  crossings    15 of 15 items passed, 2921 s
   PASS  grid         7 of 7 items passed, 4278 s
   PASS  parasitics   3 of 3 items passed, 4691 s
   OPEN  electrical   12 of 19 items passed, 4692 s
         fail slew/func/SS: 1 pins over; worst load_slew94919/A 0.3567 ns (at most 0.32)
         fail slew/shift/SS: 12 pins over; worst load_slew94919/A 0.4924 ns, load_slew94920/A 0.4394 ns
         fail slew/shift/TT: 2 pins over; fail slew/shift/FF: 1 pin over (same for capture)
   OPEN  slack        56 of 57 items passed, 4703 s
         fail setup/func/SS: -2.3e-05 ns, vtx0_valid to u_scheduler.u_lane0_intake.out_data[137]$_DFFE_PP_/D;
              1 of 32017 endpoints miss
   PASS  corners      14 of 14 items passed, 4705 s
   PASS  power        4 of 4 items passed, 5295 s
   PASS  lvs          7 of 7 items passed, 7782 s
   PASS  drc          3 of 3 items passed, 8401 s
         note: the deck ran on 672 of the die's 3358 windows; --seed draws others
         note: 272571 markers lie in 15 rules that stock blocks break too, and are not judged
   FAIL  ir           2 of 3 items passed, 10468 s
         fail pending/*: nothing fails under the pending row bfe_top:ir: remove the row

   PASS  exceptions   3 of 3 items passed, 12652 s
   FAIL  clocks       23 of 24 items passed, 12653 s
         fail port_skew/func/SS/gpu_clk: 0.071641 ns (at most 0.0588), g_tri_stage[0].u_stage.read_pointer$_DFFE_PP_/CLK
              at 0.8173, mean 0.8889; 103 of 7265 port registers over
   PASS  constrained  26 of 26 items passed, 12653 s
   PASS  sdc          33 of 33 items passed, 12657 s
   PASS  macros       7 of 7 items passed, 12724 s

The routing, levels, goals, faults and record checks had not reported at
23:00, after 3 hours 35 minutes, while the routing check ran tile by tile; the
run was ended with the session, so it gave no verdict and wrote no figures to
``signoff.csv``. The clocks failure is the spread of the top's tree that flat
timing shows below: registers that take port budgets sit up to 71.6 ps from
the mean arrival of such registers, against 58.8 ps allowed. It is listed in
``signoff/pending``.

Worst slack of each mode and corner, from the run's ``setup.rpt`` and
``hold.rpt`` (ns):

.. code-block:: text

   func     SS  setup -0.0000  hold 0.0390    shift/capture  SS  setup 0.1853  hold 0.0390
   func     TT  setup  0.1223  hold 0.0222    shift/capture  TT  setup 0.5153  hold 0.0222
   func     FF  setup  0.1858  hold 0.0097    shift/capture  FF  setup 0.6999  hold 0.0097

The drop is 5.84 mV (0.83%) on VDD and 5.78 mV (0.83%) on VSS, worst at
u_slice1 (362.076, 378.0), where signoff-top-1 read 3.84%: the M6 pair over the
slices' middles takes the slices' current where the analysis draws it. The
ir group failed only on the pending row, which is now removed.

Against signoff-top-1 the slew faults fell from 30 pins (1.125 ns) to one in
func, and every shift and capture slack item now passes. What is left:

- electrical: every pin over the limit is on or just behind an L2 read-channel
  input (``l2_0_rdata[252]``, ``l2_0_rvalid``, ``l2_0_rdata[130]`` and the
  buffers that they feed). Their pins stand on the north edge over u_slice1,
  and the first buffer sits in the channel, up to 122 um away. In shift and
  capture the constraints drive the data ports with a BUFx2 (the tester's
  buffer), so those modes see twelve pins; the flow repairs slew in func only.
- slack: the one setup miss in func at SS (0.023 ps) runs from ``vtx0_valid``
  through ten hold buffers that the routed repair added (``hold79888`` to
  ``hold103614``). Its hold repair pads ends that meet hold narrowly, for
  coupling, by default (2,232 to 3,337 buffers a round). top-route-11's fix
  stage left +10.2 ps of setup in the flow's timing; it has not been judged by
  the sign-off command.

The project's own checks on the same layout (commit 04b7d8e's working copy, the
top's DEF of top-route-10):

.. code-block:: text

   make scan-top            PASS, 16 chains (6,782 bits compared on the longest)
   make top-clocks          pass: gpu_clk register insertion 866.0-1010.6 ps at slow, slices'
                            clock pins 539.0-608.1 ps, worst register clock slew 44.4 ps (slow)
   floorplan targets (6_final.def)  0 failures; SLVT 15,906 of 91,867 cells, 17.3%
   make flat-timing         FAIL in every mode: func SS setup -124.5 ps, hold -49.0 ps;
                            func FF hold -36.3 ps; shift and capture SS hold -23.1 ps, FF -32.6 ps

Flat timing reads the signoff-top-3 parasitics of the top and the slice. The
worst hold path at FF in func runs from ``l2_0_rresp[0]`` into
``u_arbiter0.u_read_intake``: the input budget counts from the register that
lies nearest the mean clock arrival, which flat is a slice's internal register
(clocked at 465.3 ps), while the top's intake register is clocked at 605.2 ps
behind 36 tree stages, many of them the tree's split buffers. The top's tree
places its own registers 866 to 1,011 ps after the clock pin at SS and the
slices' clock pins 539 to 608 ps after it, so the slices' registers, 279 ps
further in, arrive before most of the top's. Balancing the top's registers to
the slices' internal arrival is the open step.

Balanced tree (signoff-top-4) and test controls (signoff-top-5)
---------------------------------------------------------------

signoff-top-4 is the whole sign-off run on top-route-12 (commit ba7740b's
layout; run from commit 9dd00ee, ``signoff run signoff/bfe_top.toml -j 12
--record``), which ended after 2 hours 48 minutes:

.. code-block:: text

   PASS lock, size, structure, design, equiv, rtl, bench, coverage, placement, gatesim,
        crossings (15/15), mutants, grid, lvs, parasitics, corners, drc, macros, power,
        exceptions, constrained, sdc, ir, routing (6/6), goals
   OPEN electrical   13 of 19 items passed
   FAIL slack        57 of 58: every timing item passes; the pending row bfe_top:slack is stale
   FAIL clocks       24 of 25: every clock item passes; the pending row bfe_top:clocks is stale
   FAIL levels       bfe_slice's report (signoff-slice-3) predates a change of rtl/bfe_bus_stage.sv
   SIGNOFF FAIL bfe_top (not signed off)

Port skew of gpu_clk is 30.0 ps against 58.8 (71.6 ps in signoff-top-3), and
the worst clock slew 31.8 ps. IR drop is 0.834% on VDD and 0.826% on VSS. The
slack and clocks items all pass; their failures are the pending rows, which
the run was started with and which are now removed. ``rtl/bfe_bus_stage.sv``
is in the slice's file list but is instantiated only at the top; it changed in
commit 4a400f0, seven minutes after signoff-slice-3's report, so the levels
check asks for a new slice run: signoff-slice-4 passed (``slice_signoff.rst``),
and the top's levels check then passed on its own.

Worst slack of each mode and corner (ns), from each run's timing tables:

.. code-block:: text

                 signoff-top-4 (top-route-12)      signoff-top-5 (top-route-13)
   func     SS   setup 0.0177  hold 0.0401         setup 0.0188  hold 0.0397
   func     TT   setup 0.1576  hold 0.0234         setup 0.1586  hold 0.0231
   func     FF   setup 0.2165  hold 0.0115         setup 0.2161  hold 0.0113
   shift    SS   setup 0.3288  hold 0.0383         setup 0.3289  hold 0.0383
   shift    TT   setup 0.6244  hold 0.0231         setup 0.6244  hold 0.0231
   shift    FF   setup 0.7854  hold 0.0115         setup 0.7854  hold 0.0113

(capture reads the same as shift in both runs.)

Electrical in signoff-top-4: func at SS 9 pins over the 320 ps limit, TT 2,
shift and capture at SS 51 and at TT 2. Seven of them are the scan_mode tree
(``load_slew77621/A`` 519.1 ps), which the flow's timer had not listed
because case analysis holds scan_mode constant (``top_route.rst``,
top-route-13). In shift and capture at SS, 42 more are L2 read-channel inputs:
their wires now drop straight down on M7 from the pins to the cells under
them, but at the least pitch the extraction reads up to 42 fF on such a wire,
and the tester's BUFx2 reaches 356.3 ps at the pin of ``l2_1_rdata[206]`` and
413.7 ps at ``rebuffer1907/A``. Two more (``rebuffer325/A``, ``rebuffer350/A``,
322 to 323 ps) were within a few ps of the limit.

signoff-top-5 is ``signoff run --only electrical,slack,clocks`` on top-route-13
(commit 6804d45's layout, ``-D layout=build/top_n2/6_final``, three cores).
Electrical: every func item and every TT and FF item passes; shift and capture
at SS keep the 42 L2 input pins (worst ``rebuffer1907/A`` 413.7 ps), and
that item stays open in ``signoff/pending``. Slack: every timing item passes;
clocks: every item passes, port skew 30.0 ps, worst clock slew 31.8 ps. Both
groups failed on the stale pending rows, which the run read at its start
(it ran 1 hour 29 minutes beside other runs).

The project's own checks:

.. code-block:: text

   make scan-top (top-route-12 netlists, named on the command line)
                            PASS, 16 chains (6,782 bits compared on the longest); slice PASS, 8 chains
   make top-clocks (top-route-13, flow's extraction)
                            pass: gpu_clk register insertion 644.8-701.0 ps at slow (866.0-1010.6
                            on top-route-10), slices' clock pins 398.5-410.3 ps, worst tree pin
                            slew 47.2 ps (slow) and 40.2 ps (typical)
   floorplan targets (top-route-12 6_final.def)
                            0 failures; SLVT 5,296 of 78,937 cells, 6.7%
   make flat-timing (signoff-top-4 parasitics, signoff-slice-3's slice)
                            func SS setup -21.1 ps (FAIL), hold +21.9 ps; func FF setup +173.5,
                            hold +9.2; shift and capture SS setup +328.5, hold +21.9; FF
                            setup +785.3, hold +9.2

Flat timing was -124.5 ps of setup and -49.0 ps of hold at func SS on
signoff-top-3. What is left runs from ``g_tri_stage[3].u_stage.read_pointer``
(clocked at 683.0 ps) to the ``tri3_data`` outputs, whose budget flat counts
from ``u_slice1/u_read_cache.u_miss_tracker.g_entry[28].way[1]``, the register
nearest the mean arrival once the slices' registers count. The
hierarchical run counts it from a top register and passes these outputs.

L2 input slew on the spread pins (signoff-top-6)
------------------------------------------------

signoff-top-6 ran electrical alone on top-route-14 (L2 pins on every fourth
M7 track; ``-D layout=`` on that build, 42 minutes at eight jobs). Every item
passed, among them slew in shift and capture at SS: the worst pin was
``rebuffer1929/A`` at 302.8 ps against 320 (the load of ``l2_1_rid[2]``, 30.2
fF in the flow's extraction). The group failed only on the pending row
``bfe_top:electrical``, which the run had read at its start. The row was
removed before the whole run on top-route-17 (signoff-top-7).

Whole sign-off of top-route-17 (signoff-top-7)
----------------------------------------------

signoff-top-7 is the whole sign-off run on top-route-17 (commit 925064f's
flow, copied to ``build/top``; run from commit d3994b7 with ``signoff run
signoff/bfe_top.toml -j 12``, without ``--record``). It ended after 3 hours 17
minutes:

.. code-block:: text

   PASS lock, size, structure, design, equiv, rtl, bench, coverage, gatesim, placement,
        mutants, crossings (15/15), lvs, parasitics, electrical (19/19), slack (57/57),
        corners, grid, drc, macros, exceptions, clocks (24/24), constrained, sdc, power,
        ir, routing (6/6), levels, goals
   FAIL record       15 of 17 items passed
        fail cell_area_um2: 11801, recorded as 11366 (within 227)
        fail setup_slack_ns: 0.057951, recorded as 0.017662 (within 0.0235)
   SIGNOFF FAIL bfe_top (not signed off): 29 passed; failed: record

Electrical: the worst slew is 298.2 ps at ``rebuffer881/A`` (the load of
``l2_0_rdata[15]``) in shift and capture at SS, against 413.7 ps in
signoff-top-5; in func at SS 282.2 ps, at TT and FF 254.5 ps. The sign-off
extraction reads the 536 read-channel input wires at most 30.8 fF (median
16.0), against 42.2 fF on top-route-12. Slack: func SS setup +58.0 ps (output
``tri3_data[102]``), +66.8 ps register to register; hold +10.3 ps at func FF.
Clocks: port skew of gpu_clk 28.2 ps against 58.8 (mean arrival 617.5 ps at
SS), worst clock slew 33.2 ps at TT. IR drop 0.834% on VDD and 0.826% on VSS.
The record check compares the run's main figures with ``runs/signoff.csv``,
which signoff-top-4 wrote on top-route-12; the 40 ps margin moved the cell area
by 3.8% and the setup slack by 40 ps. signoff-top-8 (``--only
placement,slack --record -j 12 --out build/signoff_q/record7`` on the same
layout, 43 minutes) passed placement and wrote six figures to
``runs/signoff.csv`` (cell area 11,801 um2, setup slack +57.951 ps, hold
+10.275 ps, die, core, period); its own record check failed only on the
pending row ``bfe_top:record``, which it had read at its start and which is
now removed. No whole top run has been made since.

Six minutes into the run, while the project's ``make top-clocks`` ran beside
it (three timing sessions, 8.6 GB), the kernel ended one of the run's
mutant-proof processes for lack of memory (``yosys``, 13.8 GB). The project's
check was stopped and run again later; the run's mutants group passed (2 of 2
items, 2,989 s).

The project's own checks on top-route-17 (run while signoff-top-7 ran):

.. code-block:: text

   make flat-timing (signoff-top-7's parasitics, signoff-slice-4's slice)
                            func SS setup +1.0 ps, hold +21.9 ps; func FF setup +196.3, hold +9.2;
                            shift and capture SS setup +393.1, hold +21.9; FF setup +789.3,
                            hold +9.2: pass
   make top-clocks (flow's extraction)
                            pass: gpu_clk register insertion 631.4-687.6 ps at slow, slices' clock
                            pins 397.1-405.4 ps, worst tree pin slew 43.7 ps (slow) and 36.2 ps
                            (typical); fabric_clk 295.0-303.5 ps, worst 34.8 ps (slow)
   make scan-top (top-route-17 netlists, named on the command line)
                            PASS, 16 chains (6,782 bits compared on the longest); slice PASS, 8 chains
   make top-check TOP_CHECK_STAGE=6_final
                            0 failures; SLVT 11,497 of 83,958 cells, 13.7%

Flat timing's closest path is still ``g_tri_stage[3].u_stage.read_pointer`` to
``tri3_data[102]``, now +1.0 ps, with the budget counted from a slice
register as before; the 40 ps setup margin of the top's repairs took it from
-21.1 ps.

Whole sign-off after the record renewal (signoff-top-9, signoff-top-10)
-----------------------------------------------------------------------

Both runs are ``signoff run signoff/bfe_top.toml`` on top-route-17, from commit
c7dae48 with an empty ``signoff/pending``, without ``--record``, each with its
own ``--out``. Nothing else ran on the machine during signoff-top-9; during
signoff-top-10, the clean rebuild below ran beside it from 36 to 53 minutes in,
after its mutants group had passed.

signoff-top-9 (``-j 12``) stopped six and a half minutes in: the kernel ended
the sign-off command's own process for lack of memory (14.1 GB resident) while
the mutant proofs ran beside it. Its last line was gatesim (pass); it gave no
verdict.

signoff-top-10 (``-j 8``) ran for 2 hours 30 minutes and passed:

.. code-block:: text

   PASS lock, size, structure, design, equiv, rtl, bench, coverage, gatesim, mutants,
        grid, placement, macros, crossings (15/15), parasitics, electrical (19/19),
        slack (57/57), corners, lvs, exceptions, clocks (24/24), constrained, sdc,
        power, drc, ir, routing (6/6), levels, goals, record (17/17)
   N/A  frozen, rebuilt, antenna, faults
   figures: cell_area_um2=11801 setup_slack_ns=0.057951 hold_slack_ns=0.010275
            power_mw=454.18 wire_length_um=2.3996e+06
   SIGNOFF PASS bfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal signoff-top-7's: setup +58.0 ps at func SS, hold +10.3 ps at
func FF, port skew of gpu_clk 28.2 ps, worst clock slew 33.2 ps, IR drop 0.834%,
worst slew 298.2 ps (``rebuffer881/A``, shift at SS) against 320, 0 router
violations, and the DRC deck on 672 of the die's 3,358 windows. The bench took
31.6 s in the simulator (``rtl_simulation_s``).

Memory: a log of available memory every 10 s showed two mutant-proof
``yosys`` processes of up to 22.5 and 15.8 GB at 7 to 8 minutes in, with
nothing left available. The kernel ended two such processes in this run, at
10 and 21 minutes in (a third, left running by signoff-top-9 after its end,
had been ended before this run started). The mutants group
passed with the notes "survivors were not tried for equivalence" and "not
tried for differences that no output uses", each naming a ``yosys`` exit of
-9: the survivors stay counted as survivors (90% of mutants caught, 95% of
control mutants). After the mutants group, at least 13 GB stayed available.

Rebuild from a clean checkout (clean-rebuild-1)
-----------------------------------------------

``make slice top-gds THREADS=4`` ran on a fresh clone of commit c7dae48, with
an empty home folder and a build folder of its own, while signoff-top-10 ran.
It took 17 minutes for both levels, synthesis to GDS and the slice's views.
``flow/common/same_inputs.py`` then compared it with what the sign-off runs
judged:

.. code-block:: text

   same_inputs.py report (signoff-top-10's report.json) (clean clone)
                            42 of 44 inputs equal; different: build/slice/6_final.gds,
                            build/top/6_final.gds
   same_inputs.py report (signoff-slice-4's report.json) (clean clone)
                            38 of 39 inputs equal; different: build/slice/6_final.gds
   same_inputs.py gds (each level's 6_final.gds, clean clone against the judged one)
                            same apart from time stamps (12,910,059 records in the
                            slice, 50,457,003 in the top)

The synthesized netlists, DEFs, routed netlists, parasitics, LEF abstract and
the three Liberty views of the slice were byte for byte equal (sha256); the
GDS files differ only in the BGNLIB and BGNSTR time stamps. The script was
seen to fail on a copy of the slice's GDS with one coordinate bit changed
(first difference at record 9), on a copy cut three bytes short, and on a
report whose inputs were missing from the folder named.

So signoff-slice-4 and signoff-top-10 judged exactly what ``make`` builds from
commit c7dae48. ``make signoff`` itself was not run as one command: its steps
ran separately (this rebuild; the sign-off command on the slice in
signoff-slice-4, with ``-j 12``, and on the top in signoff-top-10, with ``-j
8``, which the target now gives both levels after signoff-top-9; the project's
own checks on top-route-17 as listed above for signoff-top-7).

Whole sign-off as one command (make-signoff-1, make-signoff-2)
--------------------------------------------------------------

Both runs are ``make signoff`` on a fresh clone of commit a59a988 (the flow
and RTL of c7dae48), with an empty home folder, ``env -i`` and a build folder
of the clone's own, with nothing else running on the machine. The target
builds both levels to GDS and views, runs the sign-off command with 8 jobs on
the slice and then on the top, and then the project's own checks.

make-signoff-1 ended with an error after 68 minutes. The build (17 minutes)
and the slice's sign-off (SIGNOFF PASS, 28 groups) passed. About six and a
half minutes into the top's run, while two mutant-proof ``yosys`` processes
of about 15 GB each ran beside it, the kernel ended the sign-off command's own
process (16.6 GB resident) for lack of memory; the top got no verdict. The
own checks then ran: clock-tree slew at both levels, scan shift, four-state
reset and the floorplan targets passed, and flat timing failed in all six
runs because the top's parasitics, which the sign-off command writes, were
missing.

make-signoff-2 started the same target again from an empty build folder.
Beside it ran the loop that is now ``flow/common/proofs_first.sh`` (then
without its argument checks, and started from outside the clone), which
gives each ``yosys`` process of the run's session an OOM score adjustment of
1000, so that the kernel ends a mutant proof rather than the sign-off
command. It set 100 processes; the
kernel ended two proofs (18.6 and 30.4 GB resident, about 7 and 11 minutes
into the top's run) and nothing else. The run ended with exit status 0 after
12,499 s (3 hours 28 minutes):

.. code-block:: text

   SIGNOFF PASS bfe_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
     setup_slack_ns=0.064699 hold_slack_ns=0.009164 mutants 26 of 30 and 17 of 20 (survivors 3, 10, 19, 22)
   SIGNOFF PASS bfe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
     setup_slack_ns=0.057951 hold_slack_ns=0.010275 cell_area_um2=11801 power_mw=454.18
     mutants: "survivors were not tried for equivalence: yosys exited with -9"
              survivors 0, 16, 28 (all) and 106 (control)
   own checks:
     clocks     worst clock-tree slew, slow / typical: slice 57.4 / 52.6 ps; top gpu_clk 43.7 / 36.2,
                fabric_clk 34.8 / 25.8: pass (limit 60)
     flat       func SS setup +1.0 ps, hold +21.9 ps; func FF setup +196.3, hold +9.2;
                shift and capture SS +393.1 / +21.9, FF +789.3 / +9.2: pass
     scan shift slice 8 chains, top 16 chains: PASS
     fourstate  slice 10 control outputs, top 42, known after every reset: PASS
     floorplan  slice (placed 51.7%, routed 53.1%), top (70.9% of the core, aspect 1.589,
                channels 10.422 um, keep-out, SLVT 3.2% and 13.7%): 0 failures
   make signoff rc=0 elapsed=12499s

The lock group is not applicable in a clone outside the project's folder,
since the locked limits are compared only there; signoff-top-10 and
signoff-slice-4, run in the project's folder, passed it. Every figure equals
signoff-top-10's and signoff-slice-4's. ``same_inputs.py report`` on both
reports against the files that signoff-top-10 and signoff-slice-4 judged: 42
of 44 and 38 of 39 inputs equal; ``same_inputs.py gds`` finds the two levels'
GDS files the same apart from time stamps (50,457,003 and 12,910,059
records).

The top's mutants group passed as in signoff-top-10: its survivors stay
counted as survivors, without the proof that could have replaced them.
Survivor 106 (``pending_valid[1]`` stuck at 0 where the free entry is
chosen) changes the choice only when both entries are valid, and then no
entry is free, so no test can catch it; this was read from the RTL, not
proved.
