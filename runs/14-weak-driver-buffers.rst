Run 14: weak drivers buffered in the touch-up's split, slew swaps in the swap stage
===================================================================================

Run 13 left eight pins over the slew limit at SS. Five were split buffers' inputs on nets with an x1 driver and
one or two loads, where a buffer at the far load leaves the long wire before it. The sixth net, a scan flop's QN,
came out of the touch-up's route 121 ps slower. This run changed the touch-up and the swap stage (``25a920e``) and
ran the touch-up and every later stage on a copy of run 13's build, with the ECO's database unchanged. The stages
were built in a second worktree of the same commit. The sign-off command then ran with ``make signoff
SIGNOFF_ARGS=--record`` from the workspace, with ``build/`` pointed at that copy. Its hash stamps matched, so make
rebuilt nothing.

What changed
------------

- Touch-up: a net near the limit whose driver is x2 or weaker (every scan flop) gets a ``BUFx4f`` beside the
  driver for the whole net. If it has only one group of loads, no buffer goes at the far load.
- Touch-up: the edited and new nets are estimated from the placement before the slew repair, as they already were
  before the hold repair. Without estimates the repair had taken them as bare pins (``EST-0027``).
- Swap stage: the driver of a pin still over the slew limit at SS or FF goes to SLVT if it is neither a register
  nor in the clock network and its paths hold by the 5 ps guard. A trial on run 13's touch-up database swapped
  ``_112443_`` and ``_093655_`` and left 6 of the 8 pins.

The flow's run
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Touch-up (08:51 to 10:10, on run 13's ECO database)
     - 113 nets within 40 ps of the limit split with 257 buffers, 102 of them beside a weak driver; the slew repair
       then found nothing (0 cells); 1,914 hold buffers; 2,175 cells changed, wires taken off 18,493 nets; 0
       markers, no retry
   * - Swap stage (10:10 to 10:14)
     - before: setup -33.6 ps at SS, hold +5.5 ps at FF; 22 cells to SLVT, 1 driver to SLVT for the slew limit
       (``wire5542``); after: setup +7.7 ps, hold +5.5 ps, 0 slew pins at SS and 1 at FF
   * - Views (to 10:19)
     - final database, DEF, netlist, GDS, SPEF, Liberty at SS and FF

Sign-off run
------------

The command took 57 minutes (10:23 to 11:20); the project's checks ended 11:31. Lines of passing checks and the
notes are left out::

    OPEN  electrical   11 of 13 items passed, 1898 s
            fail slew/func/FF: 1 pins over; worst slew_split_2014996/A 0.3208 ns (at most 0.32) [open: ...]
            fail slew/shift/FF: 1 pins over; worst slew_split_2014996/A 0.3208 ns (at most 0.32) [open: ...]
    PASS  slack        45 of 45 items passed, 1908 s
    PASS  rtl          7 of 7 items passed, 2165 s
    FAIL  clocks       16 of 17 items passed, 2607 s
            fail pending/port_skew/func/SS/clk: nothing fails under the pending row sousse_ard:clocks:port_skew/func/SS/clk: remove the row
    SIGNOFF FAIL sousse_ard (not signed off): 26 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup passed by 7.7 ps at SS and hold by 5.5 ps at FF (``runs/signoff.csv``). Slew at SS, which run 13 missed at
eight pins, passes, and the one pin at FF is the one that the swap stage reported. The port skew passed here, so
``clocks`` failed only on run 13's pending row for it, which is taken out since. With the row removed,
``signoff run signoff/sousse_ard.toml --only clocks,electrical --out /var/cache/trial/confirm14`` on the same build
ended::

    OPEN  electrical   11 of 13 items passed, 633 s
            fail slew/func/FF: 1 pins over; worst slew_split_2014996/A 0.3208 ns (at most 0.32) [open: ...]
            fail slew/shift/FF: the same pin [open: ...]
    PASS  clocks       16 of 16 items passed, 1306 s
    SIGNOFF PARTIAL sousse_ard (not signed off): 1 passed; open: electrical; not run: ...

That partial run is not a full run. A whole run with the present pending list has not been made, and the recorded
verdict of run 14 is the ``SIGNOFF FAIL`` above.

Project checks: COUNT FAIL (pending ``cell_count``), RESET PASS, SHARE PASS (3,384 SLVT cells, 3.18%, utilization
59.17%), CLOCK FAIL after the tree (as in runs 12 and 13) and after routing at SS (401.1 ps, skew 108.5 ps) and TT
(skew 88.9 ps). FF passes after routing (79.1 ps). PLACEMENT PASS, SCAN PASS and SPEF FILTER PASS.

What is left
------------

The one pin that the swap stage read over the limit at FF is ``slew_split_2014996/A`` (320.8 ps against 320 ps), on
``net5542``. That net is a scan-enable net to the clock gates' SE pins, driven by ``wire5542`` (a BUFx24). The split
gave it 16 buffers over about 130 um of the core, so the net from the driver to the farthest of them stays long.
The placement estimate read 221.4 ps at SS where the extraction read 320.8 ps. A split that builds a second level
of buffers for groups far from the driver would shorten it. The flow does not have that yet.
