Run 20: the clock leaves' slew read on run 19's routing, and a slew rule sized from it
======================================================================================

Run 19 ended with 18 clock pins over the sign-off's 60 ps at TT (64.02 ps at worst), behind gate copies that the
tree's slew rule had passed on the placement estimate. This run reads those leaves on run 19's own databases, finds
why the estimate missed them, and replaces the rule. It also traces run 19's gap between global-route and extracted
timing, and derates the global-route setup repair for it. Its trials ran stage by stage on run 19's scan database in
a clone of their own, through the tree, its repair and the routing stage; the machine was shared with other trials
(thread count 6 each, each detailed route held until memory was free). No sign-off command was run.

Inputs: run 19's build (fresh clone at ``84d986c``): ``cts.odb``, ``eco.odb`` with its extraction
``touchup_input.spef``, and ``touchup.odb`` with its extraction ``swap_input.spef``. Each probe ran in an
OpenROAD session of its own with one corner's libraries loaded, the func mode's constraints with the tree built, and
the extraction read with ``read_spef``. The probe scripts stayed outside the repository.

What routing did to the leaves
------------------------------

Worst clock pin of a leaf on run 19's routing (extraction of the database named), against the tree stage's
placement estimate of the same leaf at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Leaf (cell, registers)
     - Estimate, SS
     - Routed (eco.odb), TT
     - Routed (touchup.odb), SS
     - Routed (touchup.odb), TT
     - Sign-off, TT
   * - ``u_lane0.u_rx_copy_gate.u_icg_leaf_567`` (ICGx5, 32)
     - 64.9 ps
     - 66.8 ps
     - 78.9 ps
     - 64.0 ps
     - 64.02 ps
   * - ``u_copy.u_copy_gate.u_icg_leaf_717`` (ICGx5, 32)
     - 63.2 ps
     - 62.0 ps
     - 77.0 ps
     - 63.0 ps
     - --
   * - ``u_copy.u_copy_gate.u_icg_leaf_701`` (ICGx5, 32)
     - 59.9 ps
     - 59.6 ps
     - 72.8 ps
     - 59.7 ps
     - --
   * - ``u_copy.u_copy_gate.u_icg_leaf_727`` (ICGx4DC, 32)
     - 75.4 ps
     - 55.3 ps
     - 76.3 ps
     - 55.1 ps
     - --
   * - ``u_lane0.u_rx_copy_gate.u_icg_leaf_574`` (ICGx6p67DC, 8)
     - 70.7 ps
     - 48.0 ps
     - --
     - --
     - --

- The leaf nets are routed mostly on M2 and M3, below the clock layers M4 to M7: leaf 567 has 23.4 um of wire on
  M2, 29.1 um on M3 and 14.8 um on M4 (67.5 um in all, for a box of 38.2 um half-perimeter); leaf 717 25.5 um on
  M2 and 36.9 um on M3; ``clk_leaf_19`` (BUFx6f, 31 registers) 28.2 um on M2 and 32.9 um on M3. Leaf 574, whose 8
  registers span 80 um, has 39.8 um on M6. The leaf nets carry no non-default rule.
- The estimate did not move with the clock wire's layer: the same tree estimated with ``set_wire_rc -clock -layer``
  M2, M3 and M5 read leaf 567 at 64.93, 64.93 and 64.93 ps at SS.
- So the estimate reads the dense leaves low (567, 717, 701: routed over estimated 1.21 to 1.22 at SS) and the wide
  ones high (727: 1.01; 574: 0.68 from SS estimate to TT routed). Routed TT over routed SS is 0.81 to 0.82 for the
  dense gate copies, whose slew is mostly the wire's, and 0.70 for the buffer ``clk_leaf_108``.
- The touch-up's reroute moved leaf 567 from 66.8 to 64.0 ps at TT; the miss was there before it.

Cell size against the routed slew
---------------------------------

