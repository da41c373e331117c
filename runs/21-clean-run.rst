Run 21: one ``make signoff`` from an empty build with the leaf slew rule, the net derates and the held clock wiring
=====================================================================================================================

This run is the whole flow and the sign-off in one command, ``make signoff SIGNOFF_ARGS=--record``, in a fresh clone
at ``e24d44e`` with an empty build folder (19:18 to 22:46). The flow ran alone. In the last 17 minutes of the
sign-off command (its ``ir`` and ``routing`` checks) short probes of the final database ran beside it, one OpenROAD
session of about a minute at a time, and the trial below started during the project checks. It is the first whole
build with the three changes of run 20 (``runs/20-leaf-slew.rst``): the tree's leaf slew rule at 48 ps on a
slew-ordered family, the routing stage's late net derates by load count for its setup repair, and the touch-up that
holds the clock wiring through its route. After it, on the run's own databases, come a read of its routing and DRC
failures and of its clock-pin slew, and a trial of the routing fix.

Synthesis to the tree
---------------------

``synth.v`` and ``scan.odb`` are byte-equal to run 20's rebuild (and so to run 19's). The tree differs from run 20's
trial by the limit of its slew rule (48 ps here, 54 ps there).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Reading
     - Run 19
     - Run 21
   * - Standard cells after synthesis (plan 94,361); flip-flops
     - 94,463; 17,584
     - 94,463; 17,584
   * - Utilization at the floorplan
     - 53.17%
     - 53.17%
   * - Tree at SS, estimate
     - 335.1 ps, 64.3 ps
     - 335.1 ps, 64.0 ps
   * - Leaves moved up by the slew rule
     - 6 gate copies (78 ps rule)
     - 278 leaves in three rounds (48 ps rule); worst 48.0 ps at SS after, and one at the largest size left over it
       (``u_lane0.u_rx_copy_gate.u_icg_leaf_574``, 67.1 ps on the estimate, as in run 20)
   * - Setup at SS, hold at FF after the repair
     - +19.7 ps, +4.3 ps
     - +15.0 ps, +4.8 ps
   * - Hold buffers of the repair after the tree
     - 6,927
     - 7,186

Routing
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Reading
     - Run 19
     - Run 21
   * - Slew repair at global route
     - 1,034 buffers on 518 nets
     - 1,045 buffers on 524 nets
   * - Nets derated for the setup repair (late net delay)
     - (none)
     - 6,036 at 1.260, 1,141 at 1.460, 714 at 1.522
   * - Worst setup at SS before the global-route setup repair
     - -21.6 ps
     - -85.6 ps (derated; ``u_lane1.pack_word[89]_reg/D``)
   * - Setup at SS and hold at FF after the global-route repair
     - +29.1 ps, +3.2 ps
     - +25.9 ps (derated), +2.9 ps
   * - Hold buffers of the global-route repair
     - 264
     - 375
   * - Extra global-route iterations to clear the overflow
     - 6
     - 9 (0 overflow after)
   * - Routed wire, router markers, antenna violations
     - 1,209,490 um, 0, 0
     - 1,211,269 um, 0, 0
   * - Setup at SS and hold at FF on the routed extraction, before any later stage
     - -67.0 ps, -26.5 ps
     - +21.1 ps, -18.7 ps

With the derates, the setup margin carried through routing for the first time in a whole build: the routed
extraction read +21.1 ps at SS where the global-route repair ended at +25.9 ps on the derated parasitics (run 19:
+29.1 ps, then -67.0 ps).

After routing
-------------

The timing ECO is off (``ECO=0``), as in runs 18 and 19.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Stage
     - Result
   * - Touch-up (20:38 to 21:36)
     - before: setup +21.1 ps at SS, hold -18.7 ps at FF, 9 slew pins at SS and 2 at FF; 324 slew-split buffers
       on 106 nets; 2,858 hold buffers; 3,182 cells changed, 564 of them moved off the clock wiring; wires taken
       off 105,298 of 108,482 signal nets; 921 clock nets held as special nets; 0 router markers, no retry; 921 of
       921 clock nets keep their wires
   * - Swap stage (to 21:39)
     - setup +15.5 ps at SS, hold +3.7 ps at FF before and after; nothing swapped; 0 slew pins at SS and FF
   * - Views (to 21:43)
     - final database, DEF, netlist, GDS, SPEF, Liberty at SS and FF, each Liberty view in a session of its own

