Runs
====

Each row is one run of the flow from a committed state. The figures come from the run's own reports (synthesis
statistics, the placed timing report at SS with estimated wires, the global router's overflow and the router's DRC
count). A dash means the run did not reach that stage. Records of the runs that decided something are listed below the
table.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 10 12 10 10 8 18

   * - Run
     - State
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / area
   * - 01
     - first synthesis, M = 8
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 98,154 cells, 31,400 um2 with macros
   * - 02
     - M = 6, flat ABC
     - repair after global placement
     - -635.6
     - -206.6
     - --
     - --
     - --
     - 85,096 cells, 10,829 um2 of standard cells
   * - 03
     - pipelined RTL, ABC per unit
     - repair after global placement
     - -99.5
     - -8.06
     - --
     - --
     - --
     - 97,139 cells, 12,566 um2 of standard cells
   * - 04
     - shallower top-k, sequencer and lane stages
     - repair after global placement
     - -22.4
     - -0.094
     - --
     - --
     - --
     - 94,369 cells, 12,494 um2 of standard cells
   * - 05
     - run 03's placement, scan, H-tree, routing
     - detailed route (stopped at fill)
     - -4,574.2 (scan ports)
     - -121.2
     - -142.2 at FF
     - 0
     - 0
     - 26,498 hold buffers added
   * - 06
     - run 05 with the fill fix
     - final views, GDS
     - -257 (extracted, SS)
     - -30.2
     - -175 at FF
     - 0
     - 0
     - about 124,000 cells after hold repair
   * - 07
     - clock tree trials on run 04's scan database
     - clock tree (and repair in one trial)
     - 0.0 (estimate, SS)
     - 0.0
     - +1.6 at FF (estimate)
     - --
     - --
     - 6,201 hold buffers with the stock plan
   * - 08
     - clean checkout, ``make signoff``: stock tree, timing ECO, full sign-off run
     - final views, full sign-off run
     - -95.4 (sign-off, SS)
     - -2.42
     - -0.8 at FF
     - 0
     - 0 router; 249 deck markers
     - 102,738 logic cells, 58.42% utilization
   * - 09
     - grid straps on M6 and M7, pin buffer and delay-buffer trim, repair at global route; sign-off without the ECO
     - full sign-off run (``--record``) on the routed database; the ECO's route stopped at 1,854 markers
     - -77.3 (sign-off, SS)
     - -2.81
     - -31.7 at FF
     - 0
     - 0 router; 0 judged deck markers
     - 101,301 cells, 58.24% utilization
   * - 10
     - fitted wire RC, slew and hold repair at global route, threshold-swap ECO routing every net afresh, swap stage
     - full sign-off run (``--record``) on the ECO's routed database after the swap stage
     - +0.6 (sign-off, SS)
     - 0
     - -6.9 at FF
     - 0
     - 0 router; 0 judged deck markers
     - 104,284 cells, 58.89% utilization
   * - 11
     - touch-up between the ECO and the swaps (leaf buffers for branch registers, slew and hold repair on the ECO's
       extraction, incremental route), in run 10's build
     - full sign-off run (``--record``) after the touch-up and the swap stage
     - +0.4 (sign-off, SS)
     - 0
     - -0.2 at FF
     - 0
     - 0 router; 0 judged deck markers
     - 104,794 cells, 58.96% utilization

   * - 12
     - hold guard and hold swaps in the swap stage, 10 ps touch-up hold margin, big neighbour nets kept; everything
       from an empty build
     - full sign-off run (``--record``) after the touch-up and the swap stage
     - +2.3 (sign-off, SS)
     - 0
     - +5.0 at FF
     - 0
     - 0 router; 0 judged deck markers
     - 106,307 cells, 59.14% utilization

   * - 13
     - nets near the slew limit split in the touch-up; the ECO and later stages on run 12's build
     - full sign-off run (``--record``) after the touch-up and the swap stage
     - +0.3 (sign-off, SS)
     - 0
     - +5.1 at FF
     - 0
     - 0 router; 0 judged deck markers
     - 59.17% utilization, 3,428 SLVT cells

   * - 14
     - weak drivers buffered in the touch-up's split, slew swaps in the swap stage; touch-up and later stages on a copy
       of run 13's build
     - full sign-off run (``--record``) after the touch-up and the swap stage
     - +7.7 (sign-off, SS)
     - 0
     - +5.5 at FF
     - 0
     - 0 router; 0 judged deck markers
     - 59.17% utilization, 3,384 SLVT cells

   * - 15
     - second level of split buffers in the touch-up; touch-up and later stages on a copy of run 14's build
     - full sign-off run (``--record``) twice on the same build: ``SIGNOFF FAIL`` on ``rtl`` with a release build
       beside it, ``SIGNOFF PASS`` alone
     - +3.5 (sign-off, SS)
     - 0
     - +4.8 at FF
     - 0
     - 0 router; 0 judged deck markers
     - 59.20% utilization, 3,387 SLVT cells
   * - 16
     - release build of ``0b19e5f`` from an empty build; sign-off on ``1dbfa18`` (the same flow inputs)
     - full sign-off run (``--record``) alone: ``SIGNOFF OPEN``, bench, coverage, mutants and gate-level simulation open on one bench case
     - +3.5 (sign-off, SS)
     - 0
     - +4.8 at FF
     - 0
     - 0 router; 0 judged deck markers
     - every database equal to run 15's; 8,753 hold buffers
   * - 17
     - clock budget from measured stages; a tree designed to it on run 15's scan database
     - tree stage, the repair after it and global route (trials)
     - +30.0 after the tree's repair (estimate, SS)
     - --
     - +0.4 at FF after the tree's repair
     - 0
     - --
     - 341.5 ps and 65.8 ps at SS on the tree; 351.1 ps and 70.6 ps at global route
   * - 18
     - the designed tree as the flow's tree; START judged on its write edge; every lane copy kept; ECO off
     - full flow stage by stage and the sign-off command (``--record``)
     - -45.3 (sign-off, SS)
     - -0.625
     - +1.5 at FF
     - 0
     - 0 router; sign-off DRC passes
     - 94,036 cells after synthesis; clock 347.1 ps and 70.5 ps at SS after routing; 9,854 hold buffers
   * - 19
     - RTL registers as synthesis builds them; four copies of the copy select; leaf slew rule; global-route margin
       30 ps
     - one ``make signoff SIGNOFF_ARGS=--record`` from an empty build
     - +1.8 (sign-off, SS)
     - 0
     - +2.3 at FF
     - 0
     - 0 router; sign-off DRC passes
     - 94,463 cells after synthesis; clock 342.0 ps and 68.5 ps at SS after routing; 9,906 hold buffers
   * - 20
     - leaf slew rule on a slew-ordered family (54 ps tried, 48 ps kept); net delay derates by load count for the
       global-route setup repair; probes of run 19's routed leaves and parasitics
     - tree, its repair, routing, the new touch-up and the swap stage (trials on run 19's scan database, 54 ps
       rule)
     - +32.2 on the routed extraction (SS)
     - 0.0
     - -20.6 at FF on the routed extraction
     - 0
     - 0 router
     - 335.1 ps and 64.0 ps at SS on the tree; 7,004 hold buffers after the tree, 2,787 in the touch-up; worst
       clock pin 57.9 ps at TT routed (48 ps sizes in place: 55.2 ps); 921 of 921 clock wires kept; after the swap
       stage +30.1 ps at SS, +3.5 ps at FF, clock 341.5 ps and 74.8 ps at SS
   * - 21
     - one ``make signoff`` from an empty build with run 20's leaf slew rule (48 ps), net derates and held clock
       wiring
     - sign-off and the project's checks
     - +15.5 (sign-off, SS)
     - 0.0
     - +3.7 (sign-off, FF)
     - 0
     - 0 router; sign-off routing 104 faults and DRC 9 markers at clock nets' patches
     - 94,463 cells after synthesis; clock 346.0 ps and 73.3 ps at SS after routing; 921 of 921 clock wires kept;
       10,419 hold buffers; 8 clock pins at up to 65.39 ps at TT
   * - 22
     - one ``make signoff`` from an empty build with the routing stage's leaf split (leaves over 56 ps at SS on the
       global route split in two) and the touch-up holding the clock nets' patches
     - sign-off and the project's checks
     - +17.2 (sign-off, SS)
     - 0.0
     - +0.4 (sign-off, FF)
     - 0
     - 0 router; sign-off routing 2 corner-spacing faults on M3 and DRC 1 V1 marker, at clock wiring
     - 94,463 cells after synthesis; 10 leaves split; clock 345.3 ps and 72.2 ps at SS after routing; clock-pin slew
       48.28 ps at TT; 931 of 931 clock wires kept; 10,290 hold buffers
   * - 23
     - the RTL with every ``CTRL`` command on the edge that performs its write, the leaf slew rounds until no leaf
       moves, and the clock gates' CLK pins reduced to M2 for the router; one ``make final`` from an empty build, then
       ``make handoff`` and ``make signoff``
     - sign-off and the project's checks
     - +13.5 (sign-off, SS)
     - 0.0
     - +1.5 (sign-off, FF)
     - 0
     - 0 router; sign-off routing 14 faults on M3 and M4 and DRC 1 M3 corner marker, at clock leaf wiring; no V1
       marker
     - 94,468 cells after synthesis; 8 leaves split; clock 336.7 ps and 67.0 ps at SS after routing; 1 data pin
       at 325.6 ps of slew; 9,663 hold buffers