Leaf 567 and leaf 717 sized again in place on ``touchup.odb``'s extraction at TT (the wire kept as routed):

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Leaf
     - ICGx5
     - ICGx4DC
     - ICGx6p67DC
     - ICGx8DC
   * - 567: worst pin / latest arrival
     - 64.0 / 279.4 ps
     - 70.2 / 278.4 ps
     - 55.1 / 271.1 ps
     - 51.7 / 269.7 ps
   * - 717: worst pin / latest arrival
     - 63.0 / 280.5 ps
     - 68.8 / 279.4 ps
     - 54.5 / 272.6 ps
     - 51.4 / 271.3 ps

ICGx4DC comes next after ICGx5 in the balance family, which is ordered by arrival, but it drives a slower edge. Run
19's rule moved a leaf one step up that family at 78 ps, so it could make a leaf's slew worse.

The rule
--------

The first form of the rule, tried here: a leaf whose worst clock pin reads over 54 ps at SS on the estimate moves one
size up its slew family, which is the balance family without ICGx4DC (an ICGx4DC or ICGx5 goes to ICGx6p67DC), in at most three
rounds, each legalized and estimated again. 54 x 1.22 x 0.82 = 54 ps at TT routed for the dense leaves above. A leaf
at the largest size that is still over is listed and left; any other stops the stage.

Trials of the tree on run 19's scan database (``make cts-tree`` and the same script with the limit at 57 ps; the
trial clone rebuilt synthesis to scan from an empty folder, and its ``scan.odb`` is byte-equal to run 19's):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Limit at SS (estimate)
     - Leaves resized (rounds)
     - Tree at SS, estimate
     - Worst clock pin at TT with these sizes on run 19's routing
   * - run 19's rule (78 ps, balance family)
     - 6
     - 335.1 / 64.3 ps
     - 64.02 ps, 18 pins over 60 ps
   * - 57 ps, slew family
     - 101, 7, 0
     - 335.1 / 64.2 ps
     - 57.7 ps, 0 pins over 60 ps, 8 over 57 ps
   * - 54 ps, slew family
     - 156, 16, 1 (158 leaves)
     - 335.1 / 64.0 ps
     - 55.7 ps, 0 pins over 60 ps

The last column puts the trial tree's leaf sizes (156 cells differ from run 19's tree) on run 19's routed
``touchup.odb`` with ``replace_cell`` and reads every register's clock pin at TT on its extraction; the wires stay as
run 19 routed them, so it is an estimate of the routed result, not a routed result. Run 19's own sizes read 64.02 ps
there, equal to its sign-off. At 54 ps the one leaf left over the limit is leaf 574 (ICGx8DC, 67.1 ps at SS on the
estimate). The project's clock report passed at SS, TT and FF on the 54 ps tree.

The tree stage with its repair (``make cts`` in the trial clone, 54 ps): setup +14.9 ps at SS, hold +4.9 ps at FF,
7,004 hold buffers (run 19: +19.7 ps, +4.3 ps, 6,927).

Global-route parasitics against the extraction
----------------------------------------------

Run 19's worst endpoint read +29.1 ps on the global-route parasitics at the end of its routing stage and -67.0 ps
on the extraction of the routed database. To find where, run 19's ``route.odb`` was read in a session with its signal
wires taken off, routed globally again with the routing stage's layers and adjustment, and timed on
``estimate_parasitics -global_routing`` (also written out with ``-spef_file``); then the extraction
``touchup_input.spef`` was read into the same session. The netlist is the same in both views.

