Sousse-ARD integration notes
============================

The SoC carries one instance of ``sousse_ard``. It is a flat hard block with its own clock tree and power grid, and
you connect it to five neighbours: the SoC clock spine and reset, the APB bus, the NoC through an AXI4 read port, the
encoder NPU and the CTC prefix scorer. This note gives what you must place, tie, route, time and guarantee around it.
The ports, registers and protocols are specified in the interface document, and the arithmetic and floorplan in the
specification.

Measured figures are collected in one table at the end (Figures of the current build), each with the run that made
it. The limits quoted in the text are the specification's.

Outline and pins
----------------

The block is a rectangle whose die is the core plus a 2.16 um margin on every side. Its size and the clock pin's
position are in the figures table. The abstract places the origin at the southwest corner of the die.

Every signal pin sits on the die edge of its interface. Pins on the west and east edges are M4 rectangles of 0.084 by
0.024 um, and pins on the north and south edges are M5 rectangles of 0.024 by 0.084 um. The clock pin is an M5
rectangle of 0.024 by 0.48 um. Route to each pin from outside the die on the pin's own layer. The spans below are those
of run 23's abstract.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 10 22 20

   * - Ports
     - Edge
     - Layer
     - Pins
     - Span along the edge (um)
     - Neighbour
   * - ``enc_*``
     - North
     - M5
     - 267
     - x = 103.344 to 128.904
     - Encoder NPU
   * - ``ctc_cand_*``, ``ctc_score_*``, ``ctc_surv_*``
     - East
     - M4
     - 64
     - y = 129.840 to 135.912
     - CTC prefix scorer
   * - ``axi_*``
     - South
     - M5
     - 175
     - x = 114.192 to 130.920
     - NoC router
   * - ``clk``
     - South
     - M5
     - 1
     - x = 37.920 to 37.944
     - SoC clock spine
   * - ``apb_*`` with ``apb_pclk``, ``apb_presetn`` and ``apb_irq``
     - West
     - M4
     - 84
     - y = 128.976 to 177.480
     - APB bus
   * - ``rst_n``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - West, south of the APB group
     - M4
     - 35
     - y = 120.624 to 123.912
     - Reset and test control

``VDD`` and ``VSS`` are the M9 straps described under Power.

Keep-outs
~~~~~~~~~

The abstract obstructs every layer from M1 to M9 over the whole die, with cut-outs only around the pin shapes (each pin
grown by one track pitch of its layer) and around the M9 supply straps. M1 to M7 carry the block's signals, M8 and M9
its power mesh, and M1 to M4 also its eight SRAM macros. Do not place cells or route any net of the SoC over the block,
M9 included. The macros sit inside the outline under these obstructions, so they need no keep-out of their own in the
SoC.

Clocks
------

``clk`` (1.06 GHz) and ``apb_pclk`` (200 MHz) are asynchronous, and the block assumes no phase or frequency relation
between them. Either clock may run at any frequency up to its nominal one. The wait states given under APB slave are
those at the nominal frequencies.

The clock pin is on the south edge at the southwest corner, just east of the lane 2 cache macro, where the SoC clock
spine ends. Drive it from the spine's last buffer with the pin as the tree's sink. The block's own tree runs from that
pin to 17,529 registers (run 23) and eight macro clock pins. Its insertion delay after routing is in the figures
table. Balance the spine so that the SoC registers that talk to the block are clocked at the block's mean register
arrival of the same corner. The port budgets count from that arrival (Port timing below).

The specification limits the insertion to 350 ps and the skew to 80 ps. Run 23 meets both at every corner after
routing: 336.7 ps and 67.0 ps at SS, 290.4 ps and 61.9 ps at TT, 270.9 ps and 62.1 ps at FF. The macro clock pins
arrive 16 to 58 ps before the register mean at SS, because each macro's clock is taken one buffer level early.

``apb_pclk`` enters on the west edge among the APB pins. Its tree is small (92 registers in run 23), and its insertion
is also in the figures table.

In functional operation tie ``scan_en`` and ``test_mode`` to 0.

Resets
------

