Runs
====

Figures come from the flow's own reports (``6_place_*.rpt`` in each level's
build folder), at placement with estimated parasitics, ideal clocks and both
corner Liberty loaded.
Nothing has been routed in a committed run yet, so overflow and DRC are not
available.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS func SS (ps)
     - TNS (ps)
     - hold WNS FF (ps)
     - overflow
     - DRC
     - cells / utilization
   * - 01 first synthesis, WAYS 4 to 8
     - b6182d0
     - btb_bank
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 16,420 to 28,471 cells
   * - 02 trial placement, WAYS 8
     - b6182d0
     - btb_bank
     - placement
     - +26.6
     - 0
     - +5.6
     - n/a
     - n/a
     - 27,130 / 53.47%
   * - 03 trial placement
     - b6182d0
     - btb_top
     - placement
     - -83.2
     - -620.5
     - +6.0
     - n/a
     - n/a
     - 15,222 / 52.14%
   * - 04 placement, WAYS 5
     - 4c758b1
     - btb_bank
     - placement
     - +153.2
     - 0
     - +5.7
     - n/a
     - n/a
     - 24,807 / 53.59%
   * - 05 placement
     - 4c758b1
     - btb_top
     - placement
     - -5.6
     - -14.3
     - +5.8
     - n/a
     - n/a
     - 15,131 / 52.09%

Records of the runs that decided something follow.

.. toctree::

   01-ways
   03-top-counter-path
