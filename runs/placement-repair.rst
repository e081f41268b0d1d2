Setup repair after placement
============================

The first placement of the partition (run c262d4a3e1e6) missed the core clock at SS by 166.5 ps, with
a TNS of -4128.7 ps. Every failing endpoint was a ``u_cache.voxel`` register, fed from a one-hot
``u_cache.data_lane`` register.

.. code-block:: text

   u_cache.data_lane[16]$_DFF_P_/QN (SDFHx1)        129.1
   _24211_/Y (INVx1, fanout 8, 26.7 fF, 425.9 ps)  206.5
   _24261_/Y (AO32x1)                              239.7
   ...
   slack (VIOLATED)                               -166.5

The resize step of the flow repairs only slew and load, so the single-drive inverter that synthesis
put behind the scan flop's QN output stayed. A hook after that step now repairs setup before detailed
placement.

=============  ============  =========  ==========  ======
Run            Level         WNS (ps)   TNS (ps)    Cells
=============  ============  =========  ==========  ======
c262d4a3e1e6   mpr_part      -166.5     -4128.7     21,503
7fc53b6cb023   mpr_part      0.0        0.0         21,563
fc85b982949f   mpr_top       -54.3      -64.8
7cf93e2ca4aa   mpr_top       0.0        0.0         30,037
=============  ============  =========  ==========  ======

The top, placed with the repaired partition's views, then missed the ``m_axi_rready`` output budget by
54.3 ps (run fc85b982949f), through the ready gate behind the AXI reset synchronizer. The same hook at
the top closed it. The repair buffered QN nets that also feed scan inputs with inverter pairs, which
the floorplan check then followed. Hold after placement reads -1.7 ps at FF with ideal clocks and is
repaired behind the clock tree.

The partition's clock tree stage on the repaired placement (run c8e837e4fcda) gave a setup WNS of
26.5 ps at SS, hold of 25.4 ps at SS and 15.0 ps at FF, an insertion of 313.2 ps and a spread of
34.9 ps over 5,671 flops and 8 banks. Routing, GDS and the sign-off run were not run on this state.
