Runs
====

Each run that decided something has a record in this folder. Setup is the
worst slack at SS and hold the worst slack at FF, both in picoseconds and
on the stage's own parasitics (placement estimates, global routes or
extraction), with 5% OCV, 20 ps setup and 8 ps hold uncertainty. Area is
the standard-cell area without fill, and utilization counts cells, taps and
macros over the core. All runs used eight threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2), utilization
     - Record
   * - R1
     - 2f1babf
     - placement
     - +8.7
     - 0
     - +12.9 (SS, ideal clocks)
     - 0
     -
     - 8,891, 64.2%
     - first_full_pass.rst
   * - R2
     - 2f1babf
     - clock tree, stopped on slew and pulse-width limits
     - +8.4
     - 0
     - +10.0
     -
     -
     - 9,576, 68.4%
     - first_full_pass.rst
   * - R3
     - 506a7ef
     - GDS
     - +15.3
     - 0
     - +8.2
     - 0
     - 0
     - 9,603, 68.5%
     - first_full_pass.rst
   * - R4
     - 506a7ef
     - whole sign-off of R3, SIGNOFF FAIL
     - +15.5
     - 0
     - +8.2
     -
     - 3 (deck)
     - 9,603
     - first_signoff.rst
   * - R5
     - 4d81700
     - GDS and views
     - +10.4
     - 0
     - +9.1
     - 0
     - 0
     - 9,429, 68.3%
     - second_pass.rst

The engine count was set from the first synthesis of each count
(engine_counts.rst). The layout picture of each committed stage is
``pjc_place.png`` (R1) and ``pjc_final.png`` (R3).
