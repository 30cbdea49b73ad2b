Run 07: clock tree and hold repair
==================================

Commit bc8cb5a, ``make grt`` from an empty stage record for common.tcl (synthesis, placement and the clock tree
were rebuilt; placement came out identical to run 06, WNS -6.6 ps). The clock tree stage took 356 s. It takes
the macros' clock pins off clk before the tree is built and hangs them on the register tree afterwards, keeps
all 62 clock gates, moves leaf buffers to the centre of their flip-flops, sources the flow constraints again with
the tree built, repairs setup at SS, and repairs hold at SS and FF together (CORNERS="SS FF") with scan_en free.

From ``build/dabih_spe/reports/cts_summary.txt`` and ``cts_clock.txt``::

    SS setup worst -0.9 ps, total -0.9 ps; hold worst 21.9 ps
    FF setup worst 204.9 ps, total 0.0 ps; hold worst 10.0 ps
    clock gates 62, clock tree cells 1595, hold buffers 2603

    latency 260.96 (min) to 366.90 (max), skew 105.94 ps at SS

=====  ====================  ===========  ===========  ==========  ============
Run    Stage                 SS setup     SS hold      FF hold     Cells added
=====  ====================  ===========  ===========  ==========  ============
06     placement repair      -6.6 ps      not timed    not timed   n/a
07     clock tree, repair    -0.9 ps      +21.9 ps     +10.0 ps    1,595 clock, 2,603 hold
=====  ====================  ===========  ===========  ==========  ============

The clock-pin slew at TT, the port-register skew against 5% of the period, and the sign-off timing with
extracted parasitics were not measured. Global routing of this tree was still running when this record was
written, so no overflow, routed timing or detailed routing figure is claimed for it. No picture was made at
this stage.
