Run 22: leaves split on the global route's parasitics, and one ``make signoff`` from an empty build
====================================================================================================

Run 21 left one gate copy over the specification's clock-pin slew limit (65.4 ps at TT against 60 ps). This record
gives the cause read on run 21's databases, the trials that chose the fix, and the whole build with it: one
``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder.

Cause, read on run 21's databases
---------------------------------

The leaf is ``u_softmax.g_beam[3].u_gate.u_icg_leaf_162``, an ICGx6p67DC for 25 registers. Its registers lie in a
box of 13 um by 13 um (156 to 169 um in x, 121 to 134 um in y) with the gate at its centre (165, 126). Read at TT
(``report_net`` and the pins' slew) on the tree's placement estimate and on the final extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Reading at TT
     - Tree's estimate (``cts.odb``)
     - Routed (``final.spef``)
   * - Wire capacitance
     - 13.45 fF
     - 13.09 fF
   * - Slew at the gate's output
     - 30.6 ps
     - 31.6 ps
   * - Worst slew at a register's clock pin
     - 31.1 ps
     - 65.4 ps

The routing stage's own extraction (``route.odb`` with ``touchup_input.spef``) read 65.8 ps: the chain is the
router's, not the touch-up's. In ``final.spef`` the net has 101 resistors and 4.0 kOhm of wire; the path from the
gate to the farthest clock pin crosses 43 of them, 1.92 kOhm, through other registers' pins: the router joined
the registers in a chain. The wire's capacitance is as estimated; its topology is not. The estimate reads almost no
slew from any leaf wire: with the clock wire at M5's values, M3's or the fitted clock values of
``flow/settings.tcl`` the leaf read 44.02, 44.04 and 44.22 ps at SS. No wire setting of the estimate shows a chain.

Worst routed clock-pin slew at TT per leaf, by register count (run 21, ``final.spef``):

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Registers on the leaf
     - Leaves
     - Worst clock pin at TT
   * - 1 to 8
     - 127
     - 48.3 ps (``u_lane0.u_rx_copy_gate.u_icg_leaf_574``, 8 lane copies over 80 um)
   * - 9 to 16
     - 138
     - 36.3 ps
   * - 17 to 24
     - 57
     - 40.1 ps
   * - 25 to 32
     - 437
     - 65.4 ps, then 52.5, 51.8, 51.6 and 50.9 ps

A global route of run 21's tree database (``cts.odb``; the routing stage's layers and adjustment, no repair) read
the same leaf as the worst of 769, and it ranks the slow routed leaves:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Leaf
     - Routed, TT
     - Global route, TT
     - Global route, SS
     - Routed TT over global-route SS
   * - ``u_softmax.g_beam[3]...leaf_162``
     - 65.4 ps
     - 56.6 ps
     - 66.2 ps
     - 0.99
   * - ``u_copy...leaf_717``
     - 52.5 ps
     - 46.7 ps
     - 57.0 ps
     - 0.92
   * - ``u_lane2.u_rx_copy...leaf_438``
     - 51.8 ps
     - 43.2 ps
     - 57.3 ps
     - 0.90
   * - ``u_copy...leaf_658``
     - 51.6 ps
     - 51.0 ps
     - 60.0 ps
     - 0.86
   * - ``u_copy...leaf_726``
     - 50.9 ps
     - 49.3 ps
     - 58.5 ps
     - 0.87
   * - ``u_lane0.u_rx_copy...leaf_567``
     - 48.4 ps
     - 46.3 ps
     - 56.0 ps
     - 0.86
   * - ``u_lane0.u_rx_copy...leaf_574``
     - 48.3 ps
     - 42.3 ps
     - 49.2 ps
     - 0.98

Over the 15 slowest routed leaves the ratio of routed TT to global-route SS was 0.72 to 0.99. Eight leaves read
over 56 ps at SS on that global route.

Trials
------

