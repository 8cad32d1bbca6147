Queue depth from trial synthesis
================================

The specification plans the bank queue at 12 entries and accepts 8 to 16
once trial synthesis gives the area, with the throughput unchanged across
that range. The depth is set to the value whose placed cell count comes
nearest the planned 50,000 cells.

Synthesis and placement (``make place``) ran on the full RTL at commit
befb168 three times, with only ``QUEUE_DEPTH`` in the package changed. All
three used the outline fixed for depth 12, so utilization differs.

.. list-table::
   :header-rows: 1

   * - Depth
     - Synthesized cells
     - Registers
     - Placed cells
     - Cell area (um2)
     - Utilization
     - Worst slack (ps)
   * - 8
     - 25,604
     - 11,798
     - 28,231
     - 6,006.3
     - 49.7%
     - +35.6
   * - 12
     - 29,206
     - 14,122
     - 31,888
     - 7,036.4
     - 54.0%
     - +118.4
   * - 16
     - 33,547
     - 16,460
     - 36,653
     - 8,168.6
     - 58.7%
     - +55.2

The synthesized counts include the 11 macros. Each step of four entries
adds about 2,330 registers (seven queues of four 81-bit entries) and about
4,300 placed cells.

Decision: depth 16, the nearest to 50,000 placed cells. No depth in the
range comes near the planned count. The planned 50,000 was an estimate,
and it is about 27% above what the RTL needs at the largest accepted
depth. The logic is neither padded nor cut to meet the estimate. The
worst slack at placement moves by tens of picoseconds between runs and
limits no depth. Throughput does not depend on the depth in this range,
since the queue credit loop is four cycles long.

The outline was fixed at depth 12 and is fixed again from the depth-16
synthesis, since the RTL is not frozen yet.
