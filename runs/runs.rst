Runs
====

Every run that decided something, newest last. Slack is at the slow corner
(SS, 0.63 V, 100 C) in the functional mode. Figures on paths through the
memory macros rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1a
     - ``isu_slice``
     - synthesis
     - +221.7
     - 0
     - n/a
     - n/a
     - n/a
     - 9,273
     - ``synth-1.rst``
   * - synth-1b
     - ``isu_top``
     - synthesis
     - -46.6
     - -12.9
     - n/a
     - n/a
     - n/a
     - 7,949
     - ``synth-1.rst``
   * - synth-1c
     - ``isu_top``
     - synthesis (merge revision)
     - +292.3
     - 0
     - n/a
     - n/a
     - n/a
     - 6,062
     - ``synth-1.rst``
