Run 05: first trial of scan, clock tree and routing
===================================================

The back-end scripts were tried on run 03's placed database (the RTL before run 04's timing changes), as one chain of
stages: scan, clock tree with the scripted H-tree, post-tree repair at SS and FF, global and detailed routing. It was
a trial of the scripts, and it showed three faults.

Scan swapped 16,804 flip-flops to scan twins and stitched 16 chains by placement: 15 of 1,114 or 1,115 flops in the
``clk`` domain and one of 90 in the ``apb_pclk`` domain. The four asynchronous reset flops stay out, and no chain ends
on a synchronizer's first stage.

::

    Clock pin at 37.93, centre tap at 118.50 132.84
    Clock loads moved to the quadrant taps: 1994
      158.7   675.8 latency
              517.1 skew
    Hold buffers inserted: 26498
    setup_wns_SS_ps -4550.6
    hold_wns_FF_ps -96.1

The tree builder was given each quadrant tap and every gated clock net as a root of its own, so it balanced none of
the 130 gated branches against the free ones. Skew reached 517 ps against the limit of 80 ps, and hold repair then
inserted 26,498 buffers. This is the trap that the plan's review (B1) names: the gated branches must be in the tree
builder's scope, or balanced by script. The fix, not yet made, is to build the tree below the taps with the gated nets in scope.

The setup figure of -4.55 ns came from the scan ports. In func mode the SDC gave ``scan_in`` and ``scan_out`` the
4.0 ns shift budget against the 943 ps clock, and ``scan_in[15]`` counted from ``clk`` while chain 15 is clocked by
``apb_pclk``. The specification has no func budget for scan ports, so the SDC now gives them the AXI edge's 470 ps
(chain 15's ports the APB budget, from ``apb_pclk``), as an entry of the project's own with its reason.

::

    M2  34.98%  M3  43.19%  M4  34.58%  M5  30.94%  M6  21.97%  M7  14.42%   overflow 0
    Total wirelength: 1521856 um
    [INFO DRT-0199]   Number of violations = 46047.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [ERROR DPL-0050] No fillers found for SLVTN.

Global routing on M2 to M7 finished with no overflow, and detailed routing converged from 46,047 markers to none in
61 minutes on 6 threads, with no antenna violation. The stage then stopped at filler placement, because no SLVT filler
was usable, before the routed database was written. The script now writes the routed database ahead of fill.

.. list-table::
   :header-rows: 1

   * - Stage reached
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Overflow
     - DRC markers
     - Hold buffers
   * - detailed route, stopped at fill
     - -4,574.2 (scan ports, at global route)
     - -142.2 (at global route)
     - 0
     - 0
     - 26,498

Not run: fill, the final database, GDS, views, the project's clock, register placement and scan shift checks on a
routed database, and the full sign-off. The routed database of this trial was lost with the stage's failure.