The worst path on the extraction, ``u_lane1.dest5_pack_copy_reg`` to ``u_lane1.pack_word[158]_reg`` (the copy
select's buffer tree, 11 buffers with 22 to 48 loads each, then four gates), read 837.5 ps of data path on the
global-route parasitics and 927.3 ps on the extraction. The cells' own delays differ by under 2 ps a stage, and the
nets' capacitances by under 2 fF; the difference lies in the wires from each driver to the next stage's input: 11.2
against 17.8 ps, 14.1 against 20.8 ps, 9.9 against 16.8 ps on three of the buffer nets, 40.4 against 53.9 ps into the
NAND2 after the last buffer, about 65 ps over the path, and the slower edges that this leaves at the last gates.

Elmore delay from the driver to the farthest load, computed from the two parasitic files net by net (each load with
0.6 fF of pin), for the nets whose estimate is 2 ps or more:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Loads
     - Nets
     - Extraction over estimate, median
     - 75th percentile
     - 90th percentile
     - Mean
   * - 1
     - 4,803
     - 0.82
     - 1.13
     - 1.42
     - 0.88
   * - 2 to 4
     - 5,847
     - 0.96
     - 1.22
     - 1.48
     - 0.99
   * - 5 to 16
     - 2,350
     - 1.21
     - 1.40
     - 1.58
     - 1.20
   * - 17 to 32
     - 1,183
     - 1.37
     - 1.56
     - 1.75
     - 1.39
   * - 33 and more
     - 714
     - 1.40
     - 1.62
     - 1.87
     - 1.45

Over all 19,845 such nets the sums agree (0.98), which is why the per-layer fit of the wire RC (to each net's
extracted total) holds on average. The error grows with the load count. A likely reading, not measured here: the global router's tree joins the loads
at the grid of its cells, and the routed tree reaches each pin on its own. A path through a buffer tree of 20 to 50
loads a net, as the copy select's, therefore reads 1.4 times its wire delay after routing, and the global route's
uniform setup margin of 30 ps does not cover it.

The routing stage now derates the late delay of each signal net with five loads or more by the table's mean for its
load count, times the constraints' own late net derate of 1.05 (``flow/route.tcl``), for its setup repair; clock
nets and early delays keep theirs. Trial on the 54 ps tree's database (the tree stage's trial above), the routing
stage with its detailed route held until the machine had memory for it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At global route
     - Run 19 (no net derates)
     - Trial (net derates)
   * - Nets derated
     - --
     - 6,026 at 1.260, 1,138 at 1.460, 715 at 1.522
   * - Setup at SS before the repair
     - -21.6 ps, 100 endpoints
     - -105.1 ps, 141 endpoints (``u_lane1.pack_word[156]_reg``)
   * - Setup repair
     - 200 buffers, 174 cells resized
     - 244 buffers, 748 cells resized (694 of them to SLVT)
   * - Setup at SS after the repair
     - +29.1 ps
     - +27.0 ps (with the derates)
   * - Hold at FF after the repair, hold buffers
     - +3.2 ps, 264
     - +1.0 ps, 280
   * - Slew repair at global route
     - 1,034 buffers on 518 nets
     - 1,052 buffers on 527 nets; 1,583 cells added in all


Hold on the two views
~~~~~~~~~~~~~~~~~~~~~

Hold moves the other way after routing (run 19: +3.2 ps at FF at global route, -26.5 ps routed). The worst routed
hold endpoint, ``u_lane2.cap_word[197]_reg/SI`` from the port ``scan_in[2]``, read +10.4 ps on the global-route
parasitics and -26.5 ps on the extraction, 36.9 ps apart:

- the input delay counts from the register clock that the port's constraint names, and that clock read 12.9 ps
  earlier on the extraction (the trunk and tap nets' wire delays, 23.3 to 34.3 ps a net on the estimate, 21.5 to
  30.1 ps extracted);
- the net from ``scan_in_buffer_2`` to the SI pin read 24.4 fF and 25.9 ps of wire on the estimate, 11.8 fF and
  12.2 ps extracted (0.47 times, a one-load net at the low tail of the table above);
- the flop's hold time rose from 2.2 to 5.7 ps with the faster edge.

Derating the early delay of one-load nets by the table's mean (0.88, on the global-route view of run 19's routed
netlist) left that view's worst hold at FF unchanged (+0.4 ps), so no early derate is in the flow: the hold misses
after routing come from the tails and from the clock's reference, not from a mean.

Routed trial
------------

The same routing stage then ran its detailed route (16:03 to 16:57, 22.3 GB at peak): 1,210,613 um of wire, 0 router
markers. Its database was extracted as the touch-up's input is (``flow/eco.tcl``, ``ECO_STEP=extract``) and read
with run 19's probes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Routed extraction, before any later stage
     - Run 19
     - Trial (54 ps leaf rule, net derates)
   * - Setup at SS
     - -67.0 ps
     - +32.2 ps (TNS 0)
   * - Hold at FF
     - -26.5 ps
     - -20.6 ps (TNS -779.3 ps)
   * - Worst clock pin at TT, pins over 60 ps
     - 66.8 ps, leaf 567 (ICGx5)
     - 57.9 ps, leaf 717 (ICGx6p67DC), 0 pins

