Run 03: placement after pipelining
==================================

The RTL of run 02's fixes, synthesized one unit at a time, gave 97,139 cells (16,827 flip-flops, 130 clock gates,
12,566 um2 of standard cells). The floorplan from the 53% rule came out at a core of 232.686 x 261.360 um (aspect
1.12, utilization 53.17%).

::

    func WNS -99.5 ps, TNS -8059.8 ps
    shift WNS 191.3 ps, TNS 0.0 ps
    Cells by threshold: LVT 94,766, SLVT 246 (0.3% of cells)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - WNS func, SS (ps)
     - -635.6
     - -99.5
   * - TNS func (ns)
     - -206.6
     - -8.06
   * - Failing endpoints
     - 15,363
     - 151

The remaining failures are in top-k (120 endpoints, to -99.5 ps: the lambda value from the sequencer straight into the
weight product, the W_ATT product, and the rounding into the joint score), the sequencer (21, to -92.7 ps), lane 2 (8,
to -50.8 ps) and requantize (2, to -11.1 ps). 125 nets remain 2 to 10 ps over the 320 ps slew limit after repair.

The constraints held: ``signoff run --early`` on this placed database passed lock, placement (taps), constrained,
exceptions and sdc. Clock tree, routing and the full sign-off were not run on this database.
