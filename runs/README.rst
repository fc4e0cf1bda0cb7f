Runs
====

Each row is one run of the flow. Setup figures are at the slow corner (SS) and
hold at the fast corner (FF). A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - bdc3e26
     - placement, ideal clocks
     - 0 (worst slack +3.8)
     - 0
     - -
     - -
     - -
     - 8,458 placed (7,115 synthesised)
     - ``r01-trial-placement.rst``
