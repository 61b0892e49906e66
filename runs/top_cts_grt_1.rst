Top clock tree and global route 1: the strip does not route
===========================================================

The top was taken through the clock tree and global route on top placement 2, with the
lane's views from its clock-tree database (lane clock tree 1; the routed lane's views did
not exist yet). The tree used flow/cts.tcl with the SRAM clock pins taken off the tree
before clock_tree_synthesis and joined to the register tree two buffer levels above the
nearest register's leaf afterwards (flow/sram_clocks.tcl). Hold repair had the HB delay
cells freed and a buffer limit of 50%, since the first attempt stopped at the default limit
(RSZ-0060) after 7,457 buffers. Nothing here is from a routed top.

Clock tree
----------

.. code-block:: text

   ddm_top clock tree, after repair
     ss clk_dsp  1570 registers  insertion min 460.9  mean 1033.2  max 1197.5 ps  skew 736.6 ps
     ss clk_otn  2633 registers  insertion min 322.7  mean  403.6  max  543.1 ps  skew 220.4 ps
     ss clk_apb   704 registers  insertion min 224.3  mean  228.0  max  232.7 ps  skew   8.4 ps
     ss clk_test  204 registers  insertion min 338.3  mean  391.4  max  432.6 ps  skew  94.3 ps

The clk_dsp tree is the main fault. Its path from the pin shows three causes:

.. code-block:: text

     4.9    4.9 ^ clk_dsp (in)
    23.6   28.5 ^ u_dsp_clock_mux/wire2687/Y (BUFx12f_ASAP7_75t_SL)
   172.3  200.8 ^ u_dsp_clock_mux/wire2686/Y (BUFx12f_ASAP7_75t_SL)
    30.0  230.8 ^ u_dsp_clock_mux/mux/Y (AO22x2_ASAP7_75t_L)
    ...
   109.9  471.5 ^ u_lane0/clk_dsp (ddm_lane)
    ...
    60.4  323.1 ^ delaybuf_0_clk_dsp/Y (BUFx12_ASAP7_75t_SL)
    20.5  ...     delaybuf_1_clk_dsp to delaybuf_19_clk_dsp
    20.5  742.1 ^ clkbuf_regs_0_clk_dsp/Y (BUFx12_ASAP7_75t_SL)

- The clock multiplexer sits in the strip, so the 261 um from the west pin to it is one
  buffered wire of 200 ps. The channel between lanes 3 and 4 has no rows, so the planned
  trunk has nowhere to put its buffers.
- The lane pins arrive at 376 to 471 ps, so the lane flops see about 760 ps with the lane's
  284 ps, against the 595 ps target.
- The tree builder balances the top's registers against the lanes' published latency with a
  chain of 20 delay buffers (400 ps), which puts them 280 ps after the lane flops.

With -no_insertion_delay the top's registers came to a mean of 634 ps (skew 240 ps), but
setup at SS then failed by 494 ps, against 169 ps with the default. The default was kept for
this pass.

Hold before repair was worst at the ports, whose budgets count from the clock at the pin:
rx into the lanes -488 ps at SS, scan_in into the scan entry flops -427 ps, and APB inputs
-170 ps. After repair:

.. code-block:: text

   setup ss clk_dsp   WNS  -150.9 ps  TNS  -1504.7 ps   19 of 4698 endpoints failing
   hold  ff clk_dsp   WNS  -205.4 ps  TNS -29522.4 ps  200 of 4698 endpoints failing
   hold buffers:
   cell                      count   area um2
   BUFx2_ASAP7_75t_R          1006      73.34
   HB4xp67_ASAP7_75t_R        4772     487.03
   total                      5778     560.37  (11.27% of 4970.8 um2 of standard cells)

The hold buffers exceed the top's 10%, and 200 rx endpoints still miss hold at FF.

Global route
------------

The stock global route did not converge: it restarted 16 times in 20 minutes, each time
dropping the non-default rule of more clock nets (GRT-0273), and was stopped. With the rules
taken off and three congestion iterations it ended with 110,825 overflows, nearly all on the
vertical layers inside the strip:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2       1145118   120918     10.56%     7 /  3 /  6154
   M3       1348747   385049     28.55%     2 / 15 / 67123
   M4       1001514   100490     10.03%     5 /  2 /  3095
   M5        995132   285103     28.65%     1 / 12 / 24222
   M6        686684    72244     10.52%     5 /  1 /   786
   M7        704297   209073     29.69%     1 /  9 /  9445
   Total    5881492  1172877     19.94%    21 / 42 / 110825

The lanes block M1 to M6 and the top has no horizontal layer above M6, so every vertical
top wire must run in the strip's own 11.6 um. The vertical span of the top's nets adds up to
about 500,000 um, against about 330,000 um of derated vertical track in the strip. The
largest groups are repair buffers on long nets (110,000 um), plain logic (107,000 um), the
192 scan entries that run from the south band to their lanes (46,000 um) and hold buffers
(41,000 um).

An experiment in a scratch copy with the strip at 19.9 um (the same flow, sized at 30%
instead of 52%) placed with setup within 18 ps, and its quick global route ended with 95
overflows in three iterations. The strip's width is therefore set by routing, not by cell
area, and the 52% target and a routable top do not meet in this floorplan.

Next
----

- Give the strip its vertical tracks: either a wider strip (at the cost of the 52% target),
  or less vertical traffic at 52% (scan entry beside each lane, the rx hold buffers in the
  feed column, top wires on M7 over the lanes through the channels).
- Rows in the channel between lanes 3 and 4 for the clk_dsp trunk, the clock multiplexer at
  the west pin, and the top's registers balanced to the lane flops rather than behind them.
- The routed lane's views, once they exist.