Sign-off
--------

``signoff run signoff/sousse_ard.toml --record`` from ``make signoff`` in the clone, 21:43 to 22:39, alone on the
machine (``lock``, ``frozen`` and ``rebuilt`` not applicable outside the project's workspace; ``record`` wrote the
run's 18 figures to ``runs/signoff.csv``, copied into the repository).

``SIGNOFF FAIL``: 24 passed; failed ``routing`` and ``drc``; open ``clocks``.

- ``slack``: 45 of 45 pass. Setup +15.5 ps at SS in the functional mode (``u_lane1.dest5_pack_copy_reg`` to
  ``u_lane1.pack_word[158]_reg``, the same path as run 19's +1.8 ps); hold +3.7 ps at FF in both modes
  (``u_seq.u_walign.delay3[24]_reg`` to ``u_seq.u_walign.weight_data[120]_reg``), +18.9 ps at SS.
- ``clocks``: the port registers' spread passes (29.6 ps at SS, 30.0 ps at TT, 32.1 ps at FF in the functional mode,
  against 47.15 ps). Open on its pending rows: 65.39 ps at TT on ``u_softmax.g_beam[3].beam_max[5]_reg/CLK``, 8 of
  17,584 pins over 60 ps, in both modes (run 19: 64.02 ps, 18 pins).
- ``routing``: 104 faults in 9 rule items, each between a signal net and a clock net: end-of-line keep-out (57 on
  M3 to M5), corner spacing (27 on M2 and M4), end-of-line spacing (16), spacing (4). Opens, shorts and layers pass.
- ``drc``: on the deck's 130 sampled windows of 648, eight ``M4.S.2`` markers (M4 end to end under 40 nm) and one
  ``V1.S.2`` (V1 corner to corner).
- ``signoff/pending`` after this run: the two clock-pin slew rows with run 21's figures, and one row each for the
  routing fault and the DRC marker that the trial below left. The ``clock_wires`` row is out, since
  ``make check-clock-wires`` passed.
- Passed among others: rtl (7 of 7, 1 of 55,257 compare points on random cycles, as in run 19), bench (11 of 11),
  coverage, mutants (the same six survivors as run 19), gate-level simulation (14 of 14), equivalence, LVS,
  crossings, electrical (worst signal slew 310.1 ps at SS against 320 ps), IR drop (2.48%, 17.4 mV), power
  (95.5 mW, an estimate on the macros' typical-only views), placement.

Project checks
--------------

``make -k checks`` after the sign-off command (22:39 to 22:46): every check passes.

- COUNT, RESET, SHARE, PLACEMENT (worst 0.108 um), SCAN and SPEF FILTER PASS.
- CLOCK PASS after the tree and after routing at every corner:

  .. list-table::
     :header-rows: 1
     :widths: 28 36 36

     * - Corner
       - After the tree (estimate)
       - After routing (extracted)
     * - SS
       - 335.1 ps, 64.0 ps
       - 346.0 ps, 73.3 ps
     * - TT
       - 288.4 ps, 59.2 ps
       - 301.0 ps, 68.6 ps
     * - FF
       - 268.2 ps, 59.4 ps
       - 282.3 ps, 70.4 ps

  The macros are clocked 7.5 to 55.6 ps before the register mean at SS after routing.
- CLOCK WIRES PASS: the clock nets' wiring of each routed stage against the router's (route to ECO, ECO to touch-up,
  touch-up to swap, swap to final views, and route to final): 921 of 921 kept at each step. Run 19's touch-up had
  rewired 829.

Hand-off
--------

``make handoff`` in the run's clone after the trial's touch-up (00:09 to 00:11, beside a CI run and the trial's
sign-off checks): every view was written, ``PLACEMENT PASS``, and the read-back under the SoC-side top ended
``HANDOFF PASS: every view read, every port timed at SS and FF``. The views are run 21's, with its routing faults.

Why the routing and DRC checks failed
-------------------------------------

Every one of the 104 routing faults lies within 0.1 um of a patch of its clock net on the same layer. A patch is a
short rectangle that the router adds to a wire end or a via where the metal would miss a minimum area or step; in the
DEF it is a ``RECT`` of the net's routing. Read by a script on the run's final DEF (outside the repository), each of
the four M4 DRC marker pairs sits between a clock net's patch and a signal wire or via: ``clk_group_12_out``'s patch
ends at x = 43.417 um and a signal wire begins at 43.441 um, 24 nm away against 40 nm; the others are at patches of
``clk_group_100_out``, ``clk_group_53_out`` and ``u_regs.g_rq[4].u_rq_gate.gclk``. The V1 marker lies beside
``clk_group_4_out``'s V1; its partner was not found.

The touch-up held each clock net as a special net by copying its wire's shapes as special wires
(``hold_clock_wires`` in ``flow/eco_procs.tcl``). It read the shapes with the database's path iterator, which returns
the wire's segments and vias and not its patches: on ``clk_group_53_out`` it returned 63 shapes, and the wire holds
15 patches more. The router therefore did not see the patches while it routed the signal nets, and put their wires
where the patches stood once the clock wires were put back. The router's own count (0 markers) was taken with the
patches absent.

The fix (after this run): ``wire_patch_records`` reads each clock net's patches from a DEF that the touch-up writes
just before it holds the clock nets, and ``hold_clock_wires`` copies them as special wires with the rest. A patch line
that does not parse, or names no layer, stops the stage. The touch-up's report gains ``clock_patches_held``.

Why the clock pins missed the slew limit
----------------------------------------

All eight pins over 60 ps hang on one leaf, ``u_softmax.g_beam[3].u_gate.u_icg_leaf_162``, a gate copy of 25
registers. A probe on the final database with the final SPEF at TT (the slew of every ``CLK`` pin over 57 ps, in one
OpenROAD session with the TT libraries and the functional mode's constraints) read it at 65.4 ps, as the sign-off
does. The tree's slew rule read that leaf at 58.6 ps at SS on the estimate as an ICGx5 and moved it to ICGx6p67DC,
after which every leaf read 48.0 ps or less. Its routed net has 74.2 um of wire: 27.9 um on M2, 42.8 um on M3 and
3.6 um on M4, over registers that span 13.6 um by 13.2 um. Routed at TT it therefore reads at least 1.36 times its
estimate at SS, where the upsized gates of run 20's trial read 1.16 to 1.30 times. A rule on the placement estimate
again did not hold for every leaf; the next pins are ICG clock inputs on two tap buffers (62.0 ps, not register
pins, which the sign-off's item does not count). Not changed in this run; what would close it is a slew check of the
clock leaves on routed parasitics before the signal nets are routed, or leaves with fewer registers.

Trial of the fix
----------------

The fixed touch-up ran on run 21's own routed database, in a clone of its own with a copy of the build (``make
final``; the ECO stage passed the database on unchanged, 22:40 to 23:43). Its reader there resolved each patch's
layer itself; the committed reader leaves that to ``hold_clock_wires``, with the same boxes. It held 17,181 patches
on 917 of the 921 clock nets. Everything else came out as in run 21: 2,858 hold buffers, 3,182 cells changed, 564
moved off the clock wiring, 0 router markers, and 921 of 921 clock nets kept (``make check-clock-wires``: ``CLOCK
WIRES PASS``). The swap stage read +25.1 ps at SS and +3.7 ps at FF, with nothing to swap.

``signoff run signoff/sousse_ard.toml --only routing,drc --out`` a folder of its own on the trial's views (23:43 to
23:59, with only this record's probes beside it):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Reading
     - Run 21
     - Trial with the patches held
   * - ``routing``: rule faults
     - 104 in 9 items
     - 1 (``Corner_Spacing/M2``)
   * - ``drc``: markers on the 130 sampled windows
     - 8 ``M4.S.2``, 1 ``V1.S.2``
     - 1 ``V1.S.2``
   * - Routed wire (sign-off's figure)
     - 1.2192e+06 um
     - 1.2193e+06 um

The two left are where run 21 had them. The M2 fault lies between ``_073044_`` and the clock net
``u_seq.config_gclk_leaf_236`` at (103.684, 96.759) um: the clock net's M2 wire ends at x = 103.662 um, and the
signal net's V1 and M2 stand 31 to 36 nm to the right and 18 nm below. The same shapes, within a few nanometres,
stand in the routing stage's database, whose detailed route with every net routed read 0 markers. The V1 marker
lies beside ``clk_group_4_out``'s V1 at (47.241, 35.829) um, and no signal net's V1 lies within 150 nm of it, so
its partner may be a via of the power grid or of a cell; it was not found. Both stay in ``signoff/pending``; the
same two checks run again on the trial's views with the new rows (00:01 to 00:16) ended ``OPEN`` on those rows. The
other sign-off checks were not run on the trial.

Hold buffers by stage
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Run 16
     - Run 19
     - Run 21
   * - Repair after the tree
     - --
     - 6,927
     - 7,186
   * - Global-route repair
     - --
     - 264
     - 375
   * - Touch-up
     - --
     - 2,715
     - 2,858
   * - Total
     - 8,753
     - 9,906
     - 10,419

Before and after
----------------

Run 15 signed off from the command with the tree builder's tree, and run 16 rebuilt it from an empty folder byte for
byte; both took the timing ECO.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Reading
     - Runs 15 and 16
     - Run 19
     - Run 21
   * - Insertion and skew at SS after routing (project's report)
     - 403.4 ps, 110.5 ps
     - 342.0 ps, 68.5 ps
     - 346.0 ps, 73.3 ps
   * - Skew at TT and FF after routing
     - 89.4 ps, 79.7 ps
     - 64.8 ps, 66.5 ps
     - 68.6 ps, 70.4 ps (insertion 301.0 ps and 282.3 ps)
   * - Setup at SS, hold at FF (sign-off)
     - +3.5 ps, +4.8 ps
     - +1.8 ps, +2.3 ps
     - +15.5 ps, +3.7 ps
   * - Worst signal slew at SS (sign-off, limit 320 ps)
     - 317.1 ps
     - 314.3 ps
     - 310.1 ps
   * - Worst clock-pin slew at TT (sign-off, limit 60 ps)
     - 38.0 ps (run 16)
     - 64.02 ps, 18 pins over
     - 65.39 ps, 8 pins over
   * - Port registers' spread (sign-off, functional mode, worst corner)
     - 46.5 ps at SS
     - 27.7 ps
     - 32.1 ps (FF)
   * - Hold buffers
     - 8,753
     - 9,906
     - 10,419
   * - Cells after synthesis
     - 94,361
     - 94,463
     - 94,463
   * - Clock wires kept from routing to the final views
     - rewritten by the ECO and the touch-up
     - 92 of 921
     - 921 of 921
   * - Routing faults (sign-off's ``routing``), DRC markers
     - 0, 0
     - 0, 0
     - 104, 9 (clock nets' patches not held)
   * - Run time from an empty folder
     - 4 h 20 min of flow with the ECO (run 16)
     - 3 h 11 min of flow, 57 min of sign-off command
     - 2 h 24 min of flow, 56 min of sign-off command, 7 min of checks
   * - Sign-off verdict
     - ``SIGNOFF PASS`` (run 15, alone); ``SIGNOFF OPEN`` (run 16)
     - ``SIGNOFF FAIL`` on three spent pending rows
     - ``SIGNOFF FAIL`` on ``routing`` and ``drc``; ``clocks`` open on the clock-pin slew

The setup margin now carries through routing, and the clock wiring is kept from the router to the final views. The
held clock wiring cost the routing and DRC checks through the patches it left out; with the patches held, a trial on
this run's routed database left one fault of each. Hold buffers did not fall: the
repair after the tree, where the scan chains' SI pins and the SRAM inputs bind, gives 7,186 of the 10,419.
