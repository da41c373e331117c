Run 07: clock tree trials on run 04's scan database
====================================================

Run 06 missed the clock limits after routing (362 ps insertion, 245 ps skew at SS). This record gives what its
routed database showed, and three trials of the tree alone (``CTS_TREE_ONLY=1`` in ``flow/cts.tcl``) and one with
the repair, all on the scan database that run 04's placement gives at the present commit. Figures at the tree stage
are estimates from the placement (clock wires at M5's resistance and capacitance), at SS, over every register of
``clk``.

What run 06's routed database showed
------------------------------------

Register clock arrivals were dumped from run 06 at the tree stage (placement estimate) and from its routed database
after an extraction in the same session. That second reading turned out to carry no wires: an extraction stays in
the database until it is written as SPEF and read back, and ``report_net`` printed 0.00 of wire capacitance on every
net. So the "extracted" clock figures of run 06 (362 ps insertion, 245 ps skew) and of this dump are pin loads only,
about half the figures with wires; the project's clock report has since been changed to write and read the SPEF
(run 08 gives its figures with wires). Its slack figures came from sessions that read the SPEF and stand. What the
dump still shows, since the wireless delays keep the order of the registers:

- Of 16,739 registers, the gated ones spread widest, and both ends were the copy crossbar's 2,048 ``source``
  registers. Placement repair had buffered its gated clock as a high-fanout signal net; the tree builder then skipped
  that net (``CTS-0105 ... already has clock buffer``), and the registers hung on repair buffers at arbitrary depths.
- The AXI output registers were the next earliest, clocked early on purpose then.
- Run 06's scripted balancing aimed at the estimate's register mean, which the copy registers pulled up, so it
  moved the other gates later.

Changes
-------

- The clock script takes every buffer off the clock nets before the tree (220 here), so the tree builder builds the
  copy crossbar's net below its gate.
- The AXI output registers stay on the ordinary tree, as the specification's clocking section states; the clock
  report counts them with every other register.
- The measurements of the scripted balancing are taken before any load moves (after trial t1b, which ran with
  the earlier script, one reading between moves).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Plan
     - Insertion (ps)
     - Earliest (ps)
     - Mean (ps)
     - Skew (ps)
   * - t1b
     - scripted trunk and H-tree, tree builder below the taps and under each gate, scripted balancing of the gates
     - 510.3
     - 340.3
     - 408.3
     - 169.9
   * - t2
     - tree builder from the pin, with its own balancing of the gated branches
     - 418.8
     - 327.2
     - 374.7
     - 91.6

The tree builder's own plan balanced the gated branches where the scripted plan did not (it read 1,370 of 2,471
moves as worse and put them back). With the repair after the tree (trial t3, the t2 tree), the estimate read setup
WNS 0.0 ps and hold WNS +12.5 ps at SS, setup +211.3 ps and hold +1.6 ps at FF, with 6,201 hold buffers, against
21,860 for the same database with run 06's script.

The stock plan is therefore the flow's clock plan (``CLOCK_PLAN`` = stock). The scripted trunk and H-tree stay in the
script as ``CLOCK_PLAN=htree``. The tree below the pin is the tree builder's own H-tree, not a scripted one; this
departs from the plan's scripted trunk and is listed in the design review table (B1).
