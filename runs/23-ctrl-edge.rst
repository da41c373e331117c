Run 23: CTRL commands on the edge of their write, and one ``make signoff`` from an empty build
==============================================================================================

The interface document (Concurrent requests) has every register access and every command act on one ``clk`` edge,
against the state from before it. In run 22's RTL the register block registered each command and the sequencer acted
on it one edge later, and the sequencer registered the AXI stop and the ``ENC_WORDS`` clear once more. This record
gives the repair, the bench steps that show the fault, and the whole build of the repaired RTL.

Defect and repair
-----------------

Let P be the edge that performs the ``CTRL`` write. On P the register block registered START (after its own BUSY and
DRAINING test), FIRST, END_UTT and ABORT, and ``ard_seq`` judged them on P + 1: the START's other checks, END_UTT's
BUSY and DRAINING test and ABORT's test of the merge's end all read the state from before P + 1. ``ard_axi_rd``
stopped issuing and ``ard_enc`` cleared its count on P + 2, and the clear beat a write taken on its own edge. The
three ends of a step did not exclude each other: an ABORT met an AXI error in the same term and set both
``ERR.AXI`` and ``STATUS.ABORTED``; top-k set ``ERR.WATCHDOG`` on the edge of an abort; and the sequencer took an
ABORT on the edge after top-k had registered its failure. Top-k loaded the next candidate on the abort's edge.

The repair applies one rule. The register block holds the accepted request for one edge and performs every access,
reads and commands alike, on the next edge from those registers (``ard_regs``). The command pulses are combinational
from the held request, so the sequencer judges each command in the cycle before the edge that performs it. The AXI
stop and the ``ENC_WORDS`` clear are combinational in ``ard_seq``. A failure registered on the edge before (an AXI
error or a top-k failure) wins over an ABORT, and an ABORT wins over a failure on its own edge. ``ard_topk`` loads no
candidate and sets no ``ERR.WATCHDOG`` on the abort's edge, ``ard_axi_rd`` issues no address and takes no error on
it, and ``ard_enc`` counts a write taken on the clear's edge. ``STEP_CYCLES`` counts from the edge that takes the
START to the edge on which BUSY falls. The APB access takes one more ``clk`` edge. At the nominal clocks it still
ends after four or five wait states: the bench checks every access for six or seven APB cycles, setup and access phases included.

Bench
-----

The bench located the edge that performs a write from the fall of ``enc_ready`` minus one, which was the
sequencer's edge, so it placed every command one edge late. It now locates the edge from an ``ENC_WORDS`` read while
the encoder port takes a write on every edge, at four APB phases, in every run that plans accesses. New steps, with
the bench's own names: "ABORT against the end of the merge" (V - 1, V, V + 1), "END_UTT against the fall of BUSY",
"STATUS read", "END_UTT" and "START against the end of a drain", "STATUS read" and "ABORT against the watchdog",
"ABORT against an error response on the last beat", "ABORT while candidates are sent", "ABORT before a new burst",
"END_UTT against encoder writes on every edge from 3 edges before to 3 edges after it" and "encoder writes on and
after the FIRST START stored and counted".

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - RTL
     - ``signoff --only bench``
     - Failing runs
   * - ``02b6f03`` (before the repair)
     - FAIL, 7 of 11
     - ``full_utterance``, ``axi_faults``, ``ctc_faults``, ``encoder``: every case of the defect has a failing step
   * - ``1285e0f`` and later
     - PASS, 11 of 11
     - none

