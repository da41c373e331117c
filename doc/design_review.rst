Sousse-ARD design review
========================

The plan was reviewed before design work by readers who had only the requirements and the plan. Each of them worked
concrete cases through it, in ordinary operation, in limits, errors and mode changes, and in the budgets. A second
review of the changed plan found four more cases (R1 to R4). Each row gives the failing case, its severity, the fix now
in the specification, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - Self scores, self AV and the value append need two words from the lane's one single-port cache macro in each
       MAC cycle, with one capture register.
     - High
     - Two 256-bit operand registers behind the capture register, read on alternate cycles. The append goes through
       them.
     - ``test=full_utterance`` (24-token utterances against the model)
   * - O2
     - Self AV finishes a row every 3 cycles in each of four lanes, so the one-element-a-cycle requantize unit loses
       128 results a phase.
     - Medium
     - Self AV is budgeted at 4 cycles a row, and the sequencer spaces row ends at least 4 cycles apart in every
       phase, so the requantize unit is never offered more than one element a cycle. This replaces the plan's stall
       from the requantize unit's ready: a hold on every stage of four corner lanes would be a die-wide path in one
       cycle, and the spacing makes it unnecessary.
     - ``test=workload`` and ``test=full_utterance`` at ``M`` = 6, 8 and 12 (model comparison and the step-cycle figure)
   * - O3
     - The encoder port reopened between steps, so the NPU could write the next utterance's frames into a running
       one unflagged.
     - High
     - ``enc_ready`` is low from an utterance's first step until END_UTT. A first step is refused unless
       ``ENC_WORDS`` equals ``ENC_EXPECT``.
     - ``test=encoder`` (a write during an utterance, and a start after a short write)
   * - O4
     - Next-step weight bursts could fill both buffer halves before the merge named the embeddings, so a scorer slower
       than about 150 cycles hung the block.
     - High
     - Embedding beats bypass the buffer to the lanes. No weight burst of a step issues before its embedding bursts.
       Space is reserved by whole halves.
     - ``test=ctc_faults`` (a scorer several hundred cycles slow, with a slow AXI slave)
   * - E1
     - A toggle handshake across the two clocks lost a write, returned stale data or ran an access twice when one side
       was reset alone, and hung the bus while the core was held in reset.
     - High
     - Four-phase handshake. Each side's in-reset state is synchronized into the other. ``apb_pslverr`` while the core
       is in reset. The core acts only on a request seen low since its own reset.
     - ``test=resets`` (each domain reset alone in every cycle of an access)
   * - E2
     - A core reset or an error response with eight bursts outstanding left up to 128 old beats in the NoC for the next
       step to take.
     - High
     - ``rst_n`` also resets the AXI link. On an error the master drains to each outstanding burst's last beat. ABORT
       drains and then reports idle.
     - ``test=axi_faults`` (error response mid-burst), ``test=resets`` (reset mid-burst)
   * - E3
     - A merge that counted scores took a duplicated index twice, hung on a missing one and could take stale scores
       after a reset.
     - High
     - Completion on a mask of received indices. Unsent or repeated indices are dropped with ``ERR.SCORE_INDEX``. A
       step watchdog. The scorer is reset with ``rst_n``.
     - ``test=ctc_faults`` (duplicated, missing and out-of-order scores)
   * - E4
     - Registers with a synchronous reset behind a clock gate that is closed at power-up never reset, so
       ``ctc_cand_valid`` could stay unknown or offer a false candidate.
     - High
     - Every gate enable is ORed with the synchronized reset, and enable registers are clocked by the free clock. The
       minimum reset length covers one gate cycle.
     - Four-state reset simulation in Icarus from all unknown, gate-level simulation from random starts
   * - E5
     - With ``scan_en`` fixed by case analysis in both modes, its fan-out was never timed and the constrained check
       failed.
     - Medium
     - Shift mode sets only ``test_mode`` = 1. ``scan_en`` is a timed input with the 4.0 ns shift budget. The
       crossing bound into the APB-side synchronizers ends at their D pins, so ``scan_en``'s path to their SE pins is
       timed against ``apb_pclk`` (run 09 found the bound at the whole cells catching it).
     - Shift-mode timing in the flow runs, scan shift simulation through every chain
   * - B1
     - Clock gates at unit roots and at register banks made two gating levels under a scripted H-tree that did not
       balance gated branches. A case with 72 gates reached 84 ps of skew against 80 ps.
     - High
     - One gating level, at the register banks, and each gate a leaf driver. Runs 07 to 16 used the tree builder's
       own H-tree, whose gated subtrees and delay buffers missed the limits (run 15: 403.4 ps and 110.5 ps at SS
       after routing). From run 18 ``flow/cts.tcl`` builds the tree by script: every gate is copied per leaf
       cluster and drives its registers directly, at the depth of the ungated leaf buffers, so no gated branch
       needs balancing and the tree has no delay buffer (``doc/specification.rst``, Clock tree).
     - Clock script report of insertion and skew at every corner, after the tree and after routing
   * - B2
     - About 1,900 macro inputs need 50 ps of hold at the fast corner. A centre pair driven from one register but
       clocked from two quadrants needed up to 10,000 hold buffers that no budget held.
     - Medium
     - Each centre macro pair shares one leaf branch with its driving registers. Macro clocks may be taken one level
       early. Hold buffers are counted in the channel area. The frozen synthesis holds 94,361 cells against the
       specification's sign-off limit of 98,000. Run 10 took 5,947 hold buffers after the tree, 743 at global route
       and 150 in the ECO, and missed hold at FF by 6.9 ps on 27 endpoints, none of them a macro input.
     - Hold at the fast corner and the hold-buffer count in the flow run records
   * - B3
     - The signoff command adds the specification's macro power to the macros' own Liberty power (about 3 mW each), so
       the drop check runs on up to 9 and 6 mW a macro.
     - Medium
     - None. A smaller setting would be too kind whenever a macro's clock is gated, so the figures stay and the drop
       figure is pessimistic.
     - The ir check, with each macro's power quoted in its run record
   * - S1
     - A 25th step would write its key over value channels 0 to 3.
     - Medium
     - A step at ``TOKEN_POS`` = 24 without FIRST is refused with ``ERR.CACHE_FULL``.
     - ``test=full_utterance`` (24 steps, then a refused 25th)
   * - S2
     - ``apb_irq`` can stay high after a write-1-to-clear completes, because its synchronizer and the acknowledge
       resolve apart.
     - Low
     - The interface states the cycle by which ``apb_irq`` falls.
     - ``test=workload`` (interrupt checks after each clear)
   * - R1
     - Late CTC scores of a step ended by the watchdog or an ABORT were taken as scores of the next step.
     - High
     - Score drain until every sent candidate is answered once, with DRAINING high and START refused meanwhile.
     - ``test=ctc_faults`` (late answers after the watchdog and after ABORT, then a new step)
   * - R2
     - Reset assertion reached synchronously reset logic unclocked, so an APB reset could corrupt a register write.
     - High
     - Two ordinary flops after each reset synchronizer, counted in the minimum reset lengths.
     - ``test=resets`` (APB reset in every cycle of a write), four-state reset simulation
   * - R3
     - The 350 ps insertion, about 368 ps with OCV, leaves about 77 ps of the 445 ps AXI output budget.
     - High
     - The case assumes that port budgets count from the ``clk`` pin. Sign-off counts them from the mean clock arrival
       at the registers and holds port registers within 5% of the period (47.15 ps) of that mean, so the insertion
       does not consume the 470 ps and an early tap would fail the clock check. The AXI output registers are placed
       under their pins with no logic after them, and are clocked like every other register.
     - Functional-mode timing at the slow corner, with output delays from the mean clock arrival; the register
       placement report for the AXI output registers
   * - R4
     - A core reset during an APB read could return changed data without an error.
     - Medium
     - The core's read-data register has no reset and no forced gate enable, and loads only for a newly accepted
       request.
     - ``test=resets`` (core reset in every cycle of a read)


