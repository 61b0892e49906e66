Lane clock tree and route 1: met through global route, detailed route slow
==========================================================================

The lane from lane placement 2 went through flow/cts.tcl, flow/grt.tcl and flow/route.tcl
at 8 threads. The tree is built against M5's resistance (set_wire_rc -clock -layer M5) from
BUFx12 SLVT buffers. After the tree, setup is repaired at SS and hold at SS and FF together
with 10 ps of margin, and both are repaired again on the global route's parasitics.

Clock tree
----------

.. code-block:: text

   ddm_lane clock tree, before repair
     hold  ss clk_dsp   WNS  -240.4 ps  TNS   -9672.3 ps   473 of 23938 endpoints failing
     hold  ff clk_dsp   WNS  -120.9 ps  TNS  -14058.5 ps  1394 of 23938 endpoints failing
   ddm_lane clock tree, after repair
     setup and hold met at SS and FF
     ss clk_dsp  11880 registers  insertion min 305.8  mean 333.8  max 421.8 ps  skew 116.0 ps
     ff clk_dsp  11880 registers  insertion min 194.2  mean 214.2  max 282.7 ps  skew  88.5 ps
     hold buffers:
     BUFx2_ASAP7_75t_R          5530     403.14 um2  (3.66% of 11013.7 um2 of standard cells)

The worst hold before repair is at the rx inputs, whose 120 ps of outside delay meets port
flops clocked about 300 ps after the lane's clock pin. The skew of 116 ps at SS is over the
80 ps target. The latest registers are in dematcher 7, behind its pipeline clock gate, and
the earliest in dematcher 6: the tree builder balances gated against free branches coarsely.

Global route
------------

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Total Overflow
   M2        409460   238066     58.14%     0
   M3        574587   185492     32.28%     0
   M4        454234   168325     37.06%     0
   M5        416169    16712      4.02%     0
   M6        246582    41927     17.00%     0
   Total    2101032   650522     30.96%     0

   ddm_lane global route, after repair
     setup and hold met at SS and FF
     ss clk_dsp  11880 registers  insertion min 335.3  mean 362.5  max 439.6 ps  skew 104.2 ps
     ff clk_dsp  11880 registers  insertion min 214.0  mean 234.7  max 293.2 ps  skew  79.2 ps
     hold buffers: 6080 BUFx2, 443.23 um2 (4.01% of 11058.1 um2 of standard cells)

No overflow, and timing is met at both corners on the global route's parasitics. The hold
buffers stay well under the lane's 8%.

Two faults showed up in these stages. scan_en drives all 11,881 scan flops straight from
the port, because case analysis holds it constant and repair_design then leaves it alone.
That gives the lane's views a large input capacitance on scan_en and slows routing. The
place stage now lifts the case analysis for its repair_design, and a trial placement of the
lane then had four loads on the scan_en port, 893 repair buffers in 268 nets in all (485
more cells), and setup still met at SS. The routed lane has not been rebuilt with it. The platform's FF RVT SIMPLE library is a later
release than its SS one, and its XOR, XNOR and half-adder arcs do not match (STA-1111), so
hold at FF on those cells may read optimistic in the two-corner sessions. Hold margin also
wore down from 10 ps to 1.4 ps at FF through the reroute after repair.

Detailed route
--------------

Pin access took 9 minutes. The detailed router's first pass took 62 minutes and left
30,177 violations, mostly on M2 (7,515 end-of-line keep-outs, 5,982 rechecks and 2,578
shorts), with 20 to 23 GB in use. Its second pass was at 22,093 violations when it was
stopped. The run had not finished when this record was
written, so the lane has no routed database, GDS, hand-off views or sign-off run yet.

The layer table above shows why. M2 carries 58% of its tracks and M5 4%: with the same
adjustment of 0.25 on every layer, the global route keeps short wires on M2, where pin access
is hardest, and the detailed router then fights over M2. Two global routes of the same clock-tree
database in a scratch copy, without repair, show what higher adjustments on M2 and M3 do:

.. list-table:: Global-route demand by layer (um of track)
   :header-rows: 1

   * - Adjustments M2, M3, M4, M5, M6
     - M2
     - M3
     - M4
     - M5
     - M6
     - Overflow
   * - 0.25 on every layer (this run)
     - 238,066
     - 185,492
     - 168,325
     - 16,712
     - 41,927
     - 0
   * - 0.55, 0.35, 0.3, 0.2, 0.2
     - 157,272
     - 187,388
     - 210,544
     - 30,078
     - 76,757
     - 0
   * - 0.55, 0.5, 0.3, 0.2, 0.2
     - 156,217
     - 173,368
     - 208,672
     - 41,662
     - 80,024
     - 0

The last setting takes a third of the demand off M2 for 2% more wire, and the flow now
carries it (flow/ddm_lane.route.cfg.tcl). A second run from the same clock-tree database
with this setting met setup and hold at SS and FF on the global route's parasitics (hold
-2.0 ps on 7 endpoints at FF after repair), with no overflow, skew 107 ps at SS and 4.02%
hold buffers. Its detailed route counted fewer violations at every step of the first pass
that had been reached when this record was written:

.. list-table:: Violations during the first detailed-route pass
   :header-rows: 1

   * - Progress
     - M2 0.25 (first run)
     - M2 0.55, M3 0.5 (second run)
   * - 30%
     - 6,170
     - 4,707
   * - 60%
     - 11,624
     - 8,975
   * - 80%
     - 15,566
     - 11,425

The second run had not finished its first pass, and neither run reached a routed database.

.. image:: img/ddm_lane_congestion_small.png
