Runs
====

Each row is one run of the flow from a committed state. The figures come from the run's own reports (synthesis
statistics, the placed timing report at SS with estimated wires, the global router's overflow and the router's DRC
count). A dash means the run did not reach that stage. Records of the runs that decided something are listed below the
table.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 10 12 10 10 8 18

   * - Run
     - State
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / area
   * - 01
     - first synthesis, M = 8
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 98,154 cells, 31,400 um2 with macros
   * - 02
     - M = 6
     - repair after global placement
     - -698 (before repair), -636 (after)
     - -206.6
     - --
     - --
     - --
     - 85,096 cells, 10,829 um2 of standard cells

Records
-------

- `01-cell-count.rst`: the first synthesis at M = 8 and M = 6, and the choice of M.