Each reset pin is asynchronous at the pin and has its own synchronizer in its own domain. The block therefore accepts
either reset in any cycle of any clock, and the two resets can be asserted and released in any order. Hold each reset
low for at least its minimum length, with the named clocks running.

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Reset
     - Minimum low time
     - Clocks that must run
   * - ``rst_n``
     - 32 ``clk`` cycles and 8 ``apb_pclk`` cycles, whichever is longer (40 ns at the nominal clocks)
     - ``clk`` and ``apb_pclk``
   * - ``apb_presetn``
     - 8 ``apb_pclk`` cycles (40 ns)
     - ``apb_pclk``

The derivation of the lengths is in the specification (Minimum reset lengths).

A reset of the core domain alone (``rst_n``) returns every core register to its reset value and abandons a running step
without a drain. ``axi_arvalid``, ``axi_rready``, ``enc_ready``, ``ctc_score_ready`` and every output valid are low
until the core leaves reset, four or five ``clk`` edges after ``rst_n`` rises. The SRAM contents are kept but are no
longer meaningful, because the open utterance and the count of encoder words written are cleared. The APB bridge stays
out of reset and ends every access with ``apb_pslverr`` = 1 while it sees the core in reset.

A reset of the APB domain alone (``apb_presetn``) resets the bridge only. ``apb_pready`` and ``apb_irq`` are low, and an
access in flight is dropped, having taken effect once or not at all. The core's registers and a running step are not
affected.

``rst_n`` must also reset everything that holds a transfer with the core. Connect it, or a reset that is asserted
whenever it is, to these parts.

* The AXI link. The NoC port that serves the block must drop every outstanding read of the block while ``rst_n`` is
  low, so that no beat of a burst requested before a reset reaches the block after it.
* The CTC prefix scorer, so that no score of an abandoned step arrives after the reset.
* The encoder NPU's write port, so that no write is half done across the reset.

``apb_presetn`` can be the APB bus reset. The outcome at each port during each reset is given in the interface document
(Reset at the ports), and the full behaviour in the specification (Core reset alone, APB reset alone).

Interfaces
----------

The protocols are specified in the interface document. This section gives what the SoC side must provide.

AXI4 read master
~~~~~~~~~~~~~~~~

The block only reads, with up to eight bursts of 8 or 16 beats outstanding, and needs its data in order. The AXI4
signals that it does not drive take fixed values, and you tie them at the interconnect.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Signal
     - Tie to
     - Reason
   * - ``ARSIZE``
     - 3'b100
     - Every beat is 16 bytes, the full data width
   * - ``ARBURST``
     - 2'b01
     - Every burst is INCR
   * - ``ARID``
     - 0
     - The block uses one ID and needs its data in order. Tie the interconnect's ID for this port to 0.
   * - ``ARLOCK``
     - 1'b0
     - Normal access. The block makes no exclusive read.
   * - ``ARCACHE``
     - 4'b0011 (recommended)
     - Normal, non-cacheable, bufferable. The weights and embeddings are read-only during a step.
   * - ``ARPROT``
     - 3'b000 (recommended)
     - Unprivileged data access. Use the value that the SoC's security map needs for the weight region.
   * - ``ARQOS``
     - 4'b0000 (recommended)
     - The step bound leaves margin at the AXI load (about 36% busy in the weight phases at 6 multipliers a lane).
   * - ``ARREGION``, ``ARUSER``
     - 0
     - Not used

The block has no ``RID`` input, so the interconnect must return this port's data in order. It has no write channels.
If the interconnect port has them, tie ``AWVALID`` and ``WVALID`` to 0 and ``BREADY`` to 1.

Some bits of the address and length ports never change, because every burst starts on a 128-byte embedding row or a
256-byte weight block and is 8 or 16 beats long. ``axi_araddr[6:0]`` is always 0. ``axi_arlen`` is always 7 or 15, so
``axi_arlen[2:0]`` is always 3'b111 and ``axi_arlen[7:4]`` always 0. They are driven as constants, have no timing arc in
the models, and keep the full AXI4 widths for the interconnect.

Encoder write port
~~~~~~~~~~~~~~~~~~

The encoder NPU writes 256-bit words with ``enc_valid`` and ``enc_ready``. ``enc_ready`` is low in reset and while an
utterance is open, so the NPU must finish its writes before software starts an utterance.

CTC scorer link
~~~~~~~~~~~~~~~

