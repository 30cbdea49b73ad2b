Run 09: detailed routing, fill, GDS and views
=============================================

Commit e1eb0b6, ``make route`` on the database of run 08 with the router pinned at 8 threads, then ``make gds
views`` at commit 18d79f6 (which only adds the layout picture to the finishing stage). Routing took 17,629 s
(4.9 hours) and peaked at 24.8 GB. It ended with no marker and no antenna violation, the kit's technology LEF
having no antenna rules.

=========  ===========  ==========
Iteration  Markers      Time
=========  ===========  ==========
0          28,178       44 min
1          7,436        61 min
2          7,105        45 min
3          561          25 min
4          95           10 min
5          51           16 min
6          30           15 min
7          29           14 min
8          29           13 min
9          1            40 min
10         1            0.3 min
11         0            4 min
=========  ===========  ==========

From ``build/dabih_spe/logs/route.log``::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 573109 um.
    M2 119993  M3 169535  M4 141828  M5 57275  M6 78164  M7 6311 (um)
    Total number of vias = 837497.
    routing markers: 0, nets with antenna violations: 0

The last 30 markers sat in one column at x = 79.4 to 79.8 um, where the trunks of the window row clocks
(``clknet_0_u_window_regfile.gen_row[2]`` and ``[3]``, routed with the tree's double spacing on M5 and M6) pass
the via stacks from the M2 rails to an M5 strap pair. Iterations 6 to 8 made no progress there and each still
took 13 to 15 minutes, mostly on one thread. The router cleared them in iteration 9. The cure for a faster
route is to keep the clock trunks off the strap columns, which needs a new placement and was not tried.

The finishing stage placed 398,392 filler cells, renamed the 160 nets of the scan enable tree that shared their
buffer's name (the netlist is then legal Verilog), and wrote the final database and DEF in 32 s. The GDS was
streamed in 22 s, and the views (LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF) in about 7 minutes.

The picture shows the final database with M7 to M9 hidden, so that the M6 wiring (light blue) over the slices
and gathers in the centre stands out. Macros are the entry banks on the west side.

.. image:: images/final_09.png
   :width: 100%
