Clock gates on the FIFO entries
===============================

The first placements of the full RTL held 52,996 to 53,725 cells, against a plan of about 31,000. Counting the synthesized netlist by unit showed about 9,000 flip-flops, of which the run FIFO (16 entries of 119 bits) and the two output FIFOs (8 and 7 entries of 64 bits) made about 2,900. Each of their bits carried an enable mux, and each FIFO a wide read mux.

Each entry was given its own clock gate (``hds_clock_gate``, with its test enable on ``scan_en``), and its bits became plain registers. The entries were then held as registers read through a packed array, so that they are not inferred as memories, which had kept the mutant check from modelling the design.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - synthesized cells
     - 45,158
     - 37,935
   * - synthesized cell area um2
     - 770,189
     - 709,510
   * - placed cells
     - 52,996
     - 45,778
   * - placed worst setup slack, func, slow corner (ns)
     - +0.632
     - +0.770

Every bench run passed on the new RTL. The figures come from the flow's synthesis and placement stages before and after the change, both at GROUP_WINDOW 2.
