Slice sign-off
==============

This run rebuilt the slice from synthesis to GDS and views at commit e8ae5a3
(run slice-closure-2) and then ran the whole sign-off command on it (run
signoff-slice-1, 41 minutes with six to eight jobs).

Clock slew. In slice-closure-1, 30 clock-tree pins reached 60.1 to 62.8 ps at
the slow corner: the inputs of the miss tracker's and retire queue's clock
gates, the memory feed buffers and two upper tree buffers. The tree builder
met its 50 ps aim on its own estimates, but the memory feeds were hung on the
upper nets after it, and the routed wires came out about a quarter slower than
the placement estimate. After the tree, every clock buffer whose loads see
more than 42 ps on the estimate now steps up one size (100 in the first round,
13 in the second). 28 nets driven by a BUFx24 stay between 42 and 47.7 ps on
the estimate, where the wire and not the driver sets the slew.

Views. The views of slice-closure-1 were timed with ideal clocks and
placement parasitics. They are now written from the routed parasitics with
the clock propagated, one corner a session. The clock tree arrival that they
tabulate is 279.0 ps at the slow corner and 173.8 ps at the fast one, read at
a pin slew of 20 ps.

.. list-table::
   :header-rows: 1

   * - Item
     - slice-closure-1
     - This run
   * - Setup, slow corner, in the flow
     - +64.1 ps
     - +63.0 ps
   * - Hold, fast corner, in the flow
     - +9.4 ps
     - +9.3 ps
   * - Worst clock-tree pin, slow / typical
     - 62.8 / 57.9 ps
     - 57.4 / 52.6 ps
   * - Register clock arrival, slow corner
     - 201.7 to 288.0 ps
     - 230.1 to 298.2 ps
   * - Router markers after routed repair
     - 0
     - 0

From the project's clock check (``make slice-clocks``):

.. code-block:: text

          mode       corner         pins       buffer         gate     register       memory    insertion
          func         slow        16073         57.4         49.3         46.2         37.6  230.1-298.2
          func      typical        16073         52.6         41.1         36.9         29.7  171.2-224.2
          func         fast        16073         52.1         39.3         35.2         25.9  138.3-182.9
   clocks: pass, slew 60 ps at typical, slew 60 ps at slow

Sign-off
--------

The top's RTL changed while this run went on (commits 23d051e and 9f27cdc,
which the bench, gatesim and mutants read as the slice's surroundings), so
its function figures belong to a mixed tree; signoff-slice-2 repeats them on
one commit. The whole run (signoff-slice-1) passed 27
checks, among them slack (54 items, every mode at the slow and fast corners),
clocks, electrical, drc, lvs, grid, ir, routing, equiv, rtl, gatesim, crossings
and coverage. Its verdict was SIGNOFF FAIL on one item and OPEN on another:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2402 s
   FAIL  record       error run: runs/signoff.csv has no row for bfe_slice: run once with --record, and commit it
   figures: bench_triangles_per_cycle=0.813 bench_hit_latency_cycles=8 synth_cells=41679 die_area_um2=36853
     core_area_um2=36011 cell_area_um2=8990.3 wire_length_um=6.7345e+05 power_mw=70.245 period_ns=1.176
     setup_slack_ns=0.064699 hold_slack_ns=0.009164 timed_endpoints=88668 exceptions=2 excepted_endpoints=0

The mutant draw over all modules left the same six survivors as before (3, 7,
9, 10, 19 and 22), 24 of 30 against 26 needed; the control draw passed with
survivors 90, 91 and 92. The record check needs a first run with
``--record``, which followed as signoff-slice-2.

Notes that the command printed and that bear on the figures: the memories
have typical-only timing views, so paths through them and the power and IR
drop are estimates; ASAP7 has no LVS deck, so the GDS's metal was traced to
the cells' pins; the DRC deck ran on 77 of the die's 384 windows; the kit has
no antenna rules; IR drop was computed with ideal supplies over the 43 M5 pin
shapes of each rail.

signoff-slice-2 (commit 581c59f, 58 minutes at six jobs, with ``--record``)
repeated the checks on one commit. It gave the same figures, wrote them to
``runs/signoff.csv``, and ended SIGNOFF OPEN on the mutant draw alone (24 of
30, survivors 3, 7, 9, 10, 19 and 22).

Survivors 7 and 9
-----------------

A cycle-by-cycle comparison of every top and slice-0 output over the twelve
bench runs, with each survivor switched on, showed that 3, 19 and 10 change no
output in any cycle, that 22 changes only when lines leave (3 cycles later on
120 of 160 writes in a targeted case), and that 7 and 9 change values that the
interface had left free: the order of write IDs, and how often a line is
written before the end marker. The interface now fixes both (its sections L2
ports and Binning pass records): the n-th line write after ``gpu_rst_n``
carries ID 32 + (n mod 32), and before the end marker a line is written only to
make room for another line of the same ``id[8:3]`` place. The L2 model checks
every write ID, and the binning run has a third pass whose lanes pause halfway
through every line, after which each line must have been written once (32 a
slice). Both checks pass on the RTL; mutant 7 fails all twelve runs and mutant
9 fails the binning run with 64 writes a slice.

signoff-slice-3 (commit 126a953, 46 minutes at eight jobs) then gave SIGNOFF
PASS:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2720 s
   PASS  ir           2 of 2 items passed, 2061 s
         drop/VDD  0.80414 % (at most 1), 5.63 mV at u_read_cache.g_tag[0].u_tag.u_macro
         drop/VSS  0.74843 % (at most 1), 5.24 mV at u_read_cache.g_tag[1].u_tag.u_macro
   PASS  clocks       15 of 15 items passed, 2153 s
         slew/func/TT  36.412 ps (at most 60); port_skew/func/SS/gpu_clk 0.032463 ns (at most 0.0588)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bfe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The draw over all modules caught 26 of 30 (survivors 3, 10, 19 and 22), the
control draw 17 of 20 (90, 91 and 92). The margin over all modules is one
mutant. The bench took 50 s in the run, above the 40 s that the command asks
for, which slows gatesim and the mutants.

Slice sign-off again (signoff-slice-4)
--------------------------------------

The top's levels check failed in signoff-top-4 because signoff-slice-3's
report predates commit 4a400f0, which changed ``rtl/bfe_bus_stage.sv``, a file
in the slice's list that only the top instantiates. The slice's layout is
unchanged. signoff-slice-4 is ``signoff run signoff/bfe_slice.toml -j 12
--record`` started at commit f020d9c on that layout (0d1582c, a record
change, landed while it ran); it took about 24 minutes (a
first attempt beside the top's partial run was ended by the kernel for memory
after its bench check and gave no verdict):

.. code-block:: text

   SIGNOFF PASS bfe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup +64.7 ps, hold +9.2 ps; IR 0.804% (VDD), 0.748% (VSS); port skew 32.5 ps;
   clock slew 36.4 ps (TT); mutants 26 of 30 (all) and 17 of 20 (control), the same survivors

The figures equal signoff-slice-3's, and ``runs/signoff.csv`` kept the same
slice rows. The top's levels check then passed on its own
(``signoff run signoff/bfe_top.toml --only levels``, 62 s).
