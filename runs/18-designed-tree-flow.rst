Run 18: the designed clock tree as the flow's tree
==================================================

This run puts the tree of run 17 into the flow (``flow/cts.tcl``), together with two changes that need a new
synthesis (the register block refuses a START performed on the edge on which BUSY falls; synthesis keeps every lane
copy of the broadcast registers) and changes to the stages after routing. It was built stage by stage from an empty
folder, six threads a tool, each stage started once its script was final; the stages from the touch-up on ran in a
clone of the repository at the commit named below, with a copy of the build, so that edits in the working tree could
not reach them. The trials below ran beside it on copies of the scripts.

What changed since run 16
-------------------------

- ``rtl/ard_regs.sv``: a START is judged on the edge that performs its write, against the BUSY and DRAINING that a
  STATUS read on that edge returns, and a refused START sets ``ERR.START_REFUSED``. The sequencer sees the command
  one edge later, when BUSY may already have fallen, which is why the frozen RTL took such a START. With it the
  bench's START case passes: ``signoff run signoff/sousse_ard.toml --only bench`` 12 of 12, ``--only coverage`` 3
  of 3, ``--only mutants`` 2 of 2, each in a folder of its own on the working tree, and the four pending rows of
  that case are out.
- ``flow/synth.tcl``: the selection of the lane copies joins its three wire sets before stepping to their drivers.
  Without the joins only ``weight_data``'s copies were kept and the ``g_lane`` and ``wb_lane`` copies were merged
  into lane 0's. Now 31 ``g_lane_cmd`` registers stand where 8 did, and the netlist has 17,560 flip-flops where it
  had 17,364 and 94,036 standard cells (94,044 with the macros) where it had 94,361, 0.3% under the corrected plan.
- ``flow/cts.tcl``: the designed tree, with the changes found below, replaces the tree builder's tree; the old plans
  are gone from the script (runs 07 to 16 hold them). ``make cts-tree`` builds the tree alone for a trial.
- After routing: the timing ECO is off by default (``ECO=0``), since its route takes the wires off every signal net;
  the touch-up no longer takes the wires off a neighbour's clock net, leaves clock nets out of its slew split, and
  routes incrementally (``pin_access``, which took the wires off every net, is out); the clock-wire fingerprint also
  covers the 130 clock-gate output nets that synthesis leaves of type SIGNAL.

Tree trials on this run's scan database
---------------------------------------

Each row is the tree alone at SS on the placement estimate (``CTS_TREE_ONLY=1``) unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Tree
     - Insertion and skew, SS
     - Reading
   * - Run 17's tree unchanged
     - 376.1 ps, 100.8 ps
     - The latest register sits in a leaf of 8 lane copies under ``u_requant.u_out_gate`` spanning 181 um (376.1
       ps), the next in one of 108 um. A set under 16 registers was never cut, whatever its span. The lane copies
       that synthesis now keeps lie a lane apart.
   * - Sets under 16 registers cut beyond 80 um
     - 340.1 ps, 79.3 ps
     - The latest registers are ICGx8DC copies behind a group buffer whose output comes at 310 ps; the earliest
       (260.8 ps) are ICGx1 copies of one to three lane registers, one behind a group buffer that drives only it.
       The group outputs spread over 57 ps (244.4 to 301.7 ps). With the repair: 7,227 hold buffers, setup +21.9 ps
       at SS, hold +4.1 ps at FF; the project's clock report passes at SS, TT (291.1 ps, 69.4 ps) and FF (269.0 ps,
       66.0 ps).
   * - As above, macros fed from the quadrant taps' nets (two levels early)
     - 377.1 ps, 94.3 ps (with the repair)
     - The macros' wires load the taps and the whole tree comes about 25 ps later; 6,746 hold buffers. Taken back.
   * - As above, group buffers sized in three rounds (BUFx4f to BUFx24) before the leaf rounds
     - 342.3 ps, 83.7 ps
     - 30 groups up and 44 down in the first round; the larger group buffers load the branches and the register
       mean moves from 311.0 to 319.3 ps. Taken back.
   * - As above, leaves at the end of their family hung on another group buffer within 40 um
     - 411.2 ps, 150.3 ps
     - 146 leaves moved, several onto one group, whose delay the choice did not foresee. Taken back.
   * - Sets cut beyond 80 um, and early gate copies (ICGx1, at most 4 registers) clocked from the nearest leaf
       buffer of ungated registers within 40 um
     - 340.1 ps, 66.2 ps
     - 9 copies move; the earliest register comes at 274.0 ps. With the repair: 7,199 hold buffers, setup +29.8
       ps at SS, hold +4.6 ps at FF.
   * - As above, each macro buffer fed from a BUFx12f of its own beside the branch buffers, on the quadrant tap's
       net
     - 345.5 ps, 66.2 ps (with the repair)
     - The macros come about one more level early; 6,628 hold buffers. The feed buffers load the taps and the
       register mean moves from 311.7 to 315.8 ps.
   * - As above with a BUFx4f as the feed
     - 340.6 ps, 64.1 ps
     - This is the flow's tree.

