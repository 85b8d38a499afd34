Runs
====

Every layout and sign-off run that decided something, at either level, with
its record. Slack is at the slow corner (SS, 0.63 V, 100 C) and hold at the
worse of SS and FF, with 5% OCV, 10% on the macro and 27 ps of setup and 8 ps
of hold uncertainty; placement runs use ideal clocks. Overflow is the global
router's count of edges over capacity, DRC the router's markers. The commit
is the one whose scripts made the run; "before" marks trials on scripts that
the named commit replaced.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