The net derates moved the routed setup by 99 ps at the worst endpoint: the routing no longer needs the stages after
it for setup. Hold still does.

The leaf rule's premise held only in part. Routed at TT over the estimate at SS, for the leaves the rule resized:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Leaf (cell after the rule)
     - Estimate, SS
     - Routed, TT
     - Ratio
   * - ``u_copy.u_copy_gate.u_icg_leaf_717`` (ICGx6p67DC)
     - 48.3 ps
     - 57.9 ps
     - 1.20
   * - ``u_lane0.u_rx_copy_gate.u_icg_leaf_567`` (ICGx6p67DC)
     - 48.8 ps
     - 56.6 ps
     - 1.16
   * - ``u_copy.u_copy_gate.u_icg_leaf_726`` (ICGx8DC)
     - 42.1 ps
     - 54.9 ps
     - 1.30
   * - ``u_lane0.u_rx_copy_gate.u_icg_leaf_574`` (ICGx8DC, the one left over the limit)
     - 67.1 ps
     - 47.2 ps
     - 0.70

A larger gate leaves more of the slew to the wire, which the estimate reads low, so the ratio rises as the rule
upsizes: run 19's ICGx5 leaves read 0.99 to 1.00 from SS estimate to TT routed, the same leaves as ICGx6p67DC 1.16
to 1.20. The 54 ps rule kept every pin under 60 ps here, with 2.1 ps to spare.

The limit is therefore 48 ps in the flow (``flow/cts.tcl``). Its tree trial on the same scan database resized 278
leaves in three rounds (276, 47, 6), left leaf 574 over the limit at ICGx8DC, and kept the tree at 335.1 ps and
64.0 ps at SS on the estimate. Its sizes (156 cells differ from the 54 ps tree: 48 ICGx5 to ICGx6p67DC, 15
ICGx6p67DC to ICGx8DC, 18 BUFx6f to BUFx12f, and smaller steps) put in place on the routed trial's database read
55.6 ps at worst at TT, 0 pins over 57 ps: an estimate, since the wires are the 54 ps tree's.

Touch-up with the clock wiring held
-----------------------------------

Run 19's touch-up called ``pin_access``, which takes the wires off every net, and its route rewired 829 of 921 clock
nets. The touch-up now (``flow/touchup.tcl``, ``flow/eco_procs.tcl``):

- records each clock net's encoded wire and pins at read, and fails if a repair changed a clock net or clock cell;
- moves each changed cell with an M1 pin under a clock net's M1 or M2 shape, or under a via from M1 or M2, to the
  nearest free site with its pins clear (up to 200 sites along and 10 rows across), legalizes the moved cells with
  every other cell locked, and checks again (at most three rounds);
- takes the wires off every signal net and routes them globally (no ``pin_access``);
- holds each clock net as a special net for the detailed route (its shapes copied as special wires, its wire kept
  aside, its pins disconnected and its guides cleared), then gives the wires and pins back, and fails if a held net
  got a wire or any clock net's encoded wire differs from the one read.

Trials on run 19's ``eco.odb`` and its extraction, in a clone of their own (6 threads, each detailed route held until
28 GB were free):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Reading
     - Run 19 (``pin_access``)
     - Clock wires FIXED, changed nets routed
     - Clock nets held special, every signal net routed
   * - Clock nets kept, rewired
     - 92, 829
     - 921, 0
     - 921, 0
   * - Changed cells, moved off clock wires
     - 2,920, --
     - 2,920, 494 (98 left under)
     - 2,920, 592 (0 left)
   * - Router markers after the last pass
     - 0
     - 946 (930 between signal nets)
     - 0
   * - DRT-1231 retries
     - 0
     - 1
     - 0
   * - Setup at SS after the touch-up, after the swaps
     - -48.6 ps, +1.8 ps
     - -67.8 ps, -16.9 ps
     - -62.2 ps, -11.4 ps (3 endpoints)
   * - Hold at FF after the swaps
     - +5.1 ps
     - +4.0 ps
     - +4.2 ps
   * - Wall time, peak memory
     - 93 min, 23.8 GB
     - 85 min, 25.9 GB
     - about 56 min of work, 25.3 GB