Each trial ran on run 21's databases in a clone of its own, beside the others at 4 to 6 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Trial
     - Result
   * - Leaves of at most 24 registers (``max_leaf``), tree alone on ``scan.odb``
     - 891 leaf clusters (run 21: 759). Tree built at 346.4 ps and 78.4 ps at SS on the estimate; the balance
       rounds reached 350.4 ps and 82.2 ps, then 346.1 ps and 77.9 ps; the slew rule then stopped the stage
       (``u_topk.g_list[2].u_gate.u_icg_leaf_162`` still at 48.2 ps after three rounds). The same script at 32
       registers: 335.1 ps and 64.0 ps. Taken back.
   * - Prim-Dijkstra trees for the leaf nets (``set_routing_alpha -net`` 0.8 on 769 nets), global route of
       ``cts.odb`` at TT
     - ``leaf_162`` 56.6 ps to 54.4 ps; ``leaf_658`` 51.0 to 38.1 ps; ``leaf_377`` 44.6 to 52.9 ps and
       ``leaf_574`` 42.3 to 50.2 ps. Mixed; not used.
   * - Split at the tree stage on a global route of its own (56 ps at SS), tree alone on ``scan.odb``
     - Round 0 split 5 leaves, round 1 split 5 others that had been under the limit, and the last global route read
       ``u_copy.u_copy_gate.u_icg_leaf_658`` at 60.2 ps: each split and legalization moved the next global route.
       The stage stopped. Taken back.
   * - Split in the routing stage before its repair, ``cts.odb``, stopped before the detailed route
     - 9 leaves split in round 0 (``leaf_162`` at 66.2 ps among them), 1 in round 1 (56.1 ps), none in round 2; the
       incremental route moved the other leaves little (the one split in round 1 had read at most 56 ps before).
       The repair's ``repair_design`` then stopped with EST-0104 (inconsistent parasitics state), with the
       parasitics estimated once or twice after the split.
   * - Split in the routing stage after its repair, the same database
     - The same 10 leaves split in two rounds, at the same figures (the repair does not touch the leaf nets); 55.9 ps
       at worst after, none over 56 ps. At the end of the stage's global route: setup +27.5 ps at SS (run 21:
       +25.9 ps), hold -0.1 ps at FF on one endpoint (run 21: +2.9 ps), left to the touch-up's hold repair. Kept:
       this is the flow of run 22.

A rule check of the whole routed database by the router (``drt::check_drc``) was read once, on the trial database
of run 21 with the held patches: 646 markers of the router's own rules (399 end-of-line keep-out, 88 spacing, 74
corner spacing, 66 end-of-line spacing, 18 minimum width, 1 short), almost all between signal nets, where that
route had read 0 markers and the sign-off's ``routing`` check 1. The one that the sign-off found is among them
(Corner Spacing on M2 between ``u_seq.config_gclk_leaf_236`` and ``_073044_`` at 103.68, 96.75 um). The others were
not read further; the check is not a gate in the flow.

Whole build
-----------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder, alone on the machine but for the
probes named here. It started at 01:19 at ``956366b``; at 01:27, during the scan stage and before the routing stage
had read its script, the clone was moved forward to ``78924dd``, whose only changes are ``flow/route.tcl`` (the
split after the repair, above) and the specification. The run is therefore that of ``78924dd``. The continuous
integration script ran beside the routing stage (01:45 to 01:58, in a clone of its own at ``78924dd`` with an empty
home: passed), and one probe of the routed leaves (about 3 minutes, 4 threads) ran beside the touch-up.

Synthesis to the tree
~~~~~~~~~~~~~~~~~~~~~

The tree stage is unchanged, and its figures equal run 21's: 94,463 cells after synthesis, 17,584 flip-flops;
335.1 ps and 64.0 ps at SS on the estimate; 278 leaves moved up by the slew rule; setup +15.0 ps at SS and hold
+4.8 ps at FF after the repair, with 7,186 hold buffers.

