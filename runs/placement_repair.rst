Setup repair at placement
=========================

The first placement of the real RTL at GROUP_WINDOW 2 missed setup at the slow corner with 5% OCV and the 0.25 ns setup uncertainty:

::

    worst slack -0.506 ns, total -6.448 ns (func, slow corner, before repair)

The worst path ran from the response table's capture register, which had been placed about 930 um from the multiplier that its word feeds, and the wire between them was left unbuffered, because it stayed within the slew limits. The placement stage therefore ends with a setup repair and a detailed placement, which buffered the long nets.

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - worst setup slack (ns)
     - -0.506
     - +0.632
   * - total negative slack (ns)
     - -6.448
     - 0

The limit for the trial netlist was a worst slack no worse than -0.42 ns (5% of the period), which the repaired placement meets with margin. Later placements, with the FIFO clock gates, start at +0.186 ns before repair.
