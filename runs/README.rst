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
   * - ``ctr_index-a``, equal channels
     - ``587d194``
     - placement
     - +12.1
     - 0
     -
     - 37,168
     -
     - 2,998
     - ``index_congestion.rst``
   * - ``ctr_index-a``, wide middle channel
     - ``a14807b``
     - placement
     - -0.2
     - -0.2
     -
     - 116
     -
     - 3,020
     - ``index_congestion.rst``
   * - ``ctr_bank``, sub-bank guides
     - ``587d194``
     - placement
     - +111
     - 0
     -
     - 0
     -
     - 1,451
     - ``bank_placement.rst``
   * - ``ctr_bank``, 86.400-um outline
     - ``6d68e7d``
     - placement
     - +70
     - 0
     -
     - 0
     -
     - 1,449
     - ``bank_placement.rst``
   * - ``ctr_index-a``, rows of the new top, pins inside
     - ``6d68e7d``
     - placement
     - -0.1
     - -0.1
     -
     - 178
     -
     - 3,020
     - ``index_congestion.rst``
   * - ``ctr_pool-a``, 29-um channels
     - ``587d194``
     - placement
     - -8.6
     - -26.4
     -
     - not measured
     -
     - 3,773
     - ``top_placement.rst``
   * - ``ctr_pool-a``, 10.4-um channels
     - ``6d68e7d``
     - placement
     - -109.0
     - -3,837
     -
     - not measured
     -
     - 4,093
     - ``top_placement.rst``
   * - ``ctr_bank``, first routed run
     - ``6d68e7d``
     - sign-off
     - +30.0
     - 0
     - +6.7
     - 0
     - 0
     - 1,747
     - ``bank_backend.rst``
   * - ``ctr_bank``, clock slew trial (not adopted)
     - ``f66df58`` with two settings changed
     - detailed route
     - +19.9 (route repair)
     - 0
     - +9.7
     - 0
     - 1
     - 1,752
     - ``bank_backend.rst``
