Run 08: global routing and repair
=================================

Commit 992a01c, ``make grt`` on the database of run 07, 1,323 s at 4 threads. Global routing uses M2 to M7 for
signals and M4 to M7 for the clock, with capacity derated by 0.2 on M2, 0.25 on M3 and M5 and 0.1 on M4, M6
and M7. It then repairs slew, setup at SS and hold at SS and FF on global-route parasitics, in two rounds with
an incremental reroute after each.

From ``build/dabih_spe/logs/grt.log`` and ``reports/grt_summary.txt``::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2      587256     247625   42.17%      0
    M3      742185     282633   38.08%      0
    M4      642940     213596   33.22%      0
    M5      591042      94627   16.01%      0
    M6      538770     128611   23.87%      0
    M7      577003       9753    1.69%      0
    Total wirelength: 685680 um, routed nets: 61601

    after global routing: east_data[10]_reg/D -110.61 (VIOLATED), hold -3.10 at FF
    round 1: 70 slew repairs (135 buffers), 330 setup endpoints repaired, 124 hold buffers
    SS setup worst 0.2 ps, total 0.0 ps; hold worst 21.3 ps
    FF setup worst 186.2 ps, total 0.0 ps; hold worst 10.0 ps

There is no overflow on any layer, and the repair closed setup at SS with the parasitics of the global route.
Clock insertion at SS is 272 to 374 ps (``grt_clock.txt``), skew 102 ps. No slew, capacitance or fanout
violation is left (``grt_drv.txt`` is empty).

Layer derates
-------------

A detailed route of this database in session 1 reached 28,178 markers after its first pass (66 minutes at 4
threads, 21 GB), most of them on M2 (eolKeepOut 6,405, shorts 2,597), and was stopped by the end of the
session. To move demand off M2, a copy of the stage was run with derates of 0.6 on M2, 0.45 on M3, 0.2 on M4,
0.15 on M5 and M6 and 0.1 on M7 (scratch, not committed):

=====================  ==============  ==============  ==================  ====================
Derates                M2 demand       M7 usage        WNS before repair   Slew repairs
=====================  ==============  ==============  ==================  ====================
committed (run 08)     247,625         1.7%            -110.6 ps           70 nets
0.6 / 0.45 on M2 / M3  152,613         13.3%           -439.3 ps           181 nets
=====================  ==============  ==============  ==================  ====================

The detours cost 330 ps on the east output path before repair and the first repair round began at -228 ps
over 1,249 endpoints, so the trial was stopped, and the committed derates stay. Detailed routing (run 09)
starts from this run's database.
