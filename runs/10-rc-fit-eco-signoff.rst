Run 10: fitted wire RC, repair at global route, threshold-swap ECO and a full sign-off run
==========================================================================================

Run 09's routed database lost 84 ps of setup between global route and extraction, had 796 slew misses and hold
-45.6 ps at FF once extracted, and its timing ECO's detailed route did not converge. This run fitted the estimates'
wire RC to the project's own extraction, repaired slew and hold at global route, changed the ECO to mend setup by
threshold swaps and to route every net afresh, and added a swap stage after the ECO. The changes were tried on run
09's databases (below), then a clean clone at the same scripts (``7a8d404``, the ECO and swap stages pulled in at
``88c2f70`` and ``818c1a9`` before they ran) went through the whole flow, and ``make signoff SIGNOFF_ARGS=--record``
was run from the workspace with its build pointed at the clone's. Six threads a tool.

Wire RC fit
-----------

``scripts/rc_fit/run.sh`` on run 09's rerouted ECO database (``final.def`` and its ``final.spef``, OpenRCX with the
kit's rules): 33,805 nets with 5 um of wire or more, 1.11 m of wire, non-negative least squares of each net's
extracted total capacitance (ground and coupling; no pin capacitance) on its routed length per layer, and of its
resistance on length per layer and vias per cut layer.

.. list-table::
   :header-rows: 1

   * - Layer
     - C fitted (fF/um)
     - C, fitted over platform
     - R fitted (kohm/um)
     - R, fitted over platform
   * - M2
     - 0.199
     - 1.08
     - 0.0297
     - 0.64
   * - M3
     - 0.162
     - 1.05
     - 0.0313
     - 0.86
   * - M4
     - 0.188
     - 0.99
     - 0.0180
     - 0.89
   * - M5
     - 0.190
     - 1.10
     - 0.0190
     - 0.98
   * - M6
     - 0.184
     - 1.04
     - 0.0119
     - 1.00
   * - M7
     - 0.208
     - 1.41
     - 0.0125
     - 1.00

Capacitance fit R-squared 0.962 (platform values 0.936), median error per net 9.5% (12%); resistance fit exact
(R-squared 1.000), with via resistance 2 to 5% above the platform's, which was kept. Over all nets the platform's
values give 8.5% less capacitance than the extraction (extracted over estimated 1.093). M2 has the least clean data: only 60 nets run mainly on M2. ``flow/settings.tcl``
now sets these values (and the lumped per-um values for the placement estimate) after the platform's.

Trials on run 09's databases
----------------------------

Global route (``ROUTE_TRIAL=1``, stopped before the detailed route, on run 09's tree and the platform's RC):

- ``repair_design -slew_margin 20 -cap_margin 10`` with ``scan_en`` free: 670 slew and 3 capacitance misses,
  1,193 buffers in 589 nets, 9 minutes.
- Setup repair: 60 endpoints, WNS +10.1 ps on the global routes.
- Hold repair at FF, chains included: 1,080 endpoints from -32.6 ps to +5.0 ps, 1,241 buffers, 9 minutes.
- Reported at the end: setup +3.4 ps at SS, hold +4.8 ps at FF.

ECO on run 09's routed database and its extraction:

