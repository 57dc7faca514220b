Runs
====

Each run that decided something has a record beside this table. Figures are at SS in mode func unless a column
says otherwise. Slack before the clock tree is with ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - 01 first synthesis, W = 2, 4, 8
     - 06f1131
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 31,658 / 33,060 / 36,201 (macros included)
   * - 02 bench and mutants
     - 1f23a6b
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
   * - 03 first placement
     - 1f23a6b
     - placement
     - -1108.5
     - -5,270,535
     - +17.2
     - 
     - 
     - 25,656 (cells), 54.02% at floorplan
   * - 04 pipelining pass, second placement
     - 9319ff6
     - placement
     - -361.8
     - -164,354
     - +17.6
     - 
     - 
     - 27,079 (cells), 54.00% at floorplan
