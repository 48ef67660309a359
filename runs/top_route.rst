Top to GDS
==========

These runs took the top from synthesis to GDS against the routed slice's
views (commits 6fa7ef1 to 66e7dfc, runs top-route-1 to top-route-7).

East-edge stages
----------------

top-global-route-1 had left -76.2 ps on ``tri0`` and -65.3 ps on ``tri3``,
below the 60 ps spare that the plan set for its fallback, and -93.3 ps from
``l2_0_rid`` into the read splitters' slot multiplexers. Each ``tri`` bus now
passes a two-entry register stage and each arbiter's R channel a read intake of
the same kind (see the specification, section Port budgets). Built as skid
buffers, these took the top's synthesized netlist to 49,938 cells against the
sign-off bar of 42,000. Rebuilt with two clock-gated entries written and read
in turn, a bit costs two registers and one multiplexer, and the netlist has
41,677 cells. A first global route then missed by 13.9 ps from ``l2_0_rvalid``
to the read intake's clock-gate enable, whose clock arrives ahead of the
registers'. Since the entry at the write pointer is free whenever ready is high,
it now loads on ready alone.

Clock balance
-------------

The routed slice's views tabulate the clock arrival against the pin slew, so
the placement constraints read no insertion delay from them at first. They now
read 279.0 ps (slow) and 173.8 ps (fast) at 20 ps. The tree stage had also read
the plain constraints over the placement ones, which left the slice pins at the
placement latency during the tree stage's repair; it now starts from the plain
constraints. After the tree, the slices' registers arrive 25 to 36 ps after
the mean of the top's registers (546.7 ps at the slow corner).

Bus layers
----------

With every bus net held to M6 and M7, global route ended at -1.6 ps with no
gcell edge over its tracks, but the router left 575,162 markers, 319,231 of
them shorts on M6 in the spine, and stopped after one pass. Held to M4 to M7
from the same clock tree, it still left 327,128 and rose again. With the full
M2 to M7 range it ended its first call with none, in about six minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route, slow setup
     - Router markers
   * - top-route-1
     - stages as skid buffers, buses on M6 and M7
     - -1.6 ps
     - not routed (49,938 cells)
   * - top-route-2
     - clock-gated stages
     - -13.9 ps
     - not routed
   * - top-route-3
     - entries load on ready
     - +21.7 ps
     - 575,162, stopped
   * - trial
     - buses on M4 to M7
     - +16.1 ps
     - 327,128 and rising, stopped
   * - top-route-4
     - buses on M2 to M7
     - +33.3 ps
     - 0
   * - top-route-5
     - clock nets over 80 um split
     - +5.6 ps
     - 0
   * - top-route-6
     - clock nets over 60 um split by halves
     - +9.3 ps
     - 0
   * - top-route-7
     - stage entries as plain registers, routed repair
     - +38.6 ps
     - 0

Clock slew
----------

The project's clock check failed on top-route-4: four trunk pins of gpu_clk at
61.0 to 93.1 ps at the slow corner (90.6 ps typical). The worst, the input of
``clkbuf_2_0_0_gpu_clk``, hangs on a net of 186 um from a BUFx24 that the
placement estimate had put under 42 ps; the router took it over M6 and M7.
Clock nets whose farthest load lies more than 80 um from the driver were then
split by a buffer halfway (top-route-5, 30 buffers in two passes). That left one pin at 61.1
ps, on a leaf net of 72 um whose six loads spread over 84 um. In top-route-6 the
split length is 60 um, and each half of a net's loads, along the longer side
of their spread, gets its own buffer (86 buffers; 92 in top-route-7).

.. code-block:: text

          mode       corner         pins       buffer         gate     register       memory    insertion
   top-route-4, gpu_clk
          func         slow        16157         93.1         50.8         44.1         41.3  564.8-612.6
   top-route-6, gpu_clk
          func         slow        16311         44.0         32.6         44.1         20.3  703.7-824.4
          func      typical        16311         38.2         24.0         33.1         17.4  529.8-624.9
          func         fast        16311         36.4         20.6         29.4         16.4  431.3-511.7

