Fifth full pass (unfinished)
============================

Flow inputs of commit c4be51c, from an empty build folder on a new machine: the lane with the
clock tree repairs in its tree stage (flow/clock_repair.tcl), at 8 threads, and the top on
early lane views written from the lane's tree database, at 6 threads. The session ended
before either level reached its final stage, so this pass has no sign-off run; the figures
below are the flow's own reports.

Lane
----

Synthesis 240 s (65,563 cells), placement 126 s (66,959 cells, 60.2%), tree 415 s, global
route 452 s, detailed route 8,651 s with 0 violations.

.. code-block:: text

   clock tree, after repair: setup and hold met at SS and FF
     ss clk_dsp 11880 registers insertion min 305.6 mean 342.8 max 378.5 ps skew 72.9 ps (derated)
     ff clk_dsp 11880 registers insertion min 194.9 mean 220.3 max 247.4 ps skew 52.5 ps
   global route, before repair: hold at FF -8.9 ps on 3 endpoints; after repair: met
     ss clk_dsp skew 89.1 ps (derated), latest g_dematcher[1].u_dematcher/scale_busy_reg
     ff clk_dsp skew 69.8 ps
   hold buffers 5,990 cells, 604.75 um2, 5.26% of standard-cell area; overflow 0

The engineering change stage on the routed lane changed 17 cells (7 hold buffers among
them); its detailed route passed the first iteration without the pin-access stop of run record
Engineering change 1 (2,285 violations after iteration 0, still in its second iteration when
the session ended). The lane's skew at global route (89.1 ps derated, flow report) is still
over 80; the own skew script was not run on this pass.

Top
---

Synthesis 70 s (25,676 cells), placement 151 s (28,879 cells; setup at SS -426.4 ps before
the tree), tree 434 s, then global route with overflow 0:

.. code-block:: text

   global route, after repair: functional setup and hold met at SS and FF; hold at FF on
     clk_test -9.9 ps on 5 endpoints
     ss clk_dsp 1570 registers insertion max 691.0 ps skew 454.7 ps (derated)
     ss clk_otn 2310 registers insertion max 373.5 ps
     ss clk_test 204 registers skew 100.9 ps
   hold buffers 1,436 cells, 142.74 um2, 3.09% of standard-cell area

Its detailed route was in its first iteration when the session ended. The open items of the
fourth pass (signoff/pending) stand.
