Runs
====

One row per run that decided something, failed ones included. Times are at the slow corner (SS, 0.63 V, 100 C)
unless stated. WNS, TNS and hold are in ps, area in um2. A dash means the stage was not reached or the figure was
not measured in that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
