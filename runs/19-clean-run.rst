Run 19: one ``make signoff`` from an empty build, with the RTL's registers as synthesis builds them
===================================================================================================

This run is the whole flow and the sign-off in one command, ``make signoff SIGNOFF_ARGS=--record``, in a fresh clone
at ``84d986c`` with an empty build folder and nothing else on the machine (08:54 to 13:16; during the project
checks at the end, the layout picture was drawn and the clock-wire fingerprints compared by hand, seconds each). It
carries three changes from run 18's readings: registers of the RTL that synthesis removed, moved or merged, the copy
select in four copies, and a clock slew rule for the tree's leaves.

What changed since run 18
-------------------------

- RTL registers as synthesis builds them. Run 18's ``rtl`` check left 17 RTL and 16 netlist registers without a
  partner and reported 3 outputs and 65 registers different. Reading the check's ``points.txt`` and the synthesized
  netlist, each unpartnered register is one that synthesis did not build as the RTL wrote it:

  - ``axi_arlen[2:0]`` came from register bits that only ever load 1 (bursts of 8 or 16 beats); synthesis tied the
    outputs high and removed the flops. Only bit 3 is a register now (``rtl/ard_axi_rd.sv``).
  - ``u_softmax.d_partial[6:0]`` never reached the bits that are read (40 to 15): the carry row's bits 6 to 0 are
    zero, as the adder tree's levels show, so synthesis removed them. The rows keep bits 40 to 7 now
    (``rtl/ard_softmax.sv``, with the derivation).
  - ``u_requant.setup_index`` (7 bits) was moved by synthesis to the table's output (``setup_table_value``, 16 bits),
    so the 64 ``norm_scale`` registers behind it read as different. The RTL now reads the table in stage 2 and
    registers its value (``rtl/ard_requant.sv``), the netlist's structure.
  - ``u_requant.s7_commit_next`` had the same input and reset as ``wb_lane_valid[3]`` and was merged with it; the
    commit now uses ``wb_lane_valid[3]``. ``u_lane3.wbq_mine``, reported different, is clocked from that register.

  ``flow/place_registers.tcl`` places the one ARLEN register under ``axi_arlen[3]``. The bench passes 11 of 11,
  coverage 3 of 3 and mutants 2 of 2 (27 of 30, 17 of 20; the same six survivors, renumbered 101, 103 and 105 in
  the control set) on the working tree before the run.
- The copy select in four copies (``rtl/ard_seq.sv``, ``rtl/ard_copy.sv``): each quarter of the crossbar's words
  takes its 8-bit select from a register of its own, loaded with the one register's value on the same edge, and
  synthesis keeps the 32 flops apart (``flow/synth.tcl``). One register had driven 2,048 registers' selects through
  about 420 ps of repeaters, the 47 worst of run 18's 48 failing endpoints.
- Clock slew on the leaves (``flow/cts.tcl``): a leaf whose worst clock pin reads over 78 ps at SS on the estimate
  moves one size up, in at most two rounds. Run 18's two pins at 64.0 ps at TT hung on a BUFx3 leaf that also
  clocked a gate copy 30 um away; a probe on run 18's tree read it at 91.8 ps at SS and 69.1 ps at TT on the
  estimate, the next leaves at 83.5 ps and 57.7 ps.
- Global-route setup margin 30 ps (was 10): the extracted routing read 56.3 ps (run 16) and 92.7 ps (run 18) worse
  than the global-route parasitics at the worst endpoint.

Synthesis to the tree
---------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Reading
     - Run 18
     - Run 19
   * - Standard cells after synthesis (plan 94,361)
     - 94,036
     - 94,463 (+0.1%)
   * - Flip-flops
     - 17,560
     - 17,584
   * - Utilization at the floorplan
     - --
     - 53.17%
   * - Tree at SS, estimate
     - 340.6 ps, 64.1 ps
     - 335.1 ps, 64.3 ps
   * - Leaves moved up by the slew rule
     - (no rule)
     - 6 gate copies, one twice; worst leaf 77.9 ps at SS after
   * - Setup at SS, hold at FF after the repair
     - +23.3 ps, +4.8 ps
     - +19.7 ps, +4.3 ps
   * - Hold buffers of the repair after the tree
     - 6,804
     - 6,927

``synth.v``, ``scan.odb`` and ``cts.odb`` are byte-equal to those of a build made just before in the working tree,
whose inputs differed from the commit's only in a comment of the slew rule.