Two of the steps were corrected before they were committed. As first written, ``axi_faults`` and ``ctc_faults``
planned accesses without calibrating the edge (``perform_delay`` left at -1), so their edges were off; both runs now
calibrate, and ``plan_write`` fails in a run that has not. The watchdog read expected BUSY 0 on the edge after the
watchdog fires; the interface gave no figure for it, and now states that DRAINING rises on the edge on which the
watchdog fires and BUSY falls on the next. With both corrections the steps were run again on ``02b6f03``'s RTL and
fail as listed above (the START on the drain's last edge is refused there too, as required).

Flow changes in this run
------------------------

- The first build of the repaired RTL (``1285e0f``, 14:13) stopped in the clock tree stage after 13 minutes:
  ``FLOW FAIL: leaf u_requant.u_commit_gate.u_icg is still over 48.0 ps of slew at SS (50.5 ps)``. The tree builder
  had given that leaf an ICGx2 (99.3 ps), and the slew rule's three rounds took it only to ICGx5. The rounds now run
  until no leaf moves up (``flow/cts.tcl``); in run 23 the fifth round moved none.
- The V1.S.2 marker of runs 21 and 22 (a router VIA12 on an M1 piece of a clock gate's CLK pin, 20.6 nm from the
  cell's own cut) is addressed by routing copies of the cell LEFs (``flow/clock_pin_lef.py``): every ICG's CLK pin
  keeps only its M2 bar, and its M1 pieces and V1 cuts become obstructions. The GDS stream keeps the kit's LEFs. A
  pin-access probe (``pin_access``, 4 threads) on run 23's scan database reported no pin without access.

The run
-------

One ``make final`` in a fresh clone at ``b66e26e`` with an empty build folder, 14:48 to 17:59 (3 hours 11 minutes on
6 threads; routing stage 93 minutes, touch-up 70 minutes), then ``make handoff`` (18:04 to 18:07, ``HANDOFF PASS``)
and ``make signoff SIGNOFF_ARGS=--record`` from 18:08. A CI run (``.ci/run``, empty HOME, on ``2b6a10a``, which
differs from ``b66e26e`` only in documents) and the probes named here ran beside the flow; the sign-off ran alone but
for the layout picture and read-only reads of its results.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 22
     - Run 23
   * - Setup WNS at SS (sign-off)
     - +17.2 ps
     - +13.5 ps (``u_lane0.pack_word[11]_reg``)
   * - Hold WNS at FF (sign-off, both modes)
     - +0.4 ps
     - +1.5 ps (``u_topk.g_list[1].beam_value[1]_reg/SI``)
   * - Swap stage's own reading, setup SS / hold FF
     - hold +4.5 ps (setup not recorded here)
     - +13.5 / +1.5 ps, equal to the sign-off's
   * - Tree after the stage, SS estimate: insertion, skew
     - 335.1, 64.0 ps
     - 342.0, 65.2 ps
   * - Project clock report on the routing stage's database, SS
     - (not read)
     - 338.8 ps insertion, 68.6 ps skew (probe on ``route.odb``)
   * - Leaves split on the global route
     - 10
     - 8 (worst leaf 55.7 ps at SS on the global route after the split)
   * - Hold buffers: tree, global route, touch-up
     - 7,186, 375, 2,729
     - 6,784, 392, 2,487 (9,663)
   * - Touch-up: clock nets held, rewired
     - 931, 0
     - 938, 0
   * - Synthesized standard cells
     - 94,463
     - 94,468

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran the sign-off command from 18:08 to about 19:26 and ended
``SIGNOFF FAIL sousse_ard (not signed off): 24 passed; failed: routing, drc, electrical``. Passed among the 24:
``slack`` (45 of 45), ``clocks`` (16 of 16), ``bench`` (11 of 11), ``coverage``, ``mutants`` (28 of 30 and 17 of
20; survivors 18, 27, 100, 102, 105), ``gatesim`` (14 of 14), ``rtl`` (7 of 7), ``equiv``, ``crossings`` (10 of
10), ``lvs``, ``ir`` (2.50%, 17.5 mV) and ``power`` (95.5 mW, an estimate). The figures are in ``runs/signoff.csv``.

- ``drc``: the V1.S.2 marker of runs 21 and 22 is gone (the check reported that nothing fails under its pending row).
  A new marker, ``M3.S.6`` (corner to corner, 20 nm) at (163.18, 172.70) um, stands at the routing check's
  Corner_Spacing/M3 fault between ``clk_group_89_out`` and ``u_lane1.u_p_gate.en``.
- ``routing``: 14 faults, against 2 in run 22, all between a signal net and a clock net held by the touch-up:

  .. code-block:: text

     fail rules/Corner_Spacing/M4: 1 ... net4653 and u_copy.copy_gclk_leaf_665 at 58.078 105.012 um
     fail rules/Lef58EolKeepOut/M3: 9 ... _057610_ and u_requant.s1_gclk_leaf_274 at 91.944 140.796 um, ...
     fail rules/Lef58SpacingEndOfLine/M3: 2 ... _057610_ and u_requant.s1_gclk_leaf_274 at 91.953 140.796 um, ...
     fail rules/Corner_Spacing/M3: 2 ... clk_group_89_out and u_lane1.u_p_gate.en at 163.179 172.704 um, ...

  The touch-up's route read 0 markers (``touchup.txt``: ``router_violations 0``, 938 clock nets and 17,366 patches
  held, 0 rewired). The cause, why the router passes a signal wire that breaks a rule against a held clock wire, is
  still not found; it was not investigated in this run.
- ``electrical``: ``_129450_/A2`` at 325.6 ps of slew at SS against 320 ps in both modes. Its net runs from
  ``u_lane3.rx_copy_word[80]_reg`` (SDFHx1, QN) to a scan SI pin beside the driver and to the AO21x1 90 um south.
  The swap stage read the same pin over the limit and its Vt swap did not mend it.

Each of the three is a row in ``signoff/pending``. The sign-off was not run again with those rows before this record
was committed, so no whole run with them has shown ``SIGNOFF OPEN``. ``make -k checks`` ran after the sign-off command
and ended ``project checks: pass, sign-off exit 1``: among them the project clock report after routing (336.7 ps
and 67.0 ps at SS, 290.4 ps and 61.9 ps at TT, 270.9 ps and 62.1 ps at FF), ``CLOCK WIRES PASS``, ``SCAN PASS``,
the register placement and the SLVT share (1.55%).

Not done
--------

- A buffer for the long scan-flop net (a scripted ECO on the routed database) and the cause of the touch-up's rule
  faults against held clock wires.
- ``scripts/bench_lane_mults.sh`` was not run on the repaired RTL, so the step cycles at M = 8 and 12 are run 16's.
- Only one build has been routed with the clock gates' CLK pins reduced to M2.