The link has three valid/ready channels on ``clk``: candidates out, scores in and survivors out. ``ctc_score_ready`` is
high whenever the core is out of reset, so the scorer is never held back. The scorer must answer every candidate that
it takes exactly once. The block tolerates duplicates and missing answers, but each one costs an error or a failed
step.

APB slave and interrupt
~~~~~~~~~~~~~~~~~~~~~~~

The APB slave adds four or five wait states to every access, because each access crosses into the core domain by a
four-phase handshake. ``apb_paddr[1:0]`` is ignored and has no timing arc. ``apb_irq`` is an active-high level on
``apb_pclk``, cleared by a register write.

Port timing
-----------

The block is timed with these budgets outside its pins in the functional mode. The SDC drives every input with
``BUFx4_ASAP7_75t_L`` and loads every output with 5 fF, so drive and load the pins no worse than that. The minimum delay
outside is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - Interface
     - Edge
     - Budget outside
     - Clock
   * - ``axi_*``
     - South
     - 470 ps
     - ``clk``
   * - ``enc_*``
     - North
     - 380 ps
     - ``clk``
   * - ``ctc_*``
     - East
     - 380 ps
     - ``clk``
   * - ``apb_*``
     - West
     - 2.2 ns
     - ``apb_pclk``
   * - ``scan_in``, ``scan_out``
     - West
     - 470 ps (chain 15: 2.2 ns on ``apb_pclk``)
     - ``clk``
   * - All ports in shift mode
     -
     - 4.0 ns
     - both at 10 ns

The budgets count from the clock at the block's registers, taken as the arrival at the register nearest the mean
arrival of its clock, not from the clock pin. The block's insertion delay therefore does not consume them. The
hand-off SDC names that register with ``-reference_pin`` on every port delay.

The table below gives, for each interface, the worst input setup and the worst clock-to-output that the Liberty models
give at SS and FF, timed under an SoC-side top with the clock ideal at the block pin and propagated into the model
(``make handoff`` writes it to ``build/handoff/readback.txt``). The last column is sign-off's own slack against the
budget at SS, the port check that decides. The setup and clock-to-output count from the clock pin and include the
block's insertion. A negative setup means that the data may arrive after the clock edge at the pin. All figures are
from run 23. The sign-off slack is each port's worst setup slack in sign-off's functional mode at SS.

