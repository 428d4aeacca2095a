R1: first synthesis and the value queue depth
=============================================

The full RTL was synthesized at the slow corner with LVT and RVT logic and LVT flops, once for each value queue
depth that the plan accepts. Registers are kept by name, so the counts include every pointer and select copy.

.. list-table::
   :header-rows: 1

   * - ``VQ_DEPTH``
     - Cells
     - Flops
     - Area with macros (um2)
   * - 6
     - 24,709
     - 6,652
     - 16,764.8
   * - 7
     - 25,471
     - 6,913
     - 16,893.9
   * - 8
     - 25,943
     - 7,174
     - 17,020.3

``VQ_DEPTH`` is set to 8, the value nearest the planned 48,000 cells. No depth comes near it. The difference is
not in one unit: the plan gave no count by unit, and every unit holds the logic that its function needs. The
largest units are the datapath, as expected.

After the RTL fixes of R2 the count at depth 8 is 26,309 (``build/wdu/synth/units.rpt``):

::

   unit                 cells   flops
   u_realign             8212     983
   u_expand              6362    1275
   u_fetch               4267    2664
   (top)                 1904       0
   u_tiles               1878     600
   u_act                 1632    1088
   u_regs                1156     268
   u_ingress              836     365
   u_buffers               56       2
   u_rst_sync_pclk          3       2
   u_rst_sync_clk           3       2
   total                26309    7249

Scan, the clock trees and hold repair bring the routed block of R5 to 36,098 placed cells. The design was neither
padded nor cut to reach the planned figure.