Routing
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Reading
     - Run 21
     - Run 22
   * - Slew repair at global route; hold buffers of its repair
     - 1,045 buffers on 524 nets; 375
     - 1,045 buffers on 524 nets; 375
   * - Leaves split after the repair (56 ps at SS on the global route)
     - (none)
     - 9 in round 0, 1 in round 1; worst leaf after 55.9 ps at SS, none over
   * - Setup at SS and hold at FF at the end of the stage's global route
     - +25.9 ps (derated), +2.9 ps
     - +27.5 ps (derated), -0.1 ps (one endpoint)
   * - Routed wire, router markers, antenna violations
     - 1,211,269 um, 0, 0
     - 1,211,112 um, 0, 0
   * - Worst leaf clock pin at TT on the routed extraction, before any later stage
     - 65.8 ps (``u_softmax.g_beam[3].u_gate.u_icg_leaf_162``)
     - 49.6 ps (``u_lane0.u_rx_copy_gate.u_icg_leaf_574``, 8 lane copies over 80 um); the ten split leaves 15.9 to
       31.7 ps, ``leaf_162`` 22.4 ps and its copy 17.5 ps
   * - Setup at SS and hold at FF on the routed extraction, before any later stage
     - +21.1 ps, -18.7 ps
     - +4.7 ps, -13.3 ps

The split leaves' registers are clocked a little earlier than before (half the load on their gate), which costs the
paths into them: the routed extraction read +4.7 ps at SS, against +21.1 ps in run 21. The touch-up's reroute
brought it back (below).

After routing
~~~~~~~~~~~~~

The timing ECO is off (``ECO=0``).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Stage
     - Result
   * - Touch-up (02:47 to 03:50)
     - before: setup +4.7 ps at SS, hold -13.3 ps at FF, 7 slew pins at SS; 291 slew-split buffers on 100 nets;
       2,729 hold buffers; 3,020 cells changed, 572 of them moved off the clock wiring; wires taken off 105,298 of
       108,320 signal nets; 931 clock nets held as special nets with 17,198 patches; 0 router markers, no retry;
       931 of 931 clock nets keep their wires
   * - Swap stage (to 03:53)
     - setup +17.2 ps at SS, hold +4.5 ps at FF before and after; nothing swapped
   * - Views (to 03:57)
     - final database, DEF, netlist, GDS, SPEF, Liberty at SS and FF, each Liberty view in a session of its own

Sign-off
~~~~~~~~

``signoff run signoff/sousse_ard.toml --record`` from ``make signoff`` in the clone, 03:57 to 04:55, alone on the
machine but for the layout picture (04:03, about a minute) and, in its last 15 minutes, short probes of the DRC
marker (one OpenROAD read of the final database, and a Python scan of three DEF files). ``lock``, ``frozen`` and
``rebuilt`` are not applicable outside the project's workspace; ``record`` wrote the run's 18 figures to
``runs/signoff.csv``, copied into the repository. The pending list was empty for this run.

``SIGNOFF FAIL``: 25 passed; failed ``routing`` and ``drc``.

- ``clocks``: 16 of 16 pass. Worst clock-pin slew 48.28 ps at TT (run 21: 65.39 ps, 8 pins over 60 ps); port
  registers' spread 32.7 ps against 47.15 ps.
- ``slack``: 45 of 45 pass. Setup +17.2 ps at SS in the functional mode (``u_lane1.dest5_pack_copy_reg`` to
  ``u_lane1.pack_word[158]_reg``, the path of runs 19 and 21); hold +0.4 ps at FF in both modes
  (``scan_in[4]`` to ``u_lane2.pack_word[231]_reg/SI``, a port path), +8.5 ps at TT and +19.0 ps at SS. The
  swap stage read +4.5 ps at FF on its own extraction, with the port's delays of the flow's constraints; the cause
  of the 4.1 ps between the two was not read.
