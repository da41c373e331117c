Run 11: a touch-up stage on the ECO's routing, and a full sign-off run
======================================================================

Run 10 missed hold at FF (-6.9 ps), slew (42 pins at SS, the clock gates' SE pins at TT and FF), one clock pin's slew
at TT and one port register's skew. This run read those misses on run 10's own databases, added a touch-up stage
between the ECO and the swap stage (``flow/touchup.tcl``), tried it on run 10's swap database, and then ran it, the
swap stage and the views in run 10's build (the stages before the ECO unchanged, so not run again), followed by
``make signoff SIGNOFF_ARGS=--record`` from the workspace. Six threads a tool.

What run 10's misses came from
------------------------------

Read on run 10's swap database with the sign-off command's own SPEF files (``SS.spef``, ``FF.spef``):

- The 42 slew misses at SS and 12 at FF are on the flow's own extraction of the ECO's routing too (the swap stage's
  SPEF: 42 and 12). The ECO's repair ran on the routing stage's extraction (13 misses then) before its route of every
  net, which laid other wires. The worst, ``_088950_/A`` (358.8 ps), hangs on ``u_copy.source[3][65]_reg/QN``, an
  SDFHx1 driving 95 um of wire (26 fF); lane 2's SE pins are on ``net5542``, a BUFx24 driving 37 loads over 140 um
  (77.6 fF of wire).
- ``u_axi.axi_rready_reg`` and ``u_axi.burst_done_reg`` are two of four registers that the tree builder left on
  branch nets (nets that also drive tree buffers): ``clknet_5_8_0_clk_regs`` and ``clknet_5_9_0_clk_regs``, with
  eight and ten leaf buffers beside them. Without a leaf buffer ``burst_done_reg`` was the earliest register of all
  (277.7 ps at SS against a mean of 335.0 ps, and so the tree's skew of 126.3 ps), and ``axi_rready_reg`` sat 64 um
  from its driver (69.6 ps of slew at TT). The other two are ``u_copy`` registers on gated branches.
- Hold at FF: the worst paths end at ``rx_copy_word`` SI and D pins of lanes 0 to 2 behind two hold buffers each;
  the capture clock runs through ``u_laneN.rx_copy_gclk``, whose second level reads 60 ps at FF on the RC of a
  16-load net (65 fF).

The touch-up stage
------------------

On the ECO's routed database and the ECO's own extraction (``flow/eco.tcl`` in its extraction step): a leaf buffer
of the branch's leaf cell for each register on a branch net, half-way between the branch's driver and the register;
``repair_design`` with 10% slew and capacitance margins and ``scan_en`` free; hold repair at FF with a 5 ps margin,
with ``scan_en`` held and free; legalization of the new cells only; the wires taken off the nets of every new,
resized or moved cell and of their neighbours; pin access stored again; the incremental global route; one detailed
route of those nets, every other wire kept.

Trials on run 10's swap database (``/var/cache`` copies, not in the build):

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - 1: no pin access before the incremental global route
     - 4 leaf buffers, 101 repair buffers (79 slew misses with the margin), 300 hold buffers; 6,013 nets unwired;
       the detailed route stopped with ``DRT-1231`` on ``u_lane0.operand_b[205]_reg/D`` in its first pass
   * - 2: ``pin_access`` before ``global_route -end_incremental``
     - the same edits; detailed route clean (0 markers, no retry) in 48 minutes, the pass counts like a full route's
       (40,046, then 8,752); extracted and swapped (12 cells): setup +8.7 ps at SS, slew 0 pins at SS and 1 at FF
       (320.01 ps), hold -23.5 ps at FF; routed clock at SS 404.5 ps, earliest 292.6 ps, skew 111.9 ps, at TT
       324.4 ps and 91.8 ps
   * - 3: trial 2 read again
     - the -23.5 ps path, ``u_copy.copy_word3[82]_reg/QN`` to ``u_lane2.rx_copy_word[217]_reg/SI``, had read
       +20.7 ps before the touch-up with QN at 65.3 ps; the slew repair moved QN's other loads behind a buffer, but
       the net kept its name and so its old extracted 26 fF, and hold repair saw the old delay. The stage now writes a
       copy of the SPEF without the nets whose loads it edited (``spef_without_nets``), estimates every net from the
       placement and reads the copy back, so that only the edited nets are estimated (77 nets in the flow's run)

The flow's run
--------------

``make swap`` in run 10's build (``af372cb``; the ECO's database unchanged), then ``make signoff
SIGNOFF_ARGS=--record`` (``766273f``), which wrote the views and ran the sign-off command beside the project's checks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Touch-up, before
     - on the ECO's extraction: setup -23.2 ps at SS, hold -6.9 ps at FF; 42 pins over the slew limit at SS, 12 at FF
   * - Touch-up, edits
     - 4 leaf buffers; 101 repair buffers and 5 resized cells (79 slew misses with the 10% margin); with the 77 edited
       nets estimated, hold read -24.9 ps at FF and -12.4 ps at SS, and 405 hold buffers (374 endpoints) took it to
       +5.0 ps on that reading; 515 cells new, resized or moved, 6,384 nets unwired
   * - Touch-up, routing
     - pin access, incremental global route, detailed route: 0 markers, no retry, about 50 minutes
   * - Swap stage
     - on the touch-up's extraction: setup -19.8 ps (TNS -57.4 ps) at SS before, 25 cells to SLVT, +0.4 ps after;
       hold -0.2 ps at FF; 0 pins over the slew limit at SS, 37 at FF

Project checks (``make -k checks`` beside the sign-off command): COUNT FAIL (94,361 against 49,000), RESET, SHARE,
PLACEMENT, SCAN and SPEF FILTER PASS; CLOCK after the tree as in run 10 (412.5 ps, 105.0 ps at SS; 80.2 ps skew at
TT); routed, extracted: insertion 405.7 ps and skew 112.9 ps at SS, skew 92.3 ps at TT and 82.7 ps at FF (run 10:
404.0, 126.3, 97.9, 82.3).

Sign-off run
------------

``make signoff SIGNOFF_ARGS=--record`` from the workspace, about an hour for the sign-off command (the project's
checks and trial scripts shared the cores). The tool's lines, notes and passing items' detail left out:

::

    PASS  lock, size, structure, bench, design, placement, equiv, coverage, crossings, lvs, mutants, parasitics,
          corners, grid, power, drc, gatesim, exceptions, constrained, sdc, macros, ir, routing, goals
            fail slew/func/TT: 8 pins over; worst _089815_/C 0.323 ns (at most 0.32), _090799_/C 0.3228 ns (at most 0.32) [open: ...]
            fail slew/func/FF: 37 pins over; worst _089815_/C 0.3353 ns (at most 0.32), _090799_/C 0.3351 ns (at most 0.32) [open: ...]
            (the same two in shift mode)
            fail hold/func/FF: -0.000178 ns (at least 0), u_lane2.rx_copy_word[127]_reg/QN to u_lane2.wbq_mine_reg/SI; 1 of 36778 endpoints miss, by 0.000178 ns in all [open: ...]
            fail hold/shift/FF: -0.000178 ns (at least 0), the same path; 1 of 54326 endpoints miss [open: ...]
    FAIL  rtl          4 of 6 items passed, 2279 s
            fail outputs: 3 of 111 outputs differ from the RTL: axi_arlen[0], axi_arlen[1], axi_arlen[2]
            fail registers: 2465 of 17430 registers' next states differ from the RTL: u_lane1.rx_load_pack_copy, u_lane1.rx_load_x, u_lane2.rx_load_pack_copy, u_lane2.rx_load_x, u_lane3.rx_load_pack_copy and 2460 more
    FAIL  clocks       16 of 18 items passed, 2745 s
            fail pending/slew/*/TT: nothing fails under the pending row sousse_ard:clocks:slew/*/TT: remove the row
            fail pending/port_skew/func/SS/clk: nothing fails under the pending row sousse_ard:clocks:port_skew/func/SS/clk: remove the row
    SIGNOFF FAIL sousse_ard (not signed off): 24 passed; failed: rtl, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup passes at every corner in both modes (+0.42 ps at SS); slew at SS, the clock-pin slew at TT and the port
registers' spread pass, and their two rows are taken out of ``signoff/pending``. The IR check passed.
``runs/signoff.csv`` is this run's record.

The ``rtl`` failure was not seen again: ``signoff run signoff/sousse_ard.toml --only rtl --out
/var/cache/trial/rtl_rerun`` on the same build, with only CI running beside it, ended ``FAIL  rtl  7 of 9 items
passed, 462 s``, the two failing items being the pending rows ``sousse_ard:rtl:outputs`` and ``registers`` that had
been added after the full run (``nothing fails under the pending row ... remove the row``), with the note ``not a full
proof: 1 of 54196 compare points rest on 20000 random cycles (u_seq.offset[0])``. The rows are taken out again. In the
full run the check took 2,279 s to report with the cores shared; its item count (4 of 6) differs from the run alone
(7 real items), and what made it differ was not found. The full run's verdict stands as recorded.

What the misses come from
-------------------------

- Hold at FF (-0.2 ps, ``u_lane2.rx_copy_word[127]_reg/QN`` to ``u_lane2.wbq_mine_reg/SI``): the touch-up repaired
  to +5.0 ps on its estimates before its route; the route moved the path by about 5 ps.
- Slew at TT and FF: ``_089815_/C`` and the other loads of ``net924`` (``load_slew924``, BUFx24, 56 loads, 32.5 fF of
  wire, about 10.5 kohm of wire resistance in the SPEF), 200 ps of wire delay at SS; in run 10 these pins passed.
  Whether the touch-up took the net's wires off as a neighbour's net or the router moved it in a later pass was not
  checked.
- Clock insertion and skew: the tree is run 10's; the four leaf buffers took the earliest register from 277.7 ps to
  292.8 ps at SS (mean 335.3 ps), and the skew from 126.3 ps to 112.9 ps.
