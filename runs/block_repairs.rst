Block repairs
=============

Four faults of the base revision were mended together, so that the block is
laid out once more: ``DONE`` rose while the last beats of a render pass still
waited in the top's east-edge stage, the drained status read low in the first
cycles after reset, an AHB-Lite transfer cut by a fabric reset ended with
OKAY, and no make target wrote the top's hand-off views. The commit messages
of ca12bb3, 1af4a93, a5eccae, 7fc7596, ba42e94 and 7236003 give each cause and
its test.

Bench
-----

Each new test fails on the base revision (5df4e20) and passes on the repaired
RTL. The sign-off bench allows twelve runs, so the tests run inside existing
runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Test added
     - On 5df4e20
   * - ``pass_end``
     - for each rasterizer, ``DONE``, ``STATUS.SLICE_DRAINED`` and
       ``SLICE_STATUS.DRAINED`` stay 0 while both beats of the last tile wait
       at ``triK`` with ready low
     - ``STATUS 00003f0a: DONE while 2 beats of the pass wait at tri0``
   * - ``reset_fabric``
     - a master not reset with the slave; the fall of ``fabric_rst_n`` swept
       over 64 points of a write's and a read's data phase; every cut transfer
       ends with ERROR and a cut write leaves the old or new value
     - ``transfer cut by fabric reset: hreadyout 1 hresp 0 after the first edge``
   * - ``reset_both``
     - ``STATUS`` at the first answered edge after power-up, after 40 gpu
       resets and 20 resets of both, release swept over a ``fabric_clk``
       period; every OKAY read is 0x00003F00
     - with only the AHB-Lite repair applied: ``STATUS 00000000 at edge 3``
       in 20 trials

The scheduler's reset value of its drained copy is not visible at the ports
alone: the earliest capture of ``STATUS`` after a reset is two ``gpu_clk``
edges after the release, when the slices' idle flags already reach it. The
test fails on the idle flags' reset values.

Outline
-------

The first layout of the repaired RTL (41,442 cells, 6,986.5 um2) had a slice
core two sites narrower, because the floorplan sized it from the synthesized
area on every build. The slice became 234.414 um wide and the top's die
727.758 um. The core is now frozen at its size at RTL freeze, 232.362 x
154.98 um, so the slice stays 234.522 x 157.14 um and the top 728.73 x 458.73
um with the same pins.

Slice routing
-------------

On the frozen core the route stage's three calls left 435, 91 and 25 router
markers, and the routed repair ended with 27: shorts on M2 to M5 at the top
corners of banks 1 and 2, where wires from the highest pins of a pin edge
leave over the corner. Cell density in the rows above the banks is 0.3 to 0.6,
below the 0.6 to 0.8 farther up, so the wires and not the cells crowd there.
Taking the wires off every net of the cells within 3 um of each marker (565
nets) and routing them again left 76 and then 35 markers, and was dropped.

More detailed-route calls while the count falls (six instead of three) took
the 25 markers to 20, where they stayed. The markers come from the global
route counting the corners at full capacity, so the slice's global route now
cuts the grid capacity within 3 um of each bank's top corner by 30% on M2 to
M5. Trials from the same clock-tree database, judged at global route and at
the first detailed-route call:

.. list-table::
   :header-rows: 1

   * - Capacity cut
     - Setup after the global-route repair, SS
     - Markers after the first call
   * - none
     - +24.0 ps
     - 435 (25 after three calls, 20 after six)
   * - every memory corner (26), 4 um, 50%
     - -119.6 ps
     - 0
   * - the banks' 8 corners, 4 um, 50%
     - -41.6 ps
     - 0
   * - the banks' 8 corners, 3 um, 30% (kept)
     - -18.8 ps
     - 0

The routed repair of the kept layout (slice-repair-1) ends with no marker after
its two rounds, at setup +53.7 ps and hold +25.8 ps at SS, and hold +10.4 ps
at FF, in the flow's own timing of the extracted wires.

Top routing
-----------

The top built against that slice (top-repair-1) did not route: the first
detailed-route call left 49,637 markers and the second stopped at 49,628.
They lie in the spine's top 20 um under u_slice1 (y 280 to 300 um, x 250 to
400 um), between the north slices' pin edge, the fixed L2 input loads and the
read-return splitters, mostly shorts on M6, M4 and M2. The timing-driven
placement had packed those rows to a cell density of 0.6 to 0.7, against 0.3
to 0.5 in the first layout of the repaired RTL, which routed with no marker.
Two placements from the same synthesis ran side by side. At a placement
density of 0.45 the same band still left 28,646 markers after the first call,
at a cell density of about 0.45 there, so density alone does not explain it.
At 0.50 the route closed in one call with no marker (top-repair-2), and the
routed repair ends at setup +40.2 ps (SS) and hold +9.8 ps (FF) in the flow's
timing. The top now places at 0.50. What else makes that band hard to route
was not found.