- ``rtl`` 7 of 7 (1 of 55,257 compare points on random cycles, ``u_seq.offset[0]``, as in run 21); ``equiv``,
  ``lvs``, ``gatesim`` 14 of 14, ``bench`` 11 of 11, ``coverage`` 3 of 3, ``mutants`` 2 of 2, ``ir`` (2.48%,
  17.4 mV), ``power`` (95.6 mW, an estimate: the macros' power rests on their typical-only views), ``placement``
  (utilization 59.04%), ``electrical``, ``sdc``, ``constrained``, ``exceptions``, ``corners``, ``parasitics``, ``grid``,
  ``macros``, ``crossings``, ``size``, ``structure``, ``design``, ``goals`` pass.
- ``routing``: 2 faults, ``rules/Corner_Spacing/M3``, each between a signal wire and a clock net's wire:
  ``cap_word2[108]`` and ``clk_tap_sw_0_out`` (a tap net with the clock's non-default rule) at (47.907, 17.377) um,
  ``clk_group_57_out`` and ``net6788`` at (167.535, 26.790) um. The touch-up's route, with every clock net held as
  a special net and its patches held, read 0 markers. Run 21's trial left one fault of the same kind on M2. The
  cause is not found.
- ``drc``: 1 marker, ``V1.S.2`` (V1 corner to corner, 23 nm) at (183.44, 13.13) um, on the deck's 130 of 648
  windows.

The DRC marker's cause was found on the final DEF. At that point the router placed a ``VIA12`` of
``clk_group_62_out`` at (183.429, 13.149) um, on the M1 part of the CLK pin of
``u_seq.u_walign.u_out_gate.u_icg_leaf_198``, an ICGx6p67DC. The cell's own CLK pin carries six V1 cuts joining
its M1 parts to an M2 bar (LEF: ``RECT 2.332 0.144 2.35 0.162`` and five others); the one at 2.332 um lies 10 nm
across and 18 nm up from the router's cut, 20.6 nm corner to corner. The router's rules have no such corner rule
for V1, so it does not see it. A geometric probe (``VIA12`` cuts of the DEF against the V1 cuts of every cell
that has them, corner to corner under 23 nm, without the deck's end-cap condition) found this one pair and no
other on the whole die, and on run 21's final DEF one pair, run 21's marker: ``clk_group_4_out`` at (47.241,
35.829) um on ``u_lane2.u_b_gate.u_icg_leaf_474``, also an ICGx6p67DC, also 20.6 nm. Both vias were placed by the
routing stage, on group nets of the tree, and kept since. A fix would make the router reach these pins on their M2
bar (for example a run-time copy of the cell views without the M1 shapes of the CLK pin next to a pin cut); it is
not in the flow yet.

Both remaining misses are in ``signoff/pending``. ``signoff run --only routing,drc`` on this build with those rows:
both OPEN (``SIGNOFF PARTIAL``, run from 05:03 to 05:17 beside the project checks). A whole ``signoff run
signoff/sousse_ard.toml`` on this build at ``2bc8dd7`` (the same flow inputs, these two rows pending), alone on the
machine from 05:27 to 06:23, ended ``SIGNOFF OPEN``: 26 passed (``record`` among them, its 20 figures equal to
``runs/signoff.csv``), open ``routing`` and ``drc``.

Project checks
~~~~~~~~~~~~~~

The ``make -k checks`` that ``make signoff`` starts after the sign-off command began at 04:49 and rebuilt the
routing stage: the clone's stamp of ``flow/route.tcl`` held the hash of ``956366b``'s script, written when the run
began, and the stage had run ``78924dd``'s. It was stopped after 15 minutes, before it wrote anything (``route.odb``
kept its 02:46:59 date), so ``make signoff`` ended with ``project checks: FAIL``. The checks then ran again with
the stage outputs from the routing stage to the views held as built (``make -k checks -o build/flow/route.odb -o
build/flow/eco.odb -o build/flow/touchup.odb -o build/flow/swap.odb -o build/flow/final.gds -o
build/flow/sousse_ard_ss.lib -o build/flow/sousse_ard_ff.lib``), from 05:06, beside the ``--only routing,drc`` run
below. A clone moved forward in the middle of a run needs this; a run from one commit does not.

``make -k checks`` ended with exit 0 at 05:22: COUNT, RESET, SHARE (SLVT 2.16% of cells, utilization 59.04%), CLOCK
at SS, TT and FF after the tree and after routing (after routing: 345.3 ps and 72.2 ps at SS, 300.2 ps and 67.5 ps
at TT, 281.3 ps and 69.0 ps at FF), CLOCK WIRES (931 of 931 clock nets kept from the router to the final views),
PLACEMENT (worst register 0.108 um from its site), SCAN, SPEF FILTER and PATCH READER pass.

``make handoff`` on this build, with the same stage outputs held as built, 05:23 to 05:27: every view written and
read back under the SoC-side top (``HANDOFF PASS: every view read, every port timed at SS and FF``).

Before and after
----------------

Run 15 signed off from the command with the tree builder's tree, and run 16 rebuilt it from an empty folder byte for
byte; both took the timing ECO.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Reading
     - Runs 15 and 16
     - Run 19
     - Run 21
     - Run 22
   * - Insertion and skew at SS after routing (project's report)
     - 403.4 ps, 110.5 ps
     - 342.0 ps, 68.5 ps
     - 346.0 ps, 73.3 ps
     - 345.3 ps, 72.2 ps
   * - Skew at TT and FF after routing
     - 89.4 ps, 79.7 ps
     - 64.8 ps, 66.5 ps
     - 68.6 ps, 70.4 ps
     - 67.5 ps, 69.0 ps (insertion 300.2 ps and 281.3 ps)
   * - Setup at SS, hold at FF (sign-off)
     - +3.5 ps, +4.8 ps
     - +1.8 ps, +2.3 ps
     - +15.5 ps, +3.7 ps
     - +17.2 ps, +0.4 ps
   * - Worst clock-pin slew at TT (sign-off, limit 60 ps)
     - 38.0 ps (run 16)
     - 64.02 ps, 18 pins over
     - 65.39 ps, 8 pins over
     - 48.28 ps, none over
   * - Port registers' spread (sign-off, functional mode, worst corner)
     - 46.5 ps at SS
     - 27.7 ps
     - 32.1 ps
     - 32.7 ps
   * - Hold buffers
     - 8,753
     - 9,906
     - 10,419
     - 10,290
   * - Cells after synthesis
     - 94,361
     - 94,463
     - 94,463
     - 94,463
   * - Clock wires kept from routing to the final views
     - rewritten by the ECO and the touch-up
     - 92 of 921
     - 921 of 921
     - 931 of 931
   * - Routing faults (sign-off's ``routing``), DRC markers
     - 0, 0
     - 0, 0
     - 104, 9
     - 2, 1
   * - Run time from an empty folder
     - 4 h 20 min of flow with the ECO (run 16)
     - 3 h 11 min of flow, 57 min of sign-off command
     - 2 h 24 min of flow, 56 min of sign-off command
     - 2 h 38 min of flow, 52 min of sign-off command
   * - Sign-off verdict
     - ``SIGNOFF PASS`` (run 15, alone); ``SIGNOFF OPEN`` (run 16)
     - ``SIGNOFF FAIL`` on three spent pending rows
     - ``SIGNOFF FAIL`` on ``routing`` and ``drc``; ``clocks`` open
     - ``SIGNOFF FAIL`` on ``routing`` and ``drc``

The clock-pin slew is met with 11.7 ps to spare, and the clock report, setup and the clock wiring hold. What stops
sign-off is three geometric faults at clock wiring: one whose cause is found and whose fix is named above, and two
whose cause is not. Hold at FF passes by 0.4 ps. The routing stage took 72 minutes, 7 more than run 21's
(the split's incremental global routes and legalizations).

Next
----

- Keep the router off the M1 parts of the clock gates' CLK pins that lie next to the cells' own V1 cuts, before the
  routing stage's detailed route, and check the DEF for such pairs after routing.
- Read the two M3 corner-spacing faults against the held clock wires: which of the two wires the touch-up's router
  laid, and whether the router checks corner spacing against a special net's wires.
- Trace the 4.1 ps of hold between the swap stage's reading and the sign-off's on the scan input path.