- Threshold swaps on the failing paths (``ECO_TRIAL=1``): 262 cells to SLVT in one round, setup from -77.3 ps to
  -36.6 ps at SS; 15 endpoints were left whose paths held no LVT logic cell. The worst runs from
  ``u_lane0.dest5_pack_copy_reg`` through seven load buffers and three BUFx24 in series (about 550 ps of buffering
  on one net's fan-out) to ``u_lane0.pack_word[155]_reg``.
- Hold and electrical repair: 995 and 1 hold buffers, 386 repair buffers.
- The incremental detailed route (untouched nets' wires kept, 10,480 nets' taken off) went from 29,774 markers to
  2,313 and stopped with ``DRT-1231`` on ``u_softmax.L_value[31]_reg/SI`` at the start of its third iteration, the
  same pin as in run 09, with no skew buffers and no sizing this time. It was stopped there. In that iteration the
  router takes the pins that a kept via or wire end touches inside its work box and finds none of the pin's access
  points inside the box (read from the router's source, not traced in a debugger); the ECO now takes the wires off
  every signal net and routes once.
- ``flow/swap.tcl`` on run 09's routed database: the same 262 swaps, -77.3 to -36.6 ps, in two minutes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis to placement
     - as in run 09: 94,361 standard cells and 8 macros, 53.11%
   * - Clock tree
     - 62 gates copied per tile (105 copies), pin buffer, 72 delay buffers trimmed (run 09: 56); estimate at SS:
       insertion 412.5 ps, earliest 307.5 ps, mean 353.1 ps, skew 105.0 ps (run 09: 390.1, 312.9, 345.9, 77.1)
   * - Repair after the tree
     - setup -90.7 ps before, +29.9 ps after at SS; hold +4.7 ps at FF; 5,947 hold buffers (run 09: 5,292)
   * - Global route
     - 0 overflow (28.69% of the resources); 994 repair buffers in 487 nets (569 slew, 2 capacitance misses), setup
       repair on 19 endpoints, 743 hold buffers (669 endpoints); setup +10.0 ps at SS, hold +4.7 ps at FF
   * - Detailed route
     - 0 router violations, 0 antenna violations
   * - Extracted, before the ECO
     - setup -46.3 ps, TNS -0.98 ns at SS (run 09: -77.3 ps, -2.81 ns); hold +7.0 ps at SS, -12.3 ps, TNS -97 ps at
       FF (run 09: -54.4 ps and -45.6 ps)
   * - ECO
     - 179 cells to SLVT: setup +3.3 ps at SS on the SPEF; 12 repair buffers (13 slew misses, 1 capacitance), 150
       hold buffers; every signal net (104,393) routed again: 0 router violations, 0 antenna violations
   * - Swap stage
     - on the ECO's extraction: setup -23.2 ps (TNS -77.9 ps, 6 endpoints) at SS before, 26 cells to SLVT, +0.6 ps
       after; hold -6.9 ps, TNS -57.3 ps at FF, left as it is
   * - Final database
     - 104,284 cells (100,901 LVT, 3,383 SLVT, 3.24%), 58.89% utilization; GDS, DEF, netlist, LEF, SPEF and the two
       Liberty views

The routed clock before the ECO, read by the project's clock script at SS: insertion 410.9 ps, earliest 288.0 ps,
mean 342.6 ps, skew 122.8 ps (run 09: 391.7 ps and 91.0 ps). The tree is the same script's as run 09's. With the
fitted RC every arrival on the estimate reads about 6% later (412.5 ps against 390.1 ps at the latest), but the trim
of delay buffers (``flow/cts.tcl``) has fixed thresholds in picoseconds, chosen on the platform's RC: it still took
early branches down to its 300 ps floor (72 buffers against 56), while the latest registers, under the large gates
where no delay buffer sits, came later. Two trials of the tree alone (``CTS_TREE_ONLY=1``) on this run's scan
database, estimate at SS:

.. list-table::
   :header-rows: 1

   * - Trim thresholds (high, floor)
     - Buffers taken out
     - Insertion (ps)
     - Earliest (ps)
     - Skew (ps)
   * - 345, 300 (the flow's)
     - 72
     - 412.5
     - 307.5
     - 105.0
   * - 365, 317 (scaled by 412.5 / 390.1)
     - 42
     - 410.5
     - 320.1
     - 90.4
   * - 380, 335
     - 21
     - 419.8
     - 318.8
     - 101.0

Raising the floor further kept delay buffers above late registers too, so the latest came later again. Neither
trial met 80 ps, and the flow was not run with either.

Project checks
--------------

``make -k checks``, run by ``make signoff`` beside the sign-off command (``build/flow/logs/checks.log``):

::

    COUNT FAIL: more than 10.0% from the plan                              (94,361 against 49,000)
    RESET PASS: every control output known in all 400 cycles after reset
    SHARE PASS                                                             (routed: SLVT 3.24%, utilization 58.89%)
    SHARE PASS                                                             (floorplan: 53.11%)
    CLOCK FAIL: clk insertion 412.5 ps over 350.0                          (after the tree, SS, estimate)
    CLOCK FAIL: clk skew 105.0 ps over 80.0
    CLOCK FAIL: clk skew 80.2 ps over 80.0                                 (after the tree, TT: 330.6 ps, 80.2 ps)
    CLOCK PASS: insertion at most 350.0 ps, skew at most 80.0 ps at FF     (after the tree: 288.2 ps, 71.9 ps)
    CLOCK FAIL: clk insertion 404.0 ps over 350.0                          (routed, SS, extracted)
    CLOCK FAIL: clk skew 126.3 ps over 80.0
    CLOCK FAIL: clk skew 97.9 ps over 80.0                                 (routed, TT: 323.3 ps)
    CLOCK FAIL: clk skew 82.3 ps over 80.0                                 (routed, FF: 281.2 ps)
    PLACEMENT PASS                                                         (scripted registers on their sites)
    SCAN PASS: every chain shifted its pattern through

Sign-off run
------------

``make signoff SIGNOFF_ARGS=--record`` from the workspace, 47 minutes for the sign-off command. The tool's lines, the
notes left out:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  bench        11 of 11 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 178 s
    PASS  placement    4 of 4 items passed, 181 s
    PASS  coverage     3 of 3 items passed, 198 s
    PASS  crossings    10 of 10 items passed, 200 s
    PASS  lvs          7 of 7 items passed, 499 s
    PASS  power        4 of 4 items passed, 1354 s
    PASS  parasitics   3 of 3 items passed, 1595 s
    FAIL  electrical   7 of 14 items passed, 1595 s
            fail pending/capacitance/*: nothing fails under the pending row sousse_ard:electrical:capacitance/*: remove the row
            fail slew/func/SS: 42 pins over; worst _088950_/A 0.3588 ns (at most 0.32), u_copy.copy_word3[162]_reg/D 0.3523 ns (at most 0.32)
            fail slew/func/TT: 13 pins over; worst u_lane2.u_capture_gate.u_icg/SE 0.341 ns (at most 0.32), u_lane2.u_a_gate.u_icg/SE 0.3408 ns (at most 0.32)
            fail slew/func/FF: 12 pins over; worst u_lane2.u_capture_gate.u_icg/SE 0.3432 ns (at most 0.32), u_lane2.u_a_gate.u_icg/SE 0.343 ns (at most 0.32)
            (the same three in shift mode)
    PASS  corners      11 of 11 items passed, 1597 s
    FAIL  slack        43 of 47 items passed, 1598 s
            fail pending/setup/func/SS: nothing fails under the pending row sousse_ard:slack:setup/func/SS: remove the row
            fail pending/removal/shift/*: nothing fails under the pending row sousse_ard:slack:removal/shift/*: remove the row
            fail hold/func/FF: -0.006924 ns (at least 0), u_requant.rx_value[0][15]_reg/QN to u_lane1.rx_copy_word[204]_reg/SI; 27 of 36778 endpoints miss, by 0.054 ns in all
            fail hold/shift/FF: -0.006924 ns (at least 0), u_requant.rx_value[0][15]_reg/QN to u_lane1.rx_copy_word[204]_reg/SI; 27 of 54326 endpoints miss, by 0.054 ns in all
    PASS  grid         7 of 7 items passed, 1606 s
    PASS  mutants      2 of 2 items passed, 1677 s
    PASS  drc          3 of 3 items passed, 1890 s
    PASS  gatesim      14 of 14 items passed, 2009 s
    PASS  rtl          7 of 7 items passed, 2099 s
    PASS  exceptions   3 of 3 items passed, 2250 s
    PASS  constrained  19 of 19 items passed, 2250 s
    FAIL  clocks       13 of 16 items passed, 2250 s
            fail slew/func/TT: 69.648 ps (at most 60), u_axi.axi_rready_reg/CLK; 1 of 17364 pins over
            fail slew/shift/TT: 69.648 ps (at most 60), u_axi.axi_rready_reg/CLK; 1 of 17364 pins over
            fail port_skew/func/SS/clk: 0.052186 ns (at most 0.04715), u_axi.burst_done_reg/CLK at 0.2596, mean 0.3117; 1 of 617 port registers over
    PASS  sdc          21 of 21 items passed, 2250 s
    PASS  macros       11 of 11 items passed, 2252 s
    PASS  ir           2 of 2 items passed, 2332 s
    PASS  routing      6 of 6 items passed, 2809 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL sousse_ard (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS passes by 0.6 ps (``u_lane0.dest5_pack_copy_reg`` to ``u_lane0.pack_word[154]_reg``), shift setup by
102.9 ps, removal in shift mode by 28.2 ps at FF, and hold at SS and TT by 12.4 ps and 2.3 ps. The IR drop was 1.83%
(12.8 mV, macro power an estimate). The lock check passed: the run was made from the workspace. The three rows that
no longer fail are taken out of ``signoff/pending``; the misses stand there with this run's figures.
``runs/signoff.csv`` is this run's record.

What the misses come from
-------------------------

- Hold at FF (-6.9 ps, 27 endpoints: 22 ``rx_copy_word`` registers of lanes 0 to 2, 18 of them in lane 2, at D or SI,
  and five more SI pins; no macro input): the ECO repaired hold
  with a 3 ps margin on the extraction of the routing before it, then routed every net again, which moved FF hold
  to -6.9 ps on its own extraction; the swap stage mends setup only.
- Slew: at SS 42 pins (796 in run 09), the worst on a data net at 358.8 ps; at TT and FF the clock gates' SE pins
  on ``scan_en`` in lane 2 at about 341 ps, nearly the same at every corner, so the wire's RC sets it. Neither the
  global-route repair nor the ECO's, on its extraction, found them over the limit; which parasitics differ was not
  traced.
- Clock pin slew at TT: one register, ``u_axi.axi_rready_reg``, at 69.6 ps against 60 ps; it was not looked into.
- Port skew at SS: one port register, ``u_axi.burst_done_reg``, 52.2 ps before the mean; with the wider tree the
  early end now binds where run 09's late end did.
- Clock insertion and skew: the tree as above. Setup closed in spite of it; the skew cost hold buffers (5,947 after
  the tree, 743 at global route, 150 in the ECO).
- Setup at SS passes by 0.6 ps only. The worst path still runs through the fan-out chain of
  ``u_lane0.dest5_pack_copy_reg``.