Routing
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Reading
     - Run 18
     - Run 19
   * - Slew repair at global route
     - 1,004 buffers on 498 nets
     - 1,034 buffers on 518 nets
   * - Worst setup at SS before the global-route setup repair
     - --
     - -21.6 ps (``u_topk.insert_beats[1]_reg/D``)
   * - Setup at SS and hold at FF after the global-route repair
     - +6.3 ps, +3.3 ps
     - +29.1 ps, +3.2 ps
   * - Hold buffers of the global-route repair
     - 438
     - 264
   * - Extra global-route iterations to clear the overflow
     - 9
     - 6 (0 overflow after)
   * - Routed wire, router markers, antenna violations
     - 1,211,653 um, 0, 0
     - 1,209,490 um, 0, 0
   * - Setup at SS and hold at FF on the routed extraction, before any later stage
     - -86.4 ps, -14.2 ps
     - -67.0 ps, -26.5 ps

The 30 ps margin did not carry through routing: the extracted routing read 96.1 ps worse than the global-route
parasitics at the worst endpoint (+29.1 ps against -67.0 ps), where run 18 read 92.7 ps worse with a margin of 10 ps.
The gap between the two parasitic views is the cause, not the margin; it was not traced in this run.

After routing
-------------

The timing ECO is off (``ECO=0``), as in run 18.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Stage
     - Result
   * - Touch-up (10:24 to 11:58)
     - before: setup -67.0 ps at SS, hold -26.5 ps at FF, 19 slew pins at SS and 20 at FF (tied address and length
       ports among them); 205 slew-split buffers on 74 nets; 2,715 hold buffers (10 ps margin); 2,920 cells changed;
       wires taken off 21,919 of 24,839 touched nets and, through ``pin_access``, the whole design routed again
       (1,214,466 um); 0 router markers, no retry
   * - Swap stage (to 12:01)
     - before: setup -48.6 ps at SS (18 endpoints), hold +5.1 ps at FF; 45 cells to SLVT in one round; after: setup
       +1.8 ps at SS, hold +5.1 ps at FF, 0 slew pins at SS and FF
   * - Views (to 12:05)
     - final database, DEF, netlist, GDS, SPEF, Liberty at SS and FF, each Liberty view in a session of its own

The worst path after the swap stage is in lane 1's write packer (``u_lane1.dest5_pack_copy_reg`` to
``u_lane1.pack_word[158]_reg``, +1.8 ps); the next are the reset's paths to three gate copies of lane 0 (+7.0 to
+8.6 ps). The copy crossbar is no longer among the five worst paths.

Sign-off
--------