The splits lengthen the tree: the top's registers now sit 690.9 ps after the
clock pin on the mean at the slow corner, and the slices' registers within
-30.1 to +18.8 ps of that mean.

Result
------

top-route-4, from synthesis to GDS in 7 minutes 23 seconds at eight threads,
and top-route-6 (commit ba0cfcf) with the split clock nets:

.. list-table::
   :header-rows: 1

   * - Stage
     - top-route-4 setup, slow
     - hold, fast
     - top-route-6 setup, slow
     - hold, fast
   * - Clock tree
     - +6.0 ps
     - +10.0 ps
     - +1.0 ps
     - +10.0 ps
   * - Global route
     - +33.3 ps
     - +11.6 ps
     - +9.3 ps
     - +10.2 ps
   * - Routed and extracted
     - +30.3 ps
     - +8.8 ps
     - +4.2 ps
     - +9.2 ps

Path groups on top-route-4's global routes at the slow corner:

.. code-block:: text

   tri0, slice 0 to east-edge stage      397.1 ps
   tri0, east-edge stage to slice 0      448.4 ps
   tri3, slice 3 to east-edge stage      517.4 ps
   tri ports                              33.3 ps  g_tri_stage[3].u_stage.read_pointer -> tri3_data[374]
   AXI, slice 0 to arbiter               127.9 ps
   lanes to slices                       122.1 ps
   L2 ports                               47.9 ps  gpu_rst_n -> l2_0_bready

The placed top has 70,195 cells besides taps and slices (RVT 53,762, LVT
8,082, SLVT 8,351), so the design as placed holds about 350,000 cells with the
six slices, more than twice the 158,000 of the specification's estimate. The
keep-out column carries 580 nets on M2, 759 on M4 and 2,123 on M6 against
2,684, 2,155 and 7,168 tracks. The GDS has 283 cells, with the memories as
black boxes. Not run here: flat timing and the whole sign-off, which follow in
``top_signoff.rst``.

Plain stage registers and routed repair
---------------------------------------

The sign-off command's rtl check could not read the stage as written: its two
entries, an unpacked array written from a generate loop, became an inferred
memory. The entries are now two plain registers behind two written-out clock
gates (commit 4a400f0). That top (top-route-7) routed at +16.6 ps setup and
-0.8 ps hold at the fast corner. A routed repair stage, the slice's with setup
and hold repair only, rerouted 5,252 nets in one round with no marker left:

.. code-block:: text

   5_3_routed   slow, setup 16.6 (TNS 0.0), hold 13.9; fast, setup 201.4, hold -0.8 (TNS -0.8)
   5_3_eco_1    slow, setup 16.2 (TNS 0.0), hold 35.7; fast, setup 201.4, hold 9.8 (TNS 0.0)

Slew repair in the routed repair stage
--------------------------------------

signoff-top-1 found 30 pins over the 320 ps slew limit at SS, the worst
(1.125 ns at ``_045631_/A1``) on a net that an INVx1 drives to three OA222
gates. The flow's own report gives that pin 529 ps: sign-off's delay
calculation puts about twice the flow's slew on the most resistive nets (9.4
kilo-ohm and 54 fF here, the same in both extractions). top-route-8 added slew
and load repair at a 20% margin to the routed repair stage of the same layout,
a setting made in the working copy of commit 1ff572e and never committed:

.. code-block:: text

   repair   1,604 buffers in 1,589 nets, 1,589 cells resized; then 2,982 hold buffers
   reroute  11,740 nets, 1,883 router markers left after three calls
   5_3_eco_1    slow, setup -73.2 (TNS -535.4), hold 36.8; fast, setup 171.6, hold 9.8