Clock plan review
-----------------

The clock budget and the designed tree (``doc/specification.rst``, Clock tree) were reviewed once by a reader who had
only the requirements and that section. Each row gives the case, its severity, the answer now in the plan or the
reason there is none, and the run that covers it. Run 17 holds the tree-stage trials of the designed tree; run 18 is
the first flow run with it, built stage by stage (``runs/18-designed-tree-flow.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Item
     - Failing case
     - Severity
     - Answer or reason for none
     - Covered by
   * - C1
     - Nothing in the flow enforces the budget's conditions (one gating level, no cell between a gate and its
       registers, no repair or delay buffer on the tree), and a nested gate would add about 33 ps.
     - High
     - The tree is placed and connected by script, not by the tree builder, and its log gives every level's count
       and arrival range. The clock cells are FIRM from the tree on, and the tree script fails if the repair after
       it changed one; the touch-up and slew split leave clock nets alone. Eight gate copies of one to three lane
       registers take their clock from a leaf buffer (one gating level still, no cell between gate and registers).
       A per-register count of clock stages is not yet written.
     - Run 18 (tree, repair and routing; 922 clock cells held through the repair)
   * - C2
     - The budget is nominal. With the sign-off's 5% OCV the latest register moves from 326.0 ps to about 342 ps,
       and OCV on the uncommon paths adds about 20 ps of effective skew at SS and 13 ps at FF.
     - High
     - The specification's 350 ps and 80 ps are read by the project's clock report without derates; setup and hold
       at sign-off include the 5% OCV and CRPR. The derated figures are not yet reported.
     - Not yet run
   * - C3
     - A 256x256 macro has 266 inputs, more than one leaf (16 registers) or one fan (192) can hold, so most of its
       driving registers sit on other branches and hold at FF could need 90 to 100 ps on the macro inputs.
     - High
     - Each macro, or centre pair, gets a BUFx12f at its clock pins, fed from the branch of the leaf that clocks most
       of its driving registers, one level early. That leaf holds only part of them (60 of 552 for the encoder
       pair). Hold at FF on the macro inputs is read after routing by the sign-off hold check.
     - Run 18: each macro buffer is fed from the quadrant tap by a buffer of its own, 18 to 60 ps before the
       register mean at SS after routing. Hold per macro is read only by the sign-off hold check.
   * - C4
     - Lightly loaded leaves and fans beside the macros and at the edges come early, outside the skew terms, and
       the port registers are among them.
     - High
     - The tree sizes each leaf driver up or down until its registers' mean is near the register mean (balance
       rounds in ``flow/cts.tcl``), and the early single lane-copy gates are hung on a leaf buffer. The port
       registers' spread is read by the sign-off clock check.
     - Run 18 (64.1 ps of skew at SS after the tree, 73.1 ps after routing)
   * - C5
     - 940 gate copies is a floor; the per-fan limit of 12 and the leaf's spread are not bounded, and a leaf across a
       whole sub-region costs about 9 ps in wire alone.
     - High
     - A leaf driver clocks at most 32 registers within 40 um of half perimeter, and a group buffer drives at most 8
       leaf drivers within 60 um; a set of fewer than 16 registers may span up to 80 um. Run 18's tree has 761 leaf
       drivers, 522 of them gate copies, under 109 group buffers.
     - Run 18 (tree stage)
   * - C6
     - A gate copy's clock comes about 33 ps before its registers', OCV and the enable's spread add more, and each
       copy must keep the gate's test enable.
     - Medium
     - The copies share the gate's enable and test pins. In run 19 the sign-off's setup at SS passes on every
       endpoint, the copies' enable pins among them (the reset's paths to three gate copies of lane 0 at +7.0 to
       +8.6 ps in the swap stage's report), and the project's scan shift simulation passes on the final netlist.
     - Run 19
   * - C7
     - The budget's stages are costed alone, at their own input slews, without the pin's input transition, an M4
       RC or a routing allowance for insertion.
     - Medium
     - None yet. The tree-stage arrivals of run 17 are compared with the budget level by level in its record.
       Routing added 8.6 ps of insertion to the tree's estimate in run 18 and 6.9 ps in run 19, more than the
       budget's allowance.
     - Run 17 (tree stage); runs 18 and 19 (routed insertion only)
   * - C8
     - The trunk ends about 7 um off the centre of the register area, taps may fall on the centre macros, and
       legalization beside the scripted slices may move registers.
     - Medium
     - Tap points are found by query from the floorplan and moved off the macros. The register placement check runs
       after routing only.
     - Run 17 (tree stage); the project's register placement check after routing
   * - C9
     - IR drop on clock buffers is not a skew term.
     - Medium
     - None. The sign-off IR check reads the static drop (1.84% in run 16); its effect on clock arrival is not
       analysed.
     - Not yet run
   * - C10
     - Crosstalk on clock nets is not budgeted; the timer does not compute crosstalk delay.
     - Medium
     - None. Double spacing is applied to the trunk and tap nets only.
     - Not yet run
   * - C11
     - No slew target per stage, and no electromigration check on the minimum-width trunk.
     - Medium
     - The sign-off clock check holds the clock-pin slew (60 ps at typical). The tree sizes each leaf to 48 ps at SS
       on the placement estimate, a figure derived from run 19's and run 20's routed leaves, whose nets the router
       lays on M2 and M3 (``runs/20-leaf-slew.rst``). The routing stage then splits each leaf whose global route
       reads over 56 ps at SS, which catches leaves that the router joins in a chain (``runs/22-leaf-split.rst``). Electromigration is not checked: the flow and the sign-off command have
       no EM rules for this kit.
     - Sign-off ``clocks`` (run 19: 18 clock pins at up to 64.02 ps, open); run 20 (routed trial at 54 ps: 57.9 ps;
       the 48 ps sizes on that routing: 55.6 ps, an estimate); run 21 with the 48 ps rule: 8 pins at up to 65.39 ps
       at TT, all on one gate copy of 25 registers whose routed slew read 1.36 times its estimate (open); run 22
       with the routing stage's leaf split (leaves over 56 ps at SS on the global route split in two, 10 of them):
       48.28 ps at worst, passing (``runs/22-leaf-split.rst``); EM not checked
   * - C12
     - The scope of the non-default rule, routing the clock first and keeping its wires are not stated.
     - Medium
     - The rule covers the trunk and the tap nets; the global route does not yet hold them to M6 and M7, and the clock
       is not routed before the other nets. ``make check-clock-wires`` compares the clock wiring of each routed stage,
       the clock gates' own nets included. The ECO is off by default. The touch-up fails if a repair changes a
       clock net or cell, holds every clock net as a special net through its route, moves changed cells off the
       clock wires first, and fails if a clock wire differs afterwards (``runs/20-leaf-slew.rst``). The held wires
       include the router's patches (``runs/21-clean-run.rst``).
     - Run 18 (``check-clock-wires``: 852 of 930 clock nets rewired by the touch-up, failing); run 21 (a full build:
       921 of 921 kept from routing to the final views, passing; the patches left out of the held wires gave 104
       routing faults and 9 DRC markers at sign-off); run 22 (931 of 931 kept, with the patches held; 2 routing
       faults between signal wires and held clock wires and 1 DRC marker at a clock gate's pin cut, open in
       ``signoff/pending``)
   * - C13
     - The APB clock's tree and clocking in scan shift are not covered by the plan.
     - Medium
     - The APB clock keeps the tree builder's tree; sign-off times the shift mode and the crossings.
     - Run 16 sign-off (``clocks``, ``slack`` in shift mode, ``crossings``)
   * - C14
     - No acceptance test per budget row; the clock report gives only insertion and skew.
     - Low
     - The designed tree's log prints every level's arrival range; a per-stage report after routing is not yet
       written.
     - Run 17 (tree stage)