Records
-------

- ``01-cell-count.rst``: the first synthesis at M = 8 and M = 6, and the choice of M.
- ``02-first-placement.rst``: the first placement, -636 ps, and the causes read from its paths.
- ``03-placed-timing.rst``: placement after pipelining and per-unit mapping, -99.5 ps.
- ``04-placed-timing-closed.rst``: placement within 5% of the period, -22.4 ps.
- ``05-backend-trial.rst``: the first scan, clock tree and routing trial, which routed clean but missed the clock
  budgets and stopped at fill.
- ``06-first-routed-pass.rst``: the same chain to GDS and views, with the clock and hold misses extracted (its
  clock figures were read without wires; see run 07).
- ``07-clock-tree-trials.rst``: what run 06's routed clock showed, and the trials that chose the tree builder's own
  plan.
- ``08-full-pass-signoff.rst``: the full pass from a clean checkout through the timing ECO, and the full sign-off
  run.
- ``09-grid-clock-signoff.rst``: the power grid and clock tree trials on run 08's databases, a back-end pass with
  them, the ECO whose route did not converge, and the full sign-off run with ``--record`` on the routed database.

- ``10-rc-fit-eco-signoff.rst``: the wire RC fit, the global-route repair and ECO trials on run 09's databases, a
  back-end pass with them whose ECO routed clean, the tree's wider skew with the fitted RC, and the full sign-off run
  with ``--record``.

