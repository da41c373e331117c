Run 06: first routed pass to GDS and views
==========================================

The back-end chain of run 05 (run 03's placement, scan, scripted H-tree, post-tree repair, routing) was run again with
the fill fix, and reached the final database, GDS, LEF abstract, SPEF, netlist and one Liberty file per corner. The
project's own checks were run on it. The full sign-off command was not run. The figures below are from that run's
reports, with parasitics extracted from the routed layout and one corner loaded per session.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (6 threads)
     - Result
   * - Scan
     - 63 s
     - 16,804 flops swapped, 16 chains (15 of 1,114 or 1,115 in ``clk``, 90 in ``apb_pclk``)
   * - Clock tree and repair
     - 770 s
     - 26,498 hold buffers
   * - Route
     - 4,344 s
     - global route 0 overflow (30.6% used); detailed route 0 violations; 0 antenna violations
   * - Views
     - 114 s, then 79 s and 75 s
     - GDS, LEF, SPEF, netlist; Liberty at SS and FF, each in its own session

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock insertion (limit 350 ps)
     - Skew (limit 80 ps)
     - Setup WNS / TNS
     - Hold WNS / TNS
   * - SS
     - 362 ps
     - 245 ps
     - -257 ps / -30.2 ns
     - -121 ps / -1.4 ns
   * - TT
     - 276 ps
     - 187 ps
     - not reported
     - not reported
   * - FF
     - 229 ps
     - 155 ps
     - +75 ps / 0
     - -175 ps / -88.9 ns

The estimate at the tree stage (676 ps insertion, 517 ps skew in run 05) used M5 wire resistance and was about twice
the extracted figure, so the script's gate balancing aimed at the wrong numbers. The worst setup paths end on
``u_lane0.pack_word`` and ``u_copy``. Most hold misses are in ``u_copy``, whose one clock gate drives registers across
the whole die. The stock tree builder, tried on the same database, gave 785 ps insertion and 201 ps skew.

Project checks on this run: register placement passes (6,396 registers, worst offset 0.108 um against 0.27 um), the
SLVT share passes (2.49%), the four-state reset simulation passes. The cell count fails (94,361 against 49,000). The
utilization check read 52.19% against its 52.5 to 53.5% window while the floorplan report reads 53.11% for the same
database; the two area counts disagree and have not been reconciled. The scan shift simulation of the final netlist
passed chains 1 to 15 and failed chain 0: synthesis left a tie net named ``scan_out[0]`` (also driving
``axi_araddr[6:0]``), which the written netlist shorted to the port. ``flow/scan.tcl`` now renames that net; with it
renamed by hand all 16 chains passed, but the fixed script has not been run through the whole flow.

Not done: the full sign-off run, RTL freeze, and a tree that balances the gated branches within the limits.
