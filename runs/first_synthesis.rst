First synthesis and the thread count
====================================

The first synthesis of the full RTL was run at the default ``THREADS`` of 8
(commit ``56fbcb9``, ``make synth``), at the slow corner with the kit's wire
estimate from LEF. The RTL was then synthesized at 10, 11 and 12 threads with
the same script, to set ``THREADS`` nearest to the planned 32,000 cells.

.. list-table::
   :header-rows: 1

   * - ``THREADS``
     - Cells
     - Registers
     - Area with SRAMs (um2)
   * - 8
     - 25,122
     - 6,909
     - 1,814,902
   * - 10
     - 28,385
     - 7,755
     - 1,881,969
   * - 11
     - 29,764
     - 8,184
     - 1,908,657
   * - 12
     - 30,799
     - 8,599
     - 1,938,732

Each thread adds about 1,400 cells, most of them in the condition selects,
which grow with the window. Even 12 threads stay 4% short of 32,000, so
``THREADS`` is set to 12, the largest value that the architecture accepts,
and the planned size is corrected to the measured count. No logic was added
to reach a size. The outline is sized from the synthesis at 12 threads.

At 11 and 12 threads the synthesis estimate names the timestamp path from the
cycle count to ``thread_step`` as the latest one, where at 8 it was the
window manager's descriptor copy. Both met the period in the estimate.
