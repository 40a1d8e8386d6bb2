Top clock tree
==============

The top was taken through the flow's clock tree stage and the timing repair
that follows it (``make tvr_top-route``, commit 1af400b's RTL and the flow of
dc729d4), on the routed partition's views. Global routing was still
running its extra iterations to remove overflow when this record was
written, so detailed routing has not been reached.

After the tree, with placement parasitics at the slow corner and the
functional SDC read again, setup has no miss and hold has 0.27 ns to spare::

    wns max 0.00
    tns max 0.00
    worst slack min 0.27

The tree reaches the top's clk_core flops between 1.57 ns (the partitions'
clock pins) and 3.89 ns (the solver's lanes)::

    1.57         network latency u_part0/clk_core
            3.89 network latency u_fit_solver/u_lane1/u_window/u_y[7]$_DFF_P_/CLK

The partition adds its own 2.10 ns of clk_core insertion inside (part_route_2),
so its flops are reached at about 3.7 ns, within the 5.1 ns limit. The flat
skew between the partitions' flops and the top's is therefore about 0.2 to
0.3 ns by this estimate, which adds two figures from different runs and is
no measurement. The 0.7 ns skew target is judged only by a flat timing
script, which does not exist yet.
