Partition placement
===================

.. image:: tvr_part_placed.png
   :width: 60%

``make tvr_part-place`` took the partition from synthesis through scan
replacement, the designed floorplan, global placement with chain stitching,
placement repair and detailed placement, on 8 threads. Timing is at the
slow corner (1.08 V, 125 C) with ideal clocks, 5% derates and the
functional SDC with the test ports left free.

The first placement, on the first RTL, missed setup in the Farrow lanes'
Horner stages by 0.20 ns, inside the target of 5% of the period::

    g_lane[1].u_lane/horner1[16]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.75    7.94   -0.20 (VIOLATED)

The reworked lanes meet setup at both corners. With the latest RTL the worst
path is the SRAM read into the window's read registers, with 0.81 ns to
spare, close to the 0.8 ns that the design review expected of it::

    u_window/read_high[31]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.75    6.94    0.81 (MET)

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS, slow (ns)
     - Placed area (um2)
   * - first RTL, core 1,276.8 um
     - -0.197
     - -1.09
     - -0.598
     - 816,136
   * - second RTL, core 1,240.8 um
     - +0.21
     - 0.00
     - -0.588
     - 777,027
   * - latest RTL, core 1,240.8 um
     - +0.81
     - 0.00
     - -0.524
     - 774,557

The hold misses are the SRAMs' write inputs, whose 0.88 ns library hold
time exceeds any path from the write registers while the clocks are ideal.
They are left for hold repair once the tree is built::

    u_ram_lo/u_macro (rising edge-triggered flip-flop clocked by clk_adc)
    0.88    0.93   library hold time
    -0.60   slack (VIOLATED)

The chains are stitched by location, 2,213 flops on ``clk_core`` (chain 0)
and 532 on ``clk_adc`` (chain 1). The seven flops of the three reset
synchronizers and the retiming stage stay out of them::

    Scan: chain 0 links 2213 flops over 54639 um, ending on u_phase/u_step/period\[8\]$_DFFE_PN0P_
    Scan: chain 1 links 532 flops over 12658 um, ending on u_stamps/tadc\[34\]$_DFF_PN0_

With the second RTL one SRAM address pin was 0.01 ns over its 0.60 ns slew
limit after repair (``u_ram_lo/u_macro/A_ADDR[5]``), and with the latest RTL
no pin is. The global placer's congestion estimate puts 13% of the routing
tiles over capacity (``GPL-0042 Number of overflowed tiles: 3881 (12.82%)``),
which global routing has not yet confirmed or cleared.
