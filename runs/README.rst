====
Runs
====

One row for each run that decided something. Stages are those of the flow (synth, floorplan,
gplace, place, cts, route, final) or of sign-off. Slack figures are at ss 100C 1.60 V unless the
record says otherwise; hold is at ff n40C 1.95 V.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 9 9 9 8 8 10 13

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
