Run 12: the whole flow from an empty build, with hold guards in the swaps and a wider touch-up hold margin
==========================================================================================================

Run 11 ended with hold at FF 0.2 ps short on one endpoint, 8 slew misses at TT and 37 at FF, and an ``rtl`` check that
failed within the full sign-off run but passed alone. This run changed the stages after the routing (``fc1d267``) and
then built everything from an empty ``build/`` on a new machine: ``make eco``, then ``make signoff
SIGNOFF_ARGS=--record`` from the workspace. Six threads a tool. The first ``make eco`` started from ``3343dab``
while the change was written; it was stopped as the routing stage began (the clock tree written, 00:46) and started
again from ``fc1d267``, so every stage from the routing on ran from that commit, and the stages before it have the
same inputs in both. After the run, ``hold_slack_of`` and
``setup_slack_of`` were merged into one procedure (``output_slack``) with the same reads; the flow has not run with
that form, and it changes the input of the ECO and later stages, which a build therefore runs again.

What changed
------------

- Swap stage (``flow/swap.tcl``, ``flow/eco_procs.tcl``): the setup swaps to SLVT leave a cell whose paths hold by
  less than 5 ps at any corner; after them, SLVT cells on paths that miss hold at FF go back to LVT where their setup
  slack is 20 ps or more. Every path and every guard slack is read before any cell changes. The stage writes the
  slew violators at SS and FF and the worst hold paths at FF to its reports.
- Touch-up (``flow/touchup.tcl``): hold repaired with a 10 ps margin instead of 5 ps; a neighbour's net of more than
  8 pins keeps its wires (``touched_nets``).
- ``flow/eco.tcl`` sources ``flow/eco_procs.tcl`` instead of holding its own copies; the ECO swaps without the hold
  guard, as before, since it repairs hold with buffers afterwards.
- ``make signoff`` runs the project's checks after the sign-off command instead of beside it.

Trials of the shared procedures on this run's scan database (placement estimates, ideal clocks, not a flow stage):

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - 1: guard slack read between swaps, paths read as the swaps went
     - the timer crashed in ``PathExpanded::expand`` on a path read after the first swap with a slack read
   * - 2: paths read first, guard slack read between swaps
     - 506 cells to SLVT; the timer's worst setup slack then read -806.4 ps at SS, where the same swaps with no slack
       read between them read +3.1 ps
   * - 3: paths and guard slacks read first, then the swaps in one batch (the committed form)
     - 506 cells to SLVT, +3.1 ps at SS with the guard on and off alike (no setup-critical cell held less than
       5 ps of hold there); the hold round found no SLVT cell on the 500 failing FF paths
   * - 4: the guard at 40 ps, then at 1,000,000 ps (after the run, with the two slack procedures merged into
       ``output_slack``)
     - 506 swaps at 40 ps, as before; none at 1,000,000 ps (setup stays at -60.5 ps), so the guard does hold cells back

The flow's run
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis to scan (00:31 to 00:40)
     - 94,361 cells and 8 macros, utilization 53.11%, 17,314 scan flops in 16 chains; the same as runs 10 and 11
   * - Clock tree (6 minutes)
     - insertion 412.5 ps, earliest 307.5 ps, skew 105.0 ps (estimate, SS), 72 delay buffers trimmed, 5,947 hold
       buffers: the same as run 10
   * - Routing (68 minutes)
     - 1,737 cells added at global route, 743 of them hold buffers; 0 router markers, 0 antenna violations
   * - ECO (57 minutes)
     - on its extraction: setup -46.3 ps at SS, hold -12.3 ps at FF before; 179 cells to SLVT, +3.3 ps; 163 cells
       new, resized or moved, every signal net routed again, 0 markers
   * - Touch-up (71 minutes, 48 of them in the detailed route)
     - before: setup -23.2 ps at SS, hold -6.9 ps at FF, 42 slew pins at SS and 12 at FF; 4 leaf buffers, 101 repair
       cells, hold read -24.9 ps at FF with the 77 edited nets estimated; the hold repair (1,928 endpoints) added
       1,918 cells by the stage's count of instances, where the repair's own log gives 329 hold buffers (run 11, at a
       5 ps margin: 405 by the same count; what the two counts differ by was not read); 2,028 cells changed; 15,238 neighbours' nets taken off and 2,503 of more than 8 pins kept; wires
       taken off 17,159 nets; 0 markers after 9 passes, no retry
   * - Swap stage (3 minutes)
     - before: setup -12.6 ps at SS, hold +5.0 ps at FF; 19 cells to SLVT (the log does not count the cells that
       the hold guard kept), none back to LVT (no hold miss); after: setup +2.3 ps at SS, hold +5.0 ps at FF, 0 slew
       pins at SS and 7 at FF
   * - Views
     - final database, DEF, netlist, GDS, SPEF, Liberty at SS and FF, each corner in its own session

Sign-off run
------------

``make signoff SIGNOFF_ARGS=--record`` from the workspace; the sign-off command took about 55 minutes with the
machine to itself. The tool's lines, notes and passing items' detail left out:

