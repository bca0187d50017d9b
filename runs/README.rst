Runs
====

One row per run that reached a stage. WNS and TNS are setup slack at the SS
corner in ps, hold is the worst hold slack at FF in ps, overflow is global
routing overflow, DRC is the router's count, area is standard-cell area
without memories in um². Records of the runs that decided something are in
this folder, each named after its subject.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synthesis, every level
     - ``e026c90``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - bank 1,260, index 2,497, top 3,063
     - ``first_synthesis.rst``
