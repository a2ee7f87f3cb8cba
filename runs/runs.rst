.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

=================================
Hoolock-PSE path selector: runs
=================================

1. Table of runs
================

Each run below was made from a clean build folder with ``make flow-ci`` at
four threads. Slack is setup at the slow corner in mode func with placement
parasitics and ideal clocks, and hold is at the same corner. Overflow and DRC
counts need global and detailed routing, which no run has reached yet.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - place-1
     - 318dc0c
     - global placement, detailed placement
     - -0.970
     - -251.1
     - -0.008
     - not run
     - not run
     - 44,964
     - 6,081.8
     - place-1.rst