The clock cells are set FIRM once the balance rounds are legalized. The repair after the tree then legalized
without fault and changed no clock cell (the script checks each cell's master and place), so the 3.0 ps that run
17's tree lost to the clean-up after the hold repair stay.

The stage after the tree
------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Reading
     - Run 16
     - Run 18
   * - Insertion and skew after the tree, SS (estimate)
     - 412.5 ps, 105.0 ps
     - 340.6 ps, 64.1 ps
   * - The same at TT and FF
     - 330.6 ps and 80.2 ps; 288.2 ps and 71.9 ps
     - 291.0 ps and 57.1 ps; 268.4 ps and 55.1 ps
   * - Macro clocks against the register mean, SS
     - 11.5 ps (encoder pair) to 85.4 ps early
     - 1.2 ps late (encoder pair) to 55.3 ps early
   * - Setup at SS and hold at FF after the repair
     - +29.9 ps, +4.7 ps
     - +23.3 ps, +4.8 ps
   * - Hold buffers of the repair after the tree
     - 5,947
     - 6,804

Routing
-------

The route stage read the tree's database unchanged; its global-route repair and legalization moved no clock cell,
since the cells stay FIRM. The first global route needed nine extra iterations to clear its overflow (run 16's
needed none) and ended with none.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Reading
     - Run 16
     - Run 18
   * - Setup at SS and hold at FF after the global-route repair (global-route parasitics)
     - +10.0 ps, +4.7 ps
     - +6.3 ps, +3.3 ps
   * - Hold buffers of the global-route repair
     - 743
     - 438
   * - Routed wire, router markers, antenna violations
     - 1,213,570 um, 0, 0
     - 1,211,653 um, 0, 0
   * - Setup at SS and hold at FF on the routed extraction, before any later stage
     - -46.3 ps, -12.3 ps (before the ECO)
     - -86.4 ps, -14.2 ps

The project's clock report on the routed database (``scripts/clock_report.tcl``, which extracts the routing):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner
     - Insertion
     - Skew
     - Macros against the register mean
   * - SS
     - 349.2 ps
     - 73.1 ps
     - 18.2 to 59.7 ps early
   * - TT
     - 301.7 ps
     - 66.3 ps
     - 17.9 to 51.3 ps early
   * - FF
     - 280.7 ps
     - 65.6 ps
     - 18.3 to 47.8 ps early

The report passes at every corner, 0.8 ps under the insertion limit at SS. Routing added 8.6 ps to the tree's
estimate of the latest register and 9.0 ps to its skew at SS.

After routing
-------------

The timing ECO is off (``ECO=0``): ``eco.odb`` is the routed database. The stages from the touch-up on ran in a
clone at ``d807d90`` with a copy of the build.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Stage
     - Result
   * - Touch-up (05:40 to 06:57)
     - before: setup -86.4 ps at SS, hold -14.2 ps at FF, 12 slew pins at SS and FF (tied address and length ports
       among them); 176 slew-split buffers on 55 nets; 2,612 hold buffers (10 ps margin); 2,788 cells changed; 0
       router markers, no retry. Its ``pin_access`` took the wires off every net, so the whole design was routed
       again (below).
   * - Swap stage (to 07:00)
     - before: setup -84.2 ps at SS, hold +1.5 ps at FF; 277 cells to SLVT in three rounds; after: setup -45.3 ps at
       SS (48 endpoints), hold +1.5 ps at FF, 0 slew pins at SS and FF
   * - Views (to 07:04)
     - final database, DEF, netlist, GDS, SPEF, Liberty at SS and FF, each Liberty view in a session of its own

The 48 endpoints that still fail at SS are 47 registers of the copy crossbar and one top-k register. The worst
(-45.3 ps) runs from ``u_seq.copy_parent[5]_reg`` through a select tree that reaches 2,048 registers (BUFx24 and
BUFx16f repeaters driving 20 to 74 loads, 420 ps from the select register to the last mux) to
``u_copy.copy_word2[204]_reg``, whose last cell (AO21x2) drives 27.9 fF to the register with a 226 ps slew. The
capture register sits behind an ICGx1 copy clocking 8 registers at 243.8 ps while the launch register is clocked at
284.3 ps, so the path also loses 40.5 ps to the tree. Run 16's ECO had met these paths with 179 swaps from -46.3 ps;
here the swaps stop at -45.3 ps with no cell left to swap on them. Neither a register copy of the select per
quadrant nor useful skew for these leaves was tried in this run.

An incremental touch-up without ``pin_access`` was tried at the same time in a second copy of the build: 84,377
signal nets kept their wires into its detailed route, which stopped with DRT-1231 on
``u_topk.g_list[2].beam_value[76]_reg/SI``; its retry was stopped by hand at 23 GB, when the two routes left 2 GB of
memory free, so that this run's touch-up could finish. Its script is not in the repository.

Clock after every stage
-----------------------

``make check-clock-route`` on the swap stage's database (extracted):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Corner
     - Run 16
     - Run 18
   * - SS
     - 403.4 ps, 110.5 ps
     - 347.1 ps, 70.5 ps
   * - TT
     - 89.4 ps of skew
     - 299.7 ps, 63.9 ps
   * - FF
     - 79.7 ps of skew
     - 278.7 ps, 63.2 ps

The project's clock check passes at every corner after the tree and after routing, for the first time on the flow's
tree.

``make check-clock-wires`` (route to final views, 930 clock nets with the gates' own nets):

.. list-table::
   :header-rows: 1

   * - Stages
     - Kept
     - Rewired
   * - Routing to ECO (off, a copy)
     - 930
     - 0
   * - ECO to touch-up
     - 78
     - 852

The check fails: the touch-up's ``pin_access`` took every wire off, so its detailed route routed the clock nets again
with the rest. Keeping them needs the incremental route and, as the trial on run 16's database showed, holding the
clock nets as special nets while the changed nets are routed; neither is in this build.

Hold buffers by stage
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 16
     - Run 18
   * - Repair after the tree
     - 5,947
     - 6,804
   * - Repair after global route
     - 743
     - 438
   * - ECO
     - 150
     - off
   * - Touch-up (10 ps margin)
     - 1,913
     - 2,612
   * - Total
     - 8,753
     - 9,854

The count did not fall. Before the repair after the tree, 3,684 endpoints were under the 5 ps margin at FF on the
tree of the trials (1,645 scan-chain SI pins, 746 SRAM input pins, the rest register D pins), where run 17 counted
498 SRAM input pins on run 15's database and 36 on run 15's own tree, which clocked its macros up to 85 ps before the
register mean. Feeding the macros from the quadrant taps cut 571 buffers in the trials; the scan chains' SI pins, which
hold by the chain's own short paths, were not addressed.

Sign-off
--------

``signoff run signoff/sousse_ard.toml --record`` on the clone's build, 07:04 to 08:05 (``record``, ``lock``,
``frozen`` and ``rebuilt`` not applicable outside the project's workspace). The project's clock-route, clock-wire,
register-placement, share and SPEF-filter checks ran beside its first eight minutes, the scan shift simulation after
them; nothing else ran beside the rest.

``SIGNOFF FAIL``: 24 passed; failed ``slack``, ``clocks`` and ``rtl``.

- ``slack``: setup -45.3 ps at SS in the functional mode (49 of 37,589 endpoints, -0.625 ns in all), the copy
  crossbar's paths above; hold +1.5 ps at FF in both modes, +14.7 ps at SS.
- ``clocks``: two clock pins at 64.0 ps of slew at TT against 60 ps (``u_requant.rx_value[1][24]_reg/CLK``), in both
  modes; the port registers' spread 33.7 ps against 47.15 ps passes.
- ``rtl``: outputs ``axi_arlen[0]`` to ``[2]`` and 65 registers reported different, with 17 RTL and 16 netlist
  registers without a partner, the symptom that run 15a showed. ``signoff run ... --only rtl`` alone after the
  sign-off (08:06 to 08:13) failed the same way, so load is not the cause here; whether the check or this build,
  the first with every lane copy kept, is at fault was not found.
- Passed among others: bench (11 of 11), coverage, mutants, gate-level simulation (14 of 14), equivalence, LVS, DRC,
  crossings, electrical, routing, IR drop (2.28%, 15.9 mV), power (95.1 mW, an estimate on the macros' typical-only
  views), utilization 58.83%.

Project checks on the build: COUNT, RESET, SHARE, PLACEMENT, SCAN, SPEF FILTER and CLOCK (tree and route, every
corner) pass; CLOCK WIRES fails. The hand-off views were not built for this run.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Reading
     - Run 15/16
     - Run 18
   * - Insertion and skew at SS after routing
     - 403.4 ps, 110.5 ps
     - 347.1 ps, 70.5 ps
   * - Skew at TT and FF after routing
     - 89.4 ps, 79.7 ps
     - 63.9 ps, 63.2 ps
   * - Setup at SS, hold at FF (sign-off)
     - +3.5 ps, +4.8 ps
     - -45.3 ps, +1.5 ps
   * - Port registers' spread (sign-off)
     - 46.5 ps at SS
     - 33.7 ps
   * - Hold buffers
     - 8,753
     - 9,854
   * - Cells after synthesis
     - 94,361
     - 94,036
   * - Flow run time
     - 4 h 20 min from empty (with the ECO)
     - stage by stage, not comparable: tree 15 min, routing 70 min, touch-up 77 min, swap and views 7 min