After the trials the wire-shape walk of ``flow/eco_procs.tcl`` was made one procedure for both its users; a session
on the routed trial's database below held and released all 921 clock nets with it (102 special boxes for the 102
shapes of ``u_lane1.a_gclk_leaf_545``), and every encoded wire and pin read the same afterwards.

``scripts/clock_wire_compare.tcl`` on the last trial's database against run 19's ``eco.odb``: ``Clock nets 921
before, 921 after: 921 kept, 0 rewired, 0 gone, 0 new``, ``CLOCK WIRES PASS``.

- Any wire of type FIXED turns the router's rip-up-all passes into incremental ones, and the FIXED trial stalled at
  946 markers; special nets leave those passes in place.
- The router's pin access does not see routed wires: in the FIXED trial 4 of the markers against clock wires sat
  on hold buffers whose output pins lay under a clock net's M2 wire, hence the move.
- The setup left after the swaps on run 19's database (-11.4 ps) is on the copy select's buffer tree behind
  ``u_lane1.dest5_pack_copy_reg``, already SLVT, with no touch-up cell on the path. The routing stage's net derates
  above closed that path before the detailed route in this run's routed trial (+32.2 ps at SS).
- The pin test is geometric (pin boxes against clock shapes), not the router's access points. A branch-register
  leaf buffer (none in runs 18 and 19) would still change a clock net on purpose, which the touch-up accepts and
  ``make check-clock-wires`` would fail. The antenna repair with held clock nets was not exercised (0 violations).

The routed trial through the new touch-up and the swap stage
------------------------------------------------------------

The new touch-up (the version before the wire-shape walk was merged) and then ``flow/swap.tcl`` ran on the routed
trial's database above (54 ps leaf rule, net derates), 18:04 to 19:00, each with its extraction in a session of its
own:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Reading
     - Run 19
     - Trial
   * - Touch-up input: setup at SS, hold at FF
     - -67.0 ps, -26.5 ps
     - +32.2 ps, -20.6 ps
   * - Slew-split nets, hold buffers, cells changed
     - 74, 2,715, 2,920
     - 100, 2,787, 3,088 (585 moved off the clock wires, 0 left under them)
   * - Router markers, DRT-1231 retries
     - 0, 0
     - 0, 0
   * - Clock nets kept from the routing stage (``clock_wire_compare.tcl --kept``)
     - 92 of 921 (829 rewired)
     - 921 of 921, ``CLOCK WIRES PASS``
   * - Swap stage input: setup at SS, hold at FF
     - -48.6 ps, +5.1 ps
     - +30.1 ps, +3.5 ps
   * - Swap stage
     - 45 cells to SLVT
     - none for setup or hold, 1 for the slew limit; 0 slew pins at SS and FF
   * - Worst clock pin at TT (touch-up's extraction)
     - 64.0 ps, 18 over 60 ps
     - 57.9 ps, 0 over 60 ps (the 48 ps sizes in place: 55.2 ps)
   * - Project clock report after the swap stage, SS / TT / FF
     - 342.0/68.5, 296.6/64.8, 277.6/66.5 ps
     - 341.5/74.8, 296.8/69.6, 277.9/69.8 ps (``CLOCK PASS`` at each)

Setup closes before the detailed route now, and the stages after it only add hold buffers and keep every clock wire.
Hold at FF is +3.5 ps, under the touch-up's 10 ps margin, as run 19's +5.1 ps was. The skew rose by 6.3 ps at SS against
run 19 (74.8 ps, 5.2 ps under the limit); which leaves moved was not read. The final views, the later clock-wire
comparisons (swap and final) and the sign-off command were not run on this trial.

Not run
-------

- A routed build with the 48 ps sizes, and the sign-off command on any build of this run. The clock-pin slew rows stay in ``signoff/pending`` until a routed build passes
  sign-off's clock check.