::

    PASS  lock, size, structure, design, bench, equiv, coverage, crossings, mutants, lvs, placement, grid,
          parasitics, corners, macros, drc, rtl (7 of 7 items, 2161 s), power, constrained, exceptions, clocks (16 of
          16), sdc, gatesim (14 of 14), ir, routing, goals
    OPEN  electrical   11 of 13 items passed, 1492 s
            fail slew/func/FF: 7 pins over; worst _091496_/C 0.3241 ns (at most 0.32), _091686_/C 0.3239 ns (at most 0.32) [open: ...]
            fail slew/shift/FF: 7 pins over; worst _091496_/C 0.3241 ns (at most 0.32), _091686_/C 0.3239 ns (at most 0.32) [open: ...]
    FAIL  slack        45 of 46 items passed, 1502 s
            fail pending/hold/*/FF: nothing fails under the pending row sousse_ard:slack:hold/*/FF: remove the row
    SIGNOFF FAIL sousse_ard (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every setup and hold item passed: setup +2.3 ps at SS (+149.4 ps at TT, +213.1 ps at FF; shift +99.7 ps at SS),
hold +5.0 ps at FF (+12.2 ps at TT, +17.5 ps at SS). ``slack`` failed only on its pending row for hold, which nothing
failed under any more; the row is taken out. The ``rtl`` check passed all seven items within the full run. Other
figures from the run's ``report.json``: utilization 59.14%, 106,307 placed cells, 16,153 um2 of cells, 1.214 m of
wire, IR drop 1.84% (12.9 mV), power 97.4 mW (65.9 mW of it the macros, an estimate on their typical-only views),
clock latency 311.8 ps and skew 101.8 ps at SS as the sign-off command reads them (its own bar passes), port skew
63.6 ps, clock slew 36.9 ps. ``runs/signoff.csv`` is this run's record.

With the hold row taken out of ``signoff/pending``, ``signoff run signoff/sousse_ard.toml --only slack,electrical
--out /var/cache/trial/slack_confirm`` on the same build (beside the project's checks) ended::

    OPEN  electrical   11 of 13 items passed, 653 s
            fail slew/func/FF: 7 pins over; worst _091496_/C 0.3241 ns (at most 0.32), ... [open: ...]
            fail slew/shift/FF: the same 7 pins [open: ...]
    PASS  slack        45 of 45 items passed, 655 s
    SIGNOFF PARTIAL sousse_ard (not signed off): 1 passed; open: electrical; not run: ...

That partial run is not a full run: a whole run on this build with the present pending list has not been made, and
the recorded verdict of run 12 is the ``SIGNOFF FAIL`` above.

What the misses come from
-------------------------

- Slew at FF (7 pins, worst 324.1 ps against 320 ps): every one is a load (an ``OA211x2`` C pin) of ``net921``,
  driven by ``load_slew921``, a BUFx24 with 54 loads. In the sign-off SPEF the net has 29.1 fF and about 9.5 kohm of
  wire; in the ECO's extraction, before the touch-up, 29.4 fF and 9.9 kohm. Its wiring is the ECO's full route, and
  the touch-up's slew repair left it whole: the net kept its name and its pin count. A split of such a net's loads
  on the extraction is not yet part of any stage.
- Hold: the 10 ps margin added 1,918 cells where 5 ps added 405 (the stage's counts), and 5.0 ps of it was left at
  FF after the route and the swaps.
- The project's clock report: the tree is run 10's; the touch-up's four leaf buffers and the ECO's route give
  402.9 ps and 110.5 ps at SS once routed (run 11: 405.7 ps and 112.9 ps).

Project checks
--------------

``make -k checks`` after the sign-off command, as ``make signoff`` now runs them (ended 05:16, exit 1 for COUNT and
CLOCK):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Cell count
     - COUNT FAIL: 94,361 cells and 8 macros, +92.6% from the planned 49,000 (pending ``cell_count``)
   * - Reset simulation
     - RESET PASS: every control output known in all 400 cycles after reset
   * - SLVT share and utilization
     - SHARE PASS: 3,480 SLVT of 106,307 cells (3.27%), utilization 59.14%; the floorplan at 53.11%
   * - Clock, after the tree (estimate)
     - CLOCK FAIL at SS (insertion 412.5 ps, skew 105.0 ps) and TT (skew 80.2 ps); FF passes (288.2 ps, 71.9 ps)
   * - Clock, routed and extracted
     - CLOCK FAIL: SS insertion 402.9 ps, earliest 292.5 ps, skew 110.5 ps; TT skew 89.7 ps; FF skew 80.1 ps
       (pending ``clock_route``)
   * - Register placement
     - PLACEMENT PASS: worst 0.108 um (``u_lane1.cap_word[0]_reg``), none over 0.27 um
   * - Scan shift
     - SCAN PASS: 16 chains, longest 1,149 flops, 1,405 shift cycles
   * - SPEF filter
     - SPEF FILTER PASS

Next
----

- Slew at FF: ``repair_design`` in the touch-up judges a net over the limit on the extraction but plans its buffers
  on its own wire estimate, which left ``net921`` (55 pins in both the ECO's and the touch-up's extraction) whole. A
  step that splits such a net explicitly, a buffer for the loads farthest from the driver placed among them, ahead
  of the touch-up's hold repair, is the next change; it needs the touch-up and everything after it again (about two
  hours with the sign-off command).
- The clock report's insertion and skew: unchanged since run 10's tree (see ``signoff/pending``).