.. list-table:: Port timing of run 23 (ps)
   :header-rows: 1
   :widths: 22 10 12 12 22 22

   * - Interface
     - Clock
     - Budget
     - Direction
     - Worst at SS / FF, from the models (port)
     - Sign-off slack at SS against the budget (port)
   * - AXI read address
     - ``clk``
     - 470
     - input
     - 67.7 / -16.9 (``axi_arready``)
     - 41.2 (``axi_arready``)
   * -
     -
     -
     - output
     - 487.5 / 334.3 (``axi_araddr[13]``)
     - 231.5 (``axi_araddr[13]``)
   * - AXI read data
     - ``clk``
     - 470
     - input
     - -35.3 / -83.1 (``axi_rvalid``)
     - 146.5 (``axi_rvalid``)
   * -
     -
     -
     - output
     - 651.6 / 420.7 (``axi_rready``)
     - 59.5 (``axi_rready``)
   * - Encoder write
     - ``clk``
     - 380
     - input
     - 83.2 / 35.7 (``enc_valid``)
     - 120.1 (``enc_valid``)
   * -
     -
     -
     - output
     - 536.4 / 378.9 (``enc_ready``)
     - 270.3 (``enc_ready``)
   * - CTC candidates
     - ``clk``
     - 380
     - input
     - 111.9 / 17.3 (``ctc_cand_ready``)
     - 90.4 (``ctc_cand_ready``)
   * -
     -
     -
     - output
     - 581.6 / 393.2 (``ctc_cand_index[2]``)
     - 223.2 (``ctc_cand_index[2]``)
   * - CTC scores
     - ``clk``
     - 380
     - input
     - -92.1 / -93.0 (``ctc_score_value[16]``)
     - 301.7 (``ctc_score_value[16]``)
   * -
     -
     -
     - output
     - 503.0 / 346.6 (``ctc_score_ready``)
     - 305.7 (``ctc_score_ready``)
   * - CTC survivors
     - ``clk``
     - 380
     - input
     - 113.8 / 14.0 (``ctc_surv_ready``)
     - 83.3 (``ctc_surv_ready``)
   * -
     -
     -
     - output
     - 701.4 / 460.6 (``ctc_surv_index[3]``)
     - 97.3 (``ctc_surv_index[3]``)
   * - APB
     - ``apb_pclk``
     - 2,200
     - input
     - 173.8 / 88.1 (``apb_psel``)
     - 2,314.7 (``apb_psel``)
   * -
     -
     -
     - output
     - 395.3 (``apb_prdata[26]``) / 247.9 (``apb_prdata[28]``)
     - 2,374.5 (``apb_prdata[26]``)
   * - Interrupt
     - ``apb_pclk``
     - 2,200
     - output
     - 333.2 / 203.0 (``apb_irq``)
     - 2,440.2 (``apb_irq``)
   * - Core reset
     - ``clk``
     - one core period, to the synchronizer
     - input
     - -112.7 / -117.6 (``rst_n``)
     - 790.1 (``rst_n``)
   * - APB reset
     - ``apb_pclk``
     - one core period, to the synchronizer
     - input
     - -65.1 / -38.9 (``apb_presetn``)
     - 857.6 (``apb_presetn``)
   * - Scan chains 0 to 14
     - ``clk``
     - 470
     - input
     - -78.6 / -113.8 (``scan_in[1]``)
     - 194.2 (``scan_in[1]``)
   * -
     -
     -
     - output
     - 518.5 / 367.5 (``scan_out[0]``)
     - 199.4 (``scan_out[0]``)
   * - Scan chain 15
     - ``apb_pclk``
     - 2,200
     - input
     - -6.0 / -10.1 (``scan_in[15]``)
     - 2,497.2 (``scan_in[15]``)
   * -
     -
     -
     - output
     - 360.2 / 214.1 (``scan_out[15]``)
     - 2,411.3 (``scan_out[15]``)

To check a path of the SoC against the models, place the SoC register's clock at the block's mean register arrival
(the port budget reference in the figures table). An input then has the period, less the setup, the reference
arrival and the clock's setup uncertainty (28 ps on ``clk``, 150 ps on ``apb_pclk``), outside the pin. An output
leaves at the clock-to-output and must reach its SoC register by the period plus the reference arrival, less the
uncertainty. In run 23 this estimate from the models reads 6.7 to 53.5 ps more room than sign-off's port check on
the 522 ``clk`` ports with a budget (median 44.4 ps), because the models leave out the SDC's driving cell and the
derate on the reference arrival. On the 82 ``apb_pclk`` ports it reads from 0.5 ps less to 37.6 ps more (median 1.4
ps). Use sign-off's slack where it is given.

No port path of the block passes through an SRAM macro (every input ends at a register and every output starts at
one), so none of the figures above rests on an SRAM timing arc. The earliest clock arrival in the models, their
minimum clock tree path, is at a macro clock pin, whose load comes from the typical-only SRAM model.

Time the models with propagated clocks. With an ideal clock the timer takes the insertion out of every arc, which
moves ``axi_arvalid`` at SS from 434.8 ps to 123.6 ps in run 23's model.

Power
-----

Power enters on the M9 straps, which are the block's ``VDD`` and ``VSS`` pins: eleven straps of each, 1.6 um wide and
vertical, alternating on a 21.6 um pitch per net, from y = 2.151 to 263.529 um. Connect the SoC grid to every strap.
Below them the block's own grid runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Use
   * - M1, M2
     - Standard-cell rails
   * - M5
     - Straps of 0.12 um on a 5.4 um pitch, over and between the macros, joining the macros' M4 rails
   * - M6
     - Straps of 0.288 um on a 10.8 um pitch
   * - M7
     - Straps of 0.544 um on a 21.6 um pitch
   * - M8, M9
     - Mesh of 1.6 um straps on a 21.6 um pitch. The M9 straps are the pins.

The block keeps its own static drop within 3% per rail (21 mV at 0.7 V), counted from its M9 pins. The drop of the SoC
grid up to those pins adds to it, so it must come from the SoC's own share of the supply budget. The block's drop
analysis assumes 6 mW for each 256x256 macro and 3 mW for each 256x128 macro (42 mW in all), added to the macros' own
Liberty power. The macro power and the drop resting on it are estimates, because the SRAM models are typical-only. The
figures of run 23 are in the figures table.

