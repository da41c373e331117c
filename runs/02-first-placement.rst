Run 02: first placement at M = 6
================================

The first full pass through placement (synthesis flat through ABC, then floorplan, power grid, scripted registers,
global placement and repair) missed the clock by far.

::

    [INFO RSZ-0094] Found 15363 endpoints with setup violations.
       0* | ... | -697.588 | -206556.6 | ... | u_softmax.g_beam\[1\].beam_max\[6\]_reg/D
    1200+ | ... | -635.605 | -201155.8 | ... | u_softmax.g_beam\[1\].beam_max\[6\]_reg/D

Worst slack by register group after repair (estimated wires, ideal clock, SS), from a script that groups the failing
endpoints by register name:

.. list-table::
   :header-rows: 1

   * - Register group
     - Worst slack (ps)
     - Endpoints
   * - ``u_softmax.g_beam.beam_max``
     - -603.5
     - 96
   * - ``u_seq.u_walign.entry``
     - -582.7
     - 384
   * - ``u_lane0.pack_word`` (lanes 1 to 3 alike)
     - -575.1
     - 248
   * - ``u_softmax.l_value``
     - -461.6
     - 96
   * - ``u_topk.m3_ctc_high``
     - -450.1
     - 11

Three causes were read from the paths. The softmax recurrence and FINISH had a cycle of logic each. Signals between
the centre units and the corner lanes crossed 100 to 200 um with logic at both ends, and one flop drove all four lanes.
And ABC, mapping the flat design at once, relaxed every path it did not see as critical: top-k's 25-bit subtract came
out as a 24-stage ripple chain of 1,275 ps, where the same logic mapped alone met the clock.

The fixes were made together for the next run. The softmax max and sum recurrence now uses the guaranteed spacing of
four cycles between scores of one beam, and FINISH runs in four short stages. Every centre-to-lane signal has a
register at each end with one copy per lane, kept apart in synthesis by a keep attribute. The requantize multiply
takes four stages. Synthesis keeps each unit a module of its own through ABC, with Kogge-Stone carry logic, and
flattens afterwards. The bench passed bit exact after each change.