The slew repair reached 4 pins over the flow's limit, but broke setup and left
the routes unclean, so the stage went back to setup and hold repair alone.
Rebuilt at commit 1ff572e without that setting (top-route-9), the final DEF is identical to top-route-7's, byte for byte. The slew faults
stay open; a repair of the few listed nets alone, before routing, is the next
step.

Slice supply pair and near-limit slew repair (top-route-10)
-------------------------------------------------------------

top-route-10 is the top built at commit 04b7d8e with eight threads. Two
changes, both after the clock tree, so that synthesis, floorplan, placement and
the tree are identical to top-route-7 (``3_3_place.def`` and ``4_cts.def``
compared byte for byte):

- An M6 pair of 0.576 um (VDD below, VSS above, 0.096 um apart) along each
  slice's middle line, where the supply pins' midpoints lie, added before global
  routing (``flow/top/slice_straps.tcl``). A first build with the pair in the
  floorplan's grid (same commit's files, pair in ``pdn.tcl``) changed the
  placement through the router's estimate over the slices, and its detailed
  route still had 358 markers after 21 minutes, 340 of them in the channel
  between u_slice0 and u_slice1 at the north edge, on L2 bus nets; global
  route had closed at -43.8 ps there against +38.6 ps. That build was stopped.
- The routed repair stage also repairs slew, on the nets within 15% of the
  320 ps limit and on no other net, in two rounds. A whole-design slew repair on
  the routed top of top-route-7, tried outside the flow in one slow-corner
  session, found 4,430 nets over the slices that it buffered for sharper edges
  than any limit asks, and inserted 4,685 buffers; held to the near-limit nets
  it inserted 200.

.. code-block:: text

   5_1_global_route  slow, setup 26.1 (TNS 0.0), hold 13.7; fast, setup 222.9, hold 10.3
   5_2_route         0 router markers after the first call
   5_3_routed        slow, setup 22.3 (TNS 0.0), hold 9.2; fast, setup 221.5, hold -0.0
   round 1           slew repair of 139 nets: 160 buffers; 3,337 hold buffers; 6,854 nets rerouted, 0 markers
   5_3_eco_1         slow, setup -16.1 (TNS -16.1), hold 40.3; fast, setup 189.0, hold 10.5
   round 2           slew repair of 8 nets: 6 buffers; setup repair taken back; 2,232 hold buffers; 0 markers
   5_3_eco_2         slow, setup -16.3 (TNS -16.3), hold 40.2; fast, setup 190.8, hold 10.5
   slew over 320 ps  2 pins in the flow's report (load_slew94919/A 353.8 ps, load_slew94920/A 326.3 ps)

The setup miss is one path, ``u_arbiter1.l2_wdata[114]`` to the output
``l2_1_wdata[114]``, whose long net to the north edge took three slew repair
buffers in round 1 (up to 101 ps a stage at SS). In round 2 the setup repair
reached +10.1 ps on its estimate, then took its nine resizes back because the
full timing of the changed nets came out worse (its note in
``5_3_eco.log``). The two slew pins are inputs of buffers that round 2 added.
Both stand as flow figures; the sign-off run on this layout is in
``top_signoff.rst``.

Routed fix stage (top-route-11)
-------------------------------

top-route-11 is top-route-10's routed repair database taken through the new
fix stage of commit ef3c71e (``5_4_fix``), four threads. The resizer's setup
repair had taken its changes back in round 2 of top-route-10 (+10.1 ps on its
own steps, -103 ps when it timed the design in full), and again in a trial on
the same routed repair database outside the flow (-16.3 ps left). The fix
stage grows the slowest buffer of each path under the 10 ps setup margin, and
the buffer that drives each pin over the slew limit, two sizes a step, timed on
the extracted wires, for up to five steps:

.. code-block:: text

   5_4_routed   slow, setup -16.3 (TNS -16.3), hold 40.2; fast, setup 190.8, hold 10.5
   steps        8, 5, 2, 2 and 1 buffers grown; worst setup -6.6, +4.0, -0.8, +5.8, +10.1 ps
   reroute      16 nets, 0 router markers after the first call
   5_4_fix_1    slow, setup 10.2 (TNS 0.0), hold 40.2; fast, setup 221.6, hold 10.5
   slew         l2_0_rdata[252] into load_slew94919/A 353.6 ps (limit 320)

