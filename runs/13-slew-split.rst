Run 13: nets near the slew limit split in the touch-up
=======================================================

Run 12 left seven loads of ``net921`` over the slew limit at FF (worst 324.1 ps against 320 ps). On run 12's
databases the net read 293.0 ps at its worst load at FF on the ECO's extraction, the touch-up's input, and 324.1 ps
at sign-off. The touch-up had kept the net's wires, but its detailed router routed parts of it again (1,557 wire
records in the ECO's database, 1,458 after the touch-up). So a net that is within reach of the limit before the
touch-up can cross it after, and the slew repair, which plans on its own wire estimate, does not split it.

This run added a split to the touch-up (``7445dd9``) and ran ``make signoff SIGNOFF_ARGS=--record`` on run 12's
build. The ECO ran again as well: ``flow/eco_procs.tcl`` had changed after run 12 (the two slack procedures
merged), and the ECO gave the same result as in run 12 (179 swaps, 163 cells changed, 0 markers).

What changed
------------

- Touch-up (``flow/touchup.tcl``, ``split_near_slew_nets``): every signal net with a pin within 40 ps of the limit
  at SS or FF on the extraction has its loads halved by place until each group spans at most 40 um and holds at most
  16 loads. The group next to the driver stays on the net, and each other group gets a buffer (BUFx4f, or BUFx8 above
  8 loads) at its centre. The pins are found by lowering the design's slew limit to 280 ps for the timer's report and
  raising it again. A trial on run 12's ECO database split 113 nets with 180 buffers.

The flow's run
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - ECO (06:11 to 07:12)
     - the same as run 12: 179 cells to SLVT, 163 cells changed, every signal net routed again, 0 markers
   * - Touch-up (07:12 to 08:19)
     - before: setup -23.2 ps at SS, hold -6.9 ps at FF, 42 slew pins at SS and 12 at FF; 4 leaf buffers; 113 nets
       split with 180 buffers; 41 repair cells; 1,915 hold buffers; 2,144 cells changed, wires taken off 18,161
       nets; 0 markers, no retry
   * - Swap stage
     - before: setup -20.6 ps at SS, hold +5.1 ps at FF; 26 cells to SLVT; after: setup +0.3 ps, hold +5.1 ps, 8
       slew pins at SS and 0 at FF
   * - Views
     - final database, DEF, netlist, GDS, SPEF, Liberty at SS and FF

The 1,915 hold buffers are the stage's count of new instances; every one is a ``BUFx2_ASAP7_75t_L`` named
``hold*`` (read from run 12's databases, where the same count was 1,918 and the repair's own log said 329).

Sign-off run
------------

The command took 53 minutes (08:25 to 09:18). Lines of passing checks and the notes are left out::

    OPEN  electrical   11 of 13 items passed, 1700 s
            fail slew/func/SS: 8 pins over; worst _129214_/B 0.3489 ns (at most 0.32), u_requant.s2_part_top[20]_reg/SI 0.3396 ns (at most 0.32) [open: ...]
            fail slew/shift/SS: 8 pins over; the same pins [open: ...]
    PASS  slack        45 of 45 items passed, 1708 s
    PASS  rtl          7 of 7 items passed, 2136 s
    FAIL  clocks       15 of 16 items passed, 2475 s
            fail port_skew/func/SS/clk: 0.047444 ns (at most 0.04715), u_enc.key_wdata[140]_reg/CLK at 0.3595, mean 0.3121; 17 of 617 port registers over
    SIGNOFF FAIL sousse_ard (not signed off): 26 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup passed by 0.3 ps at SS and hold by 5.1 ps at FF (``runs/signoff.csv`` holds this run's figures). FF slew
now passes. The slew miss moved to SS, and a port register's clock missed the port skew limit, which run 12 passed.

What the misses come from
-------------------------

The eight pins at SS, read on the swap stage's database with its extraction and with placement estimates:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Before the touch-up (SS)
     - Placement estimate
     - Extracted
   * - ``_042251_``, 2 loads, not split
     - ``u_lane3.rx_copy_word[128]_reg/QN`` (SDFHx1)
     - 227.9 ps
     - 252.6 ps
     - 348.9 ps
   * - ``_025254_``, 1 load
     - ``_112443_`` (INVx1)
     - 297.4 ps
     - 284.2 ps
     - 334.8 ps
   * - ``_003841_``, 2 loads
     - ``u_copy.copy_word3[103]_reg/QN`` (SDFHx1)
     - 292.9 ps
     - 278.4 ps
     - 331.3 ps
   * - ``_002827_``, 2 loads
     - ``u_copy.source[3][97]_reg/QN`` (SDFHx1)
     - 285.8 ps
     - 277.5 ps
     - 328.4 ps
   * - ``_002849_``, 2 loads
     - ``u_copy.source[3][75]_reg/QN`` (SDFHx1)
     - 300.0 ps
     - 257.0 ps
     - 324.2 ps
   * - ``_001717_``, 1 load
     - ``_093655_`` (AO21x1)
     - 285.1 ps
     - 271.5 ps
     - 320.0 ps

- Five of the split nets have one or two loads and an x1 driver. The split put a buffer at the far load, which
  changes nothing on the long wire before it. The slew repair then saw these nets without wires (``EST-0027``: no
  estimate had been made, so it used wire load models) and left them. The driver's own transition is most of the
  slew (223.8 ps of 227.9 ps at ``_042251_``'s driver before the touch-up).
- ``_042251_`` was not near the limit before the touch-up. A scan flop's QN with a functional load and a scan
  input, it was routed again as a neighbour's net and came out 121 ps slower.
- Port skew: the latest port register, ``u_enc.key_wdata[140]_reg``, is clocked through ``clkbuf_leaf_14_clk``,
  whose arc with its input wire reads 72.0 ps at SS, behind ``clkbuf_3_7_0_clk`` (9 loads, 49.2 fF, 51.5 ps of
  slew). The project's routed clock report moved the same way (110.5 to 112.3 ps at SS). The touch-up's router
  changed clock wires among the new cells, as it did ``net921``. Which wires it changed was not read.

Project checks
--------------

After the sign-off command (ended 09:32): COUNT FAIL (94,361 cells, pending ``cell_count``), RESET PASS, SHARE PASS
(3,428 SLVT cells, 3.22%, utilization 59.17%), CLOCK FAIL after the tree (as in run 12) and after routing (SS
405.0 ps and 112.3 ps, TT skew 91.7 ps, FF skew 81.8 ps), PLACEMENT PASS (worst 0.108 um), SCAN PASS and SPEF FILTER
PASS.

Next
----

The flow after this run gives a weak driver's net a buffer next to the driver, and has the touch-up estimate the
edited nets before its slew repair. The swap stage also takes the drivers of any pins left over the slew limit to
SLVT, within the hold guard. A trial of that swap on this run's touch-up database moved ``_112443_`` and
``_093655_`` and left 6 pins at SS. Nothing in the flow yet keeps the router off clock wires that it reroutes.
