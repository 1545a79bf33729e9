Runs
====

Each row is one run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with the 25 ps setup uncertainty and 5% derates; before the clock tree it is taken with ideal clocks and placement parasitics. Cell counts are after synthesis with scan-ready flops and clock gates. The record of each run is in the file named in the first column.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 9 9 9 8 7 16

   * - Run
     - Source
     - Stage reached
     - WNS clk (ps)
     - WNS fabric (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow / DRC
     - Area
   * - :doc:`r01_first_synthesis`
     - 160bbb8
     - synthesis
     - -2 (estimate)
     - met (estimate)
     - n/a
     - n/a
     - n/a
     - 63,419 cells, 32,830 um2 with macros
   * - :doc:`r02_first_placement`
     - 160bbb8 and working copies
     - detailed placement
     - -69.3
     - -52.8
     - -457
     - -13.2 (ideal clocks)
     - n/a
     - core 224.3 x 280.8 um, 57.9% utilization