The remaining slew pin is an input port's net: the pin stands at x = 362.3 um
on the north edge over u_slice1, and the first buffer in the channel at
x = 239.8 um, so 122 um of wire hangs on the port's stated driver, and the
stage has no buffer to grow there. A wider wire, a buffer near the pin or a pin
over the channel would serve. Not judged by the sign-off command yet.


Tree spacing and L2 input cells (top-route-12)
----------------------------------------------

top-route-12 is commit ba7740b built from the top's floorplan to GDS at eight
threads on top-route-10's synthesized netlist; the floorplan, global placement
and port repair DEFs have the same checksums as top-route-10's.

Clock tree. signoff-top-3 failed port skew (71.6 ps against 58.8) and flat
timing failed in every mode. Read from top-route-10's tree stage (slow corner,
placement wires, each register at the mean of its early and late arrival):
the split of long clock nets after the tree put up to 19 buffers on one path
(34 stages from the root to ``g_tri_stage[3]``, whose trunk ran west to
x = 267 um and back), the port registers lay at 837 to 962 ps
(``g_tri_stage[3]`` 955 ps on average, ``g_tri_stage[0]`` 865 ps), and the
slices' internal registers (pin plus the view's 279.0 ps) 43 to 101 ps ahead of
the top's mean. Two trials of the tree stage on the same placement, outside the
flow: the tree builder's own buffer spacing of 60 um with no split left the
port registers at 646 to 701 ps and the slices 16 to 24 ps after the top's
mean; the old tree evened out afterwards by the router's tree repair added
5,819 hold buffers and was not taken further. The flow now takes the first.
After 60 um spacing, four clock nets run 60.7 to 78.5 um from driver to
farthest load (three of them leaf nets with 2 to 12 loads).

L2 inputs. In top-route-10 every L2 input over u_slice1 but 38 fed a cell in a
channel mouth, and the routed repair's slew step had added buffers there on
port nets (``load_slew94919`` at x = 239.8 um for a pin at x = 362.3 um,
47 fF). The detailed-placement stage now moves each cell of an L2 input's net
that stands north of the spine, and the buffers in line behind it, to the top
eight spine rows under the pin, and holds the port net. A first build that
moved outputs too (2,714 cells into the top row) ended detailed routing with
26,741 markers, and one with inputs alone (819 cells, eight rows) with 29,597;
both had the same cause, below.

Global-route repair. In both failed builds the setup repair on the global
routes ended with a step that sizes every cell together, which inserted 12,805
and 15,211 buffers (in the second build, load_slew cells: 19,277 against
3,558 before it) and left 8,531 and 11,197
overflow in the global routes; the markers lay at the spine's edges under the
slices (x 275 to 525 um, y 275 to 300 um; 82 to 86 markers a window where
there were more nets than tracks). From the second build's tree database:
with steps of a few cells (in the flow, and in a trial outside it) the repair still inserted 15,723; without
its finish (a trial outside the flow) 309 went in, and the router ended its
first call with 0 markers in 105 s. Trials with only one of the two changes (tree spacing on top-route-10's
placement; L2 cells with the old tree) also routed clean, and their repair's
finish inserted no buffer. The flow now leaves the finish out on the global
routes.

