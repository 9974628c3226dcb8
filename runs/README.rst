Arles-RTR runs
==============

Every run that decided something has a record beside this table. Slack is
at the slow corner (SS, 0.63 V, 100 C) with the functional-mode SDC
(``scan_en`` held at 0), 5% OCV and 30 ps setup uncertainty, with ideal
clocks and wire parasitics estimated from placement. Overflow is the global
router's total overflow on M2 to M7. Area is the standard-cell area after
placement, macros excluded.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place-1
     - ``06ac299`` with the NI of ``7df7c59``
     - global and detailed placement, global route estimate
     - -773
     - -1,351
     - not timed
     - 90
     - not run
     - 17,468
     - `place_first.rst <place_first.rst>`_
   * - place-2
     - ``397a6d7`` with the barrier-release NI
     - global and detailed placement, global route estimate
     - -820
     - -1,672
     - not timed
     - 28
     - not run
     - 17,607
     - `place_first.rst <place_first.rst>`_
