Choice of GROUP_WINDOW
======================

The plan's estimate was about 31,000 placed cells at the planned window of 4, and the accepted range is 2 to 8. The window was set to the value whose design comes nearest 31,000 placed cells. Each value was synthesized from the same RTL with the project's synthesis script, at the slow corner with the functional constraints.

.. list-table::
   :header-rows: 1

   * - GROUP_WINDOW
     - synthesized cells
     - without buffers
     - cell area um2
     - placed cells
   * - 2
     - 45,158
     - 42,632
     - 770,189
     - see the run table
   * - 3
     - 45,690
     - 42,909
     - 776,757
     -
   * - 4
     - 45,791
     - 43,144
     - 779,323
     - 53,725
   * - 8
     - 46,874
     - 44,256
     - 796,592
     -

The window costs little: about 300 cells a step. The design is well above the estimate at every value, because the per-object state of 256 numbers, the 16-entry run FIFO and the two output FIFOs are flip-flops (about 9,000 in all). None of it can go without cutting the function, so the window was set to 2, the nearest value, and the count is left as it is. With a window of 2, a run that overlaps three or more previous runs is a window overflow.

The figures for 2, 3 and 8 come from scratch copies of the package synthesized by ``tools/synth.tcl``; the figures for 4 come from the flow's own synthesis and placement of the same RTL before the change.