.. code-block:: text

   3_3_place          819 cells moved under 564 L2 inputs; slow setup 15.5 ps
   4_cts              slow, setup 8.2 (TNS 0.0), hold 36.6; fast, setup 238.2, hold 10.0
                      top mean 632.6 ps (SS), slices' internal +24.1 to +33.8 ps from it
   5_1_first_routes   slow, setup -47.2 (TNS -164.9), hold 35.2; fast, setup 184.7, hold 8.7
   5_1_global_route   slow, setup 73.6 (TNS 0.0), hold 12.2; fast, setup 252.6, hold 10.0
   5_2_route          0 router markers after the first call (120 s)
   5_3_routed         slow, setup 21.7 (TNS 0.0), hold -3.0; fast, setup 218.8, hold -0.1
   round 1            slew repair of 222 nets (219 buffers); 1,876 hold buffers; 4,242 nets rerouted, 0 markers
   5_3_eco_1          slow, setup -6.9 (TNS -6.9), hold 39.8; fast, setup 202.7, hold 12.0
   round 2            slew repair of 8 nets; 439 hold buffers; 764 nets rerouted, 0 markers
   5_3_eco_2          slow, setup 13.2 (TNS 0.0), hold 41.1; fast, setup 202.7, hold 12.0
   5_4_fix, 6_final   unchanged: slow setup 13.2, hold 41.1; fast setup 202.7, hold 12.0
   slew over 320 ps   none in the flow's report (func, slow corner)

From global route to the merged GDS the build took 6.5 minutes. The sign-off run on
this layout is signoff-top-4 in ``top_signoff.rst``.

Test controls in the slew repair (top-route-13)
-----------------------------------------------

signoff-top-4 read slew faults on the scan_mode tree in func at SS
(``load_slew77621/A`` 519.1 ps, and six pins of the logic that it feeds near
the south slices), which the flow's own report did not list: scan_mode is held
constant by case analysis in every mode, and the router's timer gives a
constant net no edge (0 ps at ``_045629_/Y``), where the sign-off timer reads
539 ps. With the case analysis on scan_en and scan_mode lifted, the router's
timer read the same pins as the sign-off run (566.8 ps at
``load_slew77621/A``). Commit 6804d45 lifts it while the routed repair lists
and repairs slew, and sets it back after.

Trial, not kept: the L2 input wires at the least pitch carried up to 42 fF in
the sign-off extraction (``l2_1_rdata[206]``, a straight 160 um M7 drop to
``rebuffer1907`` under its pin), so the tester's BUFx2 reached 356 ps at the
pin and 414 ps at the far end in shift and capture at SS. A build with twice
the least spacing on M6 and M7 for these nets (a non-default rule) routed
clean, but the router could not keep the rule between the dense pins at the
north edge and ran the wires along the edge on M2 to M5 (written as tapers):
177 pins over the limit in the flow's own func report, up to 624 ps. The rule
was dropped again.