``signoff run signoff/sousse_ard.toml --record`` from ``make signoff`` in the clone, 12:05 to 13:02, alone on the
machine (``lock``, ``frozen`` and ``rebuilt`` not applicable outside the project's workspace; ``record`` wrote the
run's 18 figures to ``runs/signoff.csv``, copied into the repository).

``SIGNOFF FAIL``: 24 passed; failed ``rtl`` and ``slack``, each only on a row of ``signoff/pending`` that had nothing
left to fail; open ``clocks``.

- ``slack``: every item passes: setup +1.8 ps at SS in the functional mode (``u_lane1.dest5_pack_copy_reg`` to
  ``u_lane1.pack_word[158]_reg``), hold +2.3 ps at FF in both modes (``ctc_score_value[4]`` to
  ``u_topk.link_value[4]_reg``), +9.2 ps at SS. The pending row of run 18's setup miss failed as having nothing
  under it, and is out.
- ``rtl``: ports, outputs, registers, clocks, resets and macros pass; 1 of 55,257 compare points
  (``u_seq.offset[0]``) rests on 20,000 random cycles, as in runs 15 and 16. The two pending rows of run 18's
  failure failed as having nothing under them, and are out.
- ``clocks``: open on its pending rows: clock-pin slew 64.02 ps at TT on ``u_lane0.rx_copy_word[35]_reg/CLK``, 18
  of 17,584 pins over 60 ps, in both modes. That register hangs on ``u_lane0.u_rx_copy_gate.u_icg_leaf_567``, an
  ICGx5 gate copy of 32 registers, which the slew rule passed on the estimate: the same probe as run 18's, on this
  run's tree database after the run, reads that leaf at 64.9 ps at SS on the estimate, 22nd among the leaves, where
  sign-off reads 64.02 ps at TT on the routing. Routing made that leaf about a third slower than the estimate, so no
  limit on the estimate that the other leaves meet would have caught it; a slew repair of the clock leaves on the
  routed extraction would. Port registers' spread 25.3 ps at SS,
  25.7 ps at TT and 27.7 ps at FF in the functional mode against 47.15 ps.
- Passed among others: bench (11 of 11), coverage (99.7% of lines, 99.2% of branches), mutants (27 of 30, 17 of 20;
  survivors 8, 18, 27, 101, 103 and 105), gate-level simulation (14 of 14), equivalence, LVS, DRC, crossings,
  electrical (worst signal slew 314.3 ps at SS against 320 ps), routing, IR drop (2.47%, 17.3 mV), power (95.0 mW,
  an estimate on the macros' typical-only views), utilization 58.88%.

After the run, with the three spent rows out of ``signoff/pending`` (copied into the clone), ``signoff run
signoff/sousse_ard.toml --only rtl,slack,clocks --out`` a folder of its own on the same build (13:17 to 13:44, beside
a CI run of the repository): ``rtl`` PASS (7 of 7, 1 of 55,257 points on random cycles, 471 s), ``slack`` PASS (45 of
45), ``clocks`` OPEN on its two pending rows; ``SIGNOFF PARTIAL``. A whole run on this build with the present
pending rows would therefore end ``SIGNOFF OPEN``, not ``SIGNOFF PASS``; that whole run was not made.

Project checks
--------------

``make -k checks`` ran after the sign-off command, as ``make signoff`` runs it.

- COUNT PASS (94,463 cells, +0.1% from the corrected plan), RESET PASS, SHARE PASS, PLACEMENT PASS (worst 0.108 um).
- CLOCK PASS after the tree and after routing at every corner:

  .. list-table::
     :header-rows: 1
     :widths: 28 36 36

     * - Corner
       - After the tree (estimate)
       - After routing (extracted)
     * - SS
       - 335.1 ps, 64.3 ps
       - 342.0 ps, 68.5 ps
     * - TT
       - 288.4 ps, 59.4 ps
       - 296.6 ps, 64.8 ps
     * - FF
       - 268.2 ps, 59.6 ps
       - 277.6 ps, 66.5 ps

  The macros are clocked 21.6 to 59.6 ps before the register mean at SS after routing.
- CLOCK WIRES: the target stopped after its first comparison. Its loop showed each comparison's first line through
  ``head -1``; the comparison of route and ECO printed its second line after ``head`` had closed, and under the
  Makefile's ``pipefail`` the broken pipe stopped the target with an error (not a pass). The comparisons run by hand
  on the run's fingerprints: route to ECO 921 kept; ECO to touch-up 92 kept and 829 rewired; touch-up to swap and
  swap to final views 921 kept; route to final, the check itself, ``CLOCK WIRES FAIL`` (829 rewired). The target now
  shows the first line through ``sed``, which reads to the end (``flow/backend.mk``, after this run).

Hand-off
--------

``make handoff`` in the same clone after the checks (13:45 to 13:48): GDS, LEF abstract (628 pins, 91 obstruction
rectangles on 13 layers), netlist, SDC of each mode, SPEF, Liberty at SS and FF, and the register placement report
(``PLACEMENT PASS``); the read-back under the SoC-side top ended ``HANDOFF PASS: every view read, every port timed at
SS and FF``.

Before and after
----------------

Run 15 signed off from the command with the tree builder's tree, and run 16 rebuilt it from an empty folder byte for
byte; both took the timing ECO.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Reading
     - Runs 15 and 16
     - Run 19
   * - Insertion and skew at SS after routing (project's report)
     - 403.4 ps, 110.5 ps
     - 342.0 ps, 68.5 ps
   * - Skew at TT and FF after routing
     - 89.4 ps, 79.7 ps
     - 64.8 ps, 66.5 ps (insertion 296.6 ps and 277.6 ps)
   * - Setup at SS, hold at FF (sign-off)
     - +3.5 ps, +4.8 ps
     - +1.8 ps, +2.3 ps
   * - Worst signal slew at SS (sign-off, limit 320 ps)
     - 317.1 ps
     - 314.3 ps
   * - Worst clock-pin slew at TT (sign-off, limit 60 ps)
     - 38.0 ps (run 16)
     - 64.02 ps, 18 pins over
   * - Port registers' spread (sign-off, functional mode)
     - 46.5 ps at SS
     - 27.7 ps at worst (FF)
   * - Hold buffers
     - 8,753
     - 9,906
   * - Cells after synthesis
     - 94,361
     - 94,463
   * - Run time from an empty folder
     - 4 h 20 min of flow with the ECO (run 16), 5 h 24 min with the checks
     - 3 h 11 min of flow (ECO off), 57 min of sign-off command, then the checks
   * - Sign-off verdict
     - ``SIGNOFF PASS`` (run 15, alone); ``SIGNOFF OPEN`` (run 16, on the START case)
     - ``SIGNOFF FAIL`` on three spent pending rows; with them out, ``clocks`` stays open on the clock-pin slew

The clock target is met after routing at every corner. What the designed tree did not bring is a lower hold-buffer
count: 6,927 of the 9,906 come from the repair after the tree, where the scan chains' SI pins and the SRAM inputs
bind (run 18's reading); they were not addressed in this run.
