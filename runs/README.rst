Runs
====

One row per run that decided something. Slack is clk_core setup at SS in the ``func`` mode unless the
row says otherwise. Placement rows use placement parasitics and ideal clocks. The records beside
this table give the paths, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R01
     - before 95f5832
     - synthesis
     - estimate met
     - 
     - not run
     - 
     - 
     - 6,259 (46,093 cells)
     - ``r01_first_synthesis.rst``
   * - R02
     - before 85f2146
     - detailed placement
     - -124.5
     - -490.7
     - not run
     - not run
     - not run
     - 
     - ``r02_placement_timing.rst``
   * - R03
     - 85f2146
     - detailed placement
     - +33.8
     - 0
     - not run
     - not run
     - not run
     - 6,136 at synthesis (45,024 cells)
     - ``r02_placement_timing.rst``