Hand-off views
--------------

``make -j 3 top-abstract`` wrote the top's LEF abstract (728.73 x 458.73 um,
4,166 pins) and its slow and fast Liberty views from top-repair-2 in 10
seconds, each corner in a session of its own. ``tri0_valid`` leaves the clock
pin after 817 ps in the slow view and 498 ps in the fast one. The 24.5 minutes
given in the commit that added the target were the whole command, which also
laid out the top again from synthesis on, because the design description that
the synthesis reads had changed since (the bench's run list); the views
themselves took seconds.

Sign-off
--------

signoff-slice-5 is the whole slice run with ``--record`` on slice-repair-1:
SIGNOFF PASS, 28 groups.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 799 s
   PASS  drc          3 of 3 items passed, 1434 s
   PASS  routing      6 of 6 items passed, 1453 s
   PASS  mutants      2 of 2 items passed, 1768 s
         survivors 3, 10, 19, 22 (all); 90, 91, 92 (control)
   SIGNOFF PASS bfe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +58.0 ps at func SS and hold +10.3 ps at FF, IR drop 0.80%, routed
utilization 53.1%, mutants 26 of 30 and 17 of 20.

signoff-top-11 is the whole top run with ``--record`` on top-repair-2, with
``flow/common/proofs_first.sh`` beside it. The kernel ended one mutant proof
(20.9 GB); another ran into the 45 minute limit. It ended after 3 hours 3
minutes with SIGNOFF FAIL: 28 groups pass and electrical fails.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3375 s
         survivors 0, 16, 28 (all); 106 (control)
   PASS  ir           2 of 2 items passed, 5747 s
   PASS  lvs          7 of 7 items passed, 6168 s
   FAIL  electrical   17 of 19 items passed, 6434 s
         fail slew/shift/SS: 1 pins over; worst rebuffer20511/A 0.3449 ns (at most 0.32)
         fail slew/capture/SS: 1 pins over; worst rebuffer20511/A 0.3449 ns (at most 0.32)
   PASS  slack        57 of 57 items passed, 6435 s
   PASS  clocks       24 of 24 items passed, 10195 s
   PASS  drc          3 of 3 items passed, 10306 s
   PASS  routing      6 of 6 items passed, 10998 s
   SIGNOFF FAIL bfe_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +52.3 ps at func SS and hold +9.8 ps at FF, IR drop 0.84% (VDD) and
0.83% (VSS), port skew 18.2 ps, 11,924 um2 of cells. ``signoff/pending`` was
written after the run had started, so the run did not read it and its verdict
is FAIL rather than OPEN. Its ``--record`` renewed the top's rows of
``runs/signoff.csv``. The pin over the slew limit is the fixed load of the input port
``l2_1_arready`` at (481.5, 297.5) um, under the east edge of ``u_slice1``.
In the test modes the port is driven by the tester's BUFx2. Its wire holds
37.8 fF, against 31.4 fF for the next L2 input, because the router took it down
from the north edge in 12 pieces on M7 joined by 13 steps on M6 and two on M5. The flow's repairs leave
the fixed L2 loads and their nets alone, and they time the ports with the
functional driver (BUFx4), not the tester's. The item stands in
``signoff/pending``.

Two trials on a copy of the routed database (5_4_fix), outside the flow, took
the net's wires off and routed it alone again. Neither removed the steps:
without a layer rule the route came out with more pieces on M6 than before,
and held to M7 it still stepped on M6 between nine M7 pieces. Neither was
extracted or judged, and neither is in the flow.

L2 input repeater
-----------------

The routed top now ends with a stage of its own, ``5_5_ports``
(``flow/top/port_wires.tcl``, commit 49f2dd9). It reads the routed top in shift
mode, times all 564 L2 inputs at the slow corner on the flow's extraction, with
the tester's BUFx2 on each port, and puts a BUFx4f in the nearest top row in
front of each input that comes within 15% of the 320 ps limit (272 ps or more).
At the north edge only the channels between the slices have rows, so the
repeater stands in a channel's mouth; the stage fails if no row lies within
4 um of the pin sideways and 6 um of the north edge, and each of the two
guards was seen to stop it (a reach of 1 um, a depth of 2.5 um). The margin is
the routed repair's: the flow's extraction reads these long port wires lower
than the sign-off command does (``l2_1_arready`` at 322.1 ps against 344.9 ps
on top-repair-2).

Trials on a copy of top-repair-2's routed database, each from its 5_4_fix
stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - ``l2_1_arready``, flow's extraction, shift SS
     - Taken
   * - as routed
     - 322.1 ps (sign-off 344.9 ps)
     - 
   * - rule of double spacing on the net, the wires of every other net on M7
       within 0.2 um of its pin's track taken off (61 nets), all routed again
     - 338.4 ps: the router took the net down the channel east of ``u_slice1``
       on M3
     - no
   * - repeater in the nearest top row
     - the port drives about 2 fF; slowest L2 input 260.0 ps
       (``l2_1_rdata[142]``, untouched)
     - yes

top-repair-3 is top-repair-2 with that stage (commit 49f2dd9). The stage picks
``l2_1_arready`` alone and puts ``port_repeater71540`` at (484.110, 456.030)
um, 2.77 um east of the pin, in the top rows of the channel between
``u_slice1`` and ``u_slice2``. The two changed nets route with no marker in 7
seconds of detailed routing, the stage takes 21 seconds, and ``6_final``'s
timing in the flow is unchanged (setup +40.2 ps at SS, hold +9.8 ps at FF).
The repeater drives the wire that the port drove before, on the same route.
Commit 4a0747f changes only the stage's comments; the top built again from it
gives the same files (``flow/common/same_inputs.py``: 43 of signoff-top-12's
44 inputs equal, and the GDS equal record by record apart from its time
stamps).

.. image:: pictures/top_l2_1_arready_before.png
   :width: 45%
.. image:: pictures/top_port_repeater.png
   :width: 45%

The pictures come from ``scripts/net_picture.py``, x at 60 and y at 6 pixels a
micron: on the left the net as top-repair-2 routed it, drawn from its
``5_4_fix.def`` with

.. code-block:: text

   python3 scripts/net_picture.py --def build/top/5_4_fix.def --lef CELL_LEFS SLICE_LEF \
     --net l2_1_arready --out before.svg --margin 2 --xscale 60 --yscale 6 \
     --title "top-repair-2 (commit ab96275), stage 5_4_fix: before the repeater"

and on the right the nets into and out of the repeater on top-repair-3
(``make build/top/pictures/port_repeater.svg``). ``top_port_repeater_top.png``
shows the top 4.5 um of the same at one scale.

On signoff-top-12's SS parasitics, a timing run outside the flow (the
router's timer with the slow libraries and the shift-mode constraints, from a
script that is not in the tree) reads ``l2_1_rdata[142]`` as the slowest L2 input at
296.8 ps, and no L2 input at 300 ps or more; with the func-mode constraints the
worst path from ``l2_1_arready`` has 98.9 ps of setup slack at SS, against
107.1 ps on signoff-top-11's parasitics before the repeater. The commit
message of 49f2dd9 gives a gain of 3.8 ps there; that compared the flow's
parasitics after with the sign-off command's before, and is wrong.