top-route-13 is commit 6804d45 built from the floorplan at four threads. Its
placement, tree, global and detailed routes are those of top-route-12 (the
tree stage's DEF has the same checksum).

.. code-block:: text

   5_2_route          0 router markers after the first call
   5_3_routed         slow, setup 21.7 (TNS 0.0), hold -3.0; fast, setup 218.8, hold -0.1
   round 1            slew repair of 224 nets; 0 markers
   5_3_eco_1          slow, setup -5.5 (TNS -5.5), hold 39.8; fast, setup 202.8, hold 12.0
   round 2            slew repair of 11 nets; 0 markers
   5_3_eco_2, 6_final slow, setup 13.2 (TNS 0.0), hold 41.1; fast, setup 202.8, hold 12.0
   slew over 320 ps   none in the flow's report, nor with scan_en and scan_mode set free

L2 pin spacing and fixed L2 input cells (top-route-14 to top-route-17)
----------------------------------------------------------------------

signoff-top-5 had left 42 L2 read-channel inputs over the 320 ps slew limit in
shift and capture at SS. The sign-off extraction of signoff-top-4 shows why:
``l2_1_rdata[206]`` holds 42.2 fF, of which 4.3 fF to ground and 17.6 and
18.6 fF to ``l2_1_rdata[204]`` and ``l2_1_rdata[205]``, which ran on the next
M7 tracks for most of the 162 um drop over ``u_slice1``. Each build below ran
from the floorplan to GDS in 8 to 12 minutes at four threads. Wire
capacitances are the flow's own extraction of the 536 read-channel inputs
(``l2_[01]_r*``), which read ``l2_1_rdata[206]`` at 39.6 fF in top-route-13
against the sign-off extraction's 42.2.

.. code-block:: text

   build            L2 input wires (fF)        wires off    flow slack at SS / FF (ps)   router
                    worst   median   95%       their track  setup    hold SS  hold FF    markers
   top-route-13     39.6    24.6     33.1      -            +13.2    +41.1    +12.0      0
   top-route-14     30.2    16.3     27.2      80           +21.8    +35.5    +11.7      0
   top-route-15     32.4    17.5     24.1      -            +44.1    +33.9    +11.3      0
   top-route-16     32.7    16.2     19.0      27           +40.3    +35.9    +11.9      0
   top-route-17     29.4    16.1     19.5      22           +40.4    +32.7    +10.5      0

- top-route-14 puts the L2 pins on every fourth M7 track instead of every
  second (``TOP_L2_PIN_SPREAD``), from 172 to 557 um along the north edge.
  It was built from a working copy with this change alone. signoff-top-6
  (electrical alone on this layout) passed every item: the worst pin was
  ``rebuffer1929/A`` at 302.8 ps in shift and capture at SS, the input of
  ``l2_1_rid[2]``, whose wire ran 140 um on the track next to
  ``l2_1_rid[3]`` (17.4 fF between them). Flat timing on the flow's
  parasitics missed func SS setup by 14.4 ps (``l2_1_wdata[102]``, output).
  80 of the 536 wires ran most of their length off their pin's track: the
  legalizer had moved their cells up to 2 um aside, since the rows within
  the slices' 1 um halo are cut, and the router then made the jog high up.
- top-route-15 is top-route-14 with a setup margin of 40 ps in the repairs
  after the tree. Flat timing on its parasitics met func SS by +38.1 ps, but
  one input wire held 32.4 fF.
- top-route-16 fixes each input's load in the highest free row under its
  pin, with its input pin on the pin's track, and keeps the 40 ps margin. The
  wires over the slices became straight, but ``l2_1_rdata[7]``, whose pin
  stands over the channel east of ``u_slice1``, kept its cell 120 um down the
  channel (32.7 fF; 328 ps in the project's own check of capture at SS on the
  flow's parasitics).
- top-route-17 (commit 925064f) places the loads of pins over the channels
  too, at the channel's top rows: 563 of the 564 L2 inputs' loads stand fixed
  under their pins. The same check of capture at SS on the flow's parasitics
  reads at most 271.3 ps on any pin, and no L2 input among the worst. Flat
  timing on the flow's parasitics: func SS setup +9.8 ps, hold +21.9; func
  FF setup +188.8, hold +9.2. The SLVT share rose from 6.7% to 13.7% of the
  cells with the larger margin (target at most 25%); the floorplan targets
  hold on the final layout (``make top-check TOP_CHECK_STAGE=6_final``, 0
  failures).

Two trials were not kept:

- M7 routing obstructions on every free track between two neighbouring L2
  pins over the north slices, so that each wire keeps its own track there.
  The outputs, whose cells stand at the channel mouths, need those tracks to
  step across; global routing left an overflow of 1,736, routed setup fell to
  -169.7 ps (a ``u_slice2`` write-data path), and read-channel wires reached
  57.5 fF on detours to the channels. The build was stopped in its routed
  repair.
- Twice the least spacing on M6 and M7 for the input nets (a non-default
  rule) with the pins on every fourth track: the router detoured the ruled
  nets, worst 55.8 fF, mean 27.2.

top-route-17 was copied to ``build/top`` for the whole sign-off run
signoff-top-7. Comments in ``flow/top/config.mk`` and
``flow/top/port_cells.tcl`` were edited after the build, and the build's
stages were then marked up to date with ``make -t``; the scripts of the
commits since then differ from the build's only in comments.