- ``11-touchup-signoff.rst``: what run 10's misses came from, the touch-up stage and its trials on run 10's
  database (``DRT-1231`` without stored pin access; stale parasitics on split nets), and the full sign-off run with
  ``--record`` after it.

- ``12-clean-build-signoff.rst``: the swap stage's hold guard and its trials, the wider touch-up hold margin, and
  the full flow from an empty build with the full sign-off run (``--record``), in which every setup and hold item
  and the ``rtl`` check passed.

- ``13-slew-split.rst``: why ``net921`` crossed the limit after the touch-up, the split of nets near the slew limit,
  and the full sign-off run (``--record``) in which FF slew passed and eight pins at SS and one port register's
  clock missed.

- ``14-weak-driver-buffers.rst``: buffers beside weak drivers in the split and slew swaps, and the full sign-off run
  (``--record``) with one pin over the slew limit at FF and the port skew passing.

- ``15-second-level-split.rst``: the split's second level, the two full sign-off runs on one build (``rtl`` failed
  beside a release build and passed alone; the second run ended ``SIGNOFF PASS``), and the release build's
  byte-equal databases through routing.

- ``16-release-build.rst``: release 1.0's build from an empty folder, equal to run 15's database by database; the
  ``rtl`` check's two verdicts read from its own folders and run again under load; hold buffers by stage; the clock
  wiring of each routed stage; the hand-off views and the release verdict.
- ``17-designed-tree.rst``: where the present tree spends its insertion, the measured clock stages, and the trials of
  a tree designed to the budget through the tree's repair and a global route.

- ``18-designed-tree-flow.rst``: the designed tree in the flow, its trials on the new scan database, the clock after
  the tree and after routing, the stages after routing with the ECO off, hold buffers by stage, the clock wiring and
  the sign-off verdict.
- ``19-clean-run.rst``: one ``make signoff`` from an empty build with nothing else on the machine; the RTL registers
  that the ``rtl`` check had found without a partner, the copy select's copies, the leaf slew rule; stage tables,
  the sign-off verdict and the project's checks, and a before-and-after table against runs 15 and 16.
- ``20-leaf-slew.rst``: run 19's clock leaves read on its routing (M2 and M3 wires, an estimate that reads the
  dense ones low), cell sizes against the routed slew, the leaf slew rule that replaced run 19's, the global-route
  parasitics against the extraction on run 19's worst path and net by net and the net derates drawn from them, the
  touch-up that holds the clock wiring, and a routed trial through the swap stage with all three.
- ``21-clean-run.rst``: one ``make signoff`` from an empty build with run 20's three changes; stage tables, the
  sign-off verdict (routing and DRC faults at the clock nets' patches, one clock leaf over the slew limit), the
  project's checks, the cause of each miss, a trial of the patch fix, and a before-and-after table against runs 15,
  16 and 19.
- ``22-leaf-split.rst``: the chained clock leaf of run 21 read on its databases, the global route's leaf slew against
  the routed one, the trials (smaller leaves, Prim-Dijkstra trees, a split at the tree stage and before the
  repair) and the split kept, one ``make signoff`` from an empty build with it, the cause of the V1 marker, and a
  before-and-after table against runs 15, 16, 19 and 21.

- ``23-ctrl-edge.rst``: the command timing defect and its repair, the bench steps that fail before it, the clock
  tree stage stopped by the slew rounds on the first try, the clock gates' CLK pins for the router, and one build
  with sign-off against run 22.

``placed.png`` is drawn by ``scripts/layout_picture.py`` from the DEF of run 04's placed database, ``routed.png``
from run 23's final DEF (after the touch-up and the swap stage).