signoff-top-12 is the whole top run (``make signoff-top``, 8 jobs) on
top-repair-3, with ``signoff/pending`` empty and
``flow/common/proofs_first.sh`` beside it. The kernel ended two mutant proofs
(13.2 and 30.9 GB), so the survivors were not tried for equivalence. It ended
after 2 hours 15 minutes with SIGNOFF PASS:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1347 s
   PASS  lvs          7 of 7 items passed, 1686 s
   PASS  drc          3 of 3 items passed, 4880 s
   PASS  electrical   19 of 19 items passed, 4916 s
   PASS  slack        57 of 57 items passed, 4918 s
   PASS  ir           2 of 2 items passed, 5212 s
   PASS  clocks       24 of 24 items passed, 7599 s
   PASS  routing      6 of 6 items passed, 8107 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures are signoff-top-11's but for the one cell: setup +52.3 ps at func
SS, hold +9.8 ps at FF, IR drop 0.84%, port skew 18.2 ps, 86,549 placed cells
(one more) and 11,923.6 um2 of cells (0.1 um2 more); mutants 27 of 30 and 19
of 20, survivors 0, 16, 28 and 106 as before. It ran without ``--record``:
its record group compares it with signoff-top-11's rows of
``runs/signoff.csv`` and passes, and those rows stay.

Own checks
----------

All pass on the final layouts, slice-repair-1 and top-repair-3 (make targets
as in the README); the top's were run again on top-repair-3, flat timing on
signoff-top-12's parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, six mode and corner runs on signoff-top-12's parasitics
     - pass; func SS setup +11.5 ps, FF hold +9.8 ps
   * - Clock-tree slew
     - slice 55.4 ps slow, 50.1 typical; top ``gpu_clk`` 43.4 and 35.4,
       ``fabric_clk`` 38.6 and 26.9
   * - Scan shift
     - 8 slice chains and 16 top chains; ``scan_en`` reaches all 13,604 and
       14,542 scan flops
   * - Four-state reset
     - slice 10 and top 42 control outputs known after reset
   * - Floorplan targets on the final layouts
     - 0 failures; SLVT share slice 4.5%, top 13.9%

The scan shift check first failed on the slice: its trace of ``scan_en``
stopped at a CKINVDCx16 cell that the repairs put on the tree, and read 160
flops as missed while the shift simulation passed. It now passes through
clock inverters, and still fails when the enable of one flop is tied low.