Scan
----

The block is full scan with 16 chains, each from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold the ``clk``
domain and chain 15 holds the ``apb_pclk`` domain. The chains are stitched in placement order, and their lengths are
in the figures table. The four flops of the two reset synchronizers are kept out of the chains.

In scan shift both clocks run at 100 MHz. Set ``test_mode`` to 1 for the whole scan test, which bypasses the
asynchronous stages of the reset synchronizers. ``scan_en`` selects shift and is timed as an input with the 4.0 ns
budget of the test pins, so drive it as a normal test signal, not as a static tie. Every clock gate shifts, because its
SE pin is on ``scan_en``. Use the shift-mode SDC for the timing of the chains.

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff`` from the routed database. From a clean checkout it first runs
the whole flow. Nothing in the flow reads the folder, so building it reruns no stage.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``sousse_ard.gds``
     - Routed layout, streamed out through KLayout with the kit's technology file. The SRAM cells are empty, because
       the kit ships no layout for them.
   * - ``sousse_ard.lef``
     - Abstract with the signal pins, the ``VDD`` and ``VSS`` straps as pins, and the obstructions given under
       Keep-outs
   * - ``sousse_ard.v``
     - Final netlist without physical-only cells
   * - ``sousse_ard_func.sdc``, ``sousse_ard_shift.sdc``
     - Constraints of each mode, written out from the project's SDC on the final netlist with its extraction at SS.
       Every collection is resolved, and every port delay names its reference register.
   * - ``sousse_ard_ss.spef.gz``, ``sousse_ard_ff.spef.gz``
     - Parasitics of the routed design, for the slow and fast corners
   * - ``sousse_ard_ss.lib``, ``sousse_ard_ff.lib``
     - Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) in the functional mode
   * - ``register_placement.txt``
     - Offset of every scripted register from its site after routing
   * - ``readback.txt``
     - Setup and clock-to-output of every port from both models, and the worst of each interface
   * - ``SHA256SUMS``
     - Checksums of the files above

The build reads the abstract and both models back under an SoC-side top (``scripts/handoff_top.v``), with the kit's
technology and cell LEFs, and times every port at both corners (``flow/handoff_check.tcl``). It fails when a view cannot
be read, when a pin is off its edge, when an obstruction covers a pin, when the LEF and Liberty pins differ, or when a
port other than the constant AXI bits, ``apb_paddr[1:0]``, ``scan_en`` and ``test_mode`` has no path.
``make handoff-check-bad`` shows the check reject a model with the arcs of ``ctc_surv_valid`` taken out and the final
stage's own abstract, whose obstructions cover every pin.

The views leave these out.

* The models cover the functional mode only. Time scan shift with the netlist, the SPEF and the shift-mode SDC.
* The models are at SS and FF only. The TT insertion is in the figures table.
* The SRAM macros have only a typical view, which the flow uses at every corner. The block's internal timing at SS
  and FF rests on it, and so do the macro power and the static drop.
* The kit's extraction rules hold a single RC corner, so the slow and fast SPEF files carry the same extraction.
  Sign-off times both corners on that one extraction too.
* The models carry no power or leakage, and ``VDD`` and ``VSS`` appear in them as plain pins without a supply
  function.
* The models carry the SDC's 5% on-chip variation and the 10% derate of the SRAM macros, but no driving cell and no
  clock source latency. The block's insertion is in their clock tree arcs.
* The SDC files keep the block's own reference registers, so they apply to the block's netlist, not to the models.

What the SoC must guarantee
---------------------------

* Both resets meet their minimum lengths with the named clocks running.
* ``rst_n`` also resets the AXI link, the CTC scorer and the encoder NPU port.
* ``scan_en`` and ``test_mode`` are 0 in functional operation.
* The interconnect returns this port's reads in order, with ``ARSIZE``, ``ARBURST`` and ``ARID`` as tied above.
* The encoder NPU stops writing before software starts an utterance. The block closes the port one cycle after it
  takes the start, and a write taken in the cycle of the start or the cycle after is counted only after the start's
  check.
