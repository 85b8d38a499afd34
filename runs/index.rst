Runs
====

Every layout run that decided something, at either level. Figures are at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the macro and 27 ps of
setup uncertainty, before the clock tree (ideal clocks). Overflow is the global
router's count of over-capacity edges; "n/r" means the stage was not run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - stop-01
     - e7fc156
     - rri_stop
     - placement, trial global and detailed route
     - +39.2
     - 0
     - +30.2
     - 69,425
     - 10,985 (trial)
     - 8,813
     - stop-01-trial-placement
   * - top-01
     - 5f87174 + flow
     - rri_top
     - placement
     - -125.3 (shift)
     - -1,892.9
     - +23.8
     - n/r
     - n/r
     - 5,458
     - top-01-trial-placement
   * - top-02
     - 2010a02
     - rri_top
     - placement
     - +60.1 (func), +252.5 (shift)
     - 0
     - +19.8
     - n/r
     - n/r
     - 5,438
     - top-01-trial-placement