* The CTC scorer answers every candidate it takes exactly once.
* The clock spine is balanced against the block's insertion, and each port's timing is met outside the block within
  the budgets above.
* No SoC cell or wire is placed over the block.

Figures of the current build
----------------------------

These figures come from run 23, the build that is handed off. It is one ``make final`` from an empty build folder in
a fresh clone at ``b66e26e``, followed by ``make handoff`` and ``make signoff SIGNOFF_ARGS=--record``. The figures
are read from its routed database (``build/flow/final.odb``, the same as ``swap.odb``), its hand-off views and its
sign-off run. The sign-off report states ``SIGNOFF FAIL sousse_ard (not signed off): 24 passed; failed: routing,
drc, electrical``. The routing check finds 14 spacing markers on M3 and M4, each between a signal wire and a clock
wire, the DRC deck finds one M3 corner-spacing fault, and one pin is over the slew limit at SS (``_129450_/A2``,
325.6 ps against 320 ps). Every timing, power, IR drop, LVS and equivalence check passed. The clock figures come from
the project's clock report on the swap stage's database (``make -k checks``, ``build/flow/reports/clock_route_*.txt``).

.. list-table::
   :header-rows: 1
   :widths: 38 40 8 14

   * - Figure
     - Value
     - Run
     - Source
   * - Die
     - 236.736 x 265.680 um
     - 23
     - abstract
   * - Core (placement area)
     - 232.416 x 261.360 um, lower left at (2.16, 2.16) um
     - 23
     - frozen outline, abstract
   * - Clock pin ``clk``
     - south edge, x = 37.920 um
     - 23
     - abstract
   * - ``clk`` insertion at SS, pin to registers: earliest, mean, latest, skew
     - 269.6, 310.6, 336.7, 67.0 ps
     - 23
     - project clock report, routed
   * - ``clk`` insertion at TT
     - 228.5, 265.9, 290.4, 61.9 ps
     - 23
     - project clock report, routed
   * - ``clk`` insertion at FF
     - 208.8, 245.1, 270.9, 62.1 ps
     - 23
     - project clock report, routed
   * - Earliest macro clock pin at SS, TT, FF (``u_lane3.u_cache``)
     - 252.6, 215.7, 198.1 ps (estimate, typical-only SRAM model)
     - 23
     - project clock report, routed
   * - ``apb_pclk`` insertion at SS, TT, FF: mean (skew)
     - 168.5 (14.1), 128.3 (15.7), 107.5 (16.6) ps
     - 23
     - project clock report, routed
   * - Port budget reference arrival, ``clk`` at SS, TT, FF
     - 284.5, 243.9, 225.1 ps
     - 23
     - sign-off timing
   * - Port budget reference arrival, ``apb_pclk`` at SS, TT, FF
     - 157.4, 120.2, 100.9 ps
     - 23
     - sign-off timing
   * - Clock tree arcs of the models, ``clk``: minimum, maximum (rise)
     - SS 218.1, 311.3 ps; FF 172.8, 253.4 ps
     - 23
     - Liberty models
   * - Clock tree arcs of the models, ``apb_pclk``: minimum, maximum (rise)
     - SS 120.7, 137.1 ps; FF 81.0, 96.9 ps
     - 23
     - Liberty models
   * - Setup WNS at SS, hold WNS at FF, every mode
     - +13.5 ps, +1.5 ps
     - 23
     - sign-off timing
   * - Static IR drop, worst rail
     - 2.50% (17.5 mV, ``VSS``), limit 3% (estimate, macro power)
     - 23
     - sign-off ``ir``
   * - Block power in the drop analysis, of which macros
     - 95.5 mW, 65.9 mW (estimate, typical-only SRAM model)
     - 23
     - sign-off ``power``
   * - Scan chain lengths
     - chains 0 to 14: 1,165 or 1,166 flops; chain 15: 90 flops; 17,566 in all
     - 23
     - scan stage
   * - Scripted register placement, worst offset
     - 0.108 um of 0.27 um, none missing
     - 23
     - ``register_placement.txt``
   * - Hand-off read-back
     - 606 of 624 data ports timed at SS and FF, the 14 constant AXI outputs and 4 static or ignored inputs without
       a path
     - 23
     - ``readback.txt``
