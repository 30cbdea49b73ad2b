Run 11: timing ECO on the routed database (not completed)
=========================================================

``make eco`` on the database of run 09 (flow/eco.tcl as committed with this record), SS and FF loaded, 8
threads. The stage renames the 160 scan enable nets, buffers the ten ports that sign-off named, extracts the
layout with the kit's rules, repairs slew with a 15% margin and setup with a 10 ps margin, repairs hold with
a 5 ps margin, locks every unchanged cell around legalization, removes the wires of every net on a changed
cell and routes again.

Two earlier starts failed and led to the committed order. ``report_worst_slack -scenes`` is not an option of
this OpenROAD, and the repair refused to start (EST-0104, inconsistent parasitics state) when the port buffers
were added after the parasitics had been read. The extraction now follows the port buffers.

From ``build/dabih_spe/logs/eco.log``::

    before the ECO
    worst slack max -21.65
    worst slack min 2.66
    tns max -222.98
    [INFO RSZ-0034] Found 479 slew violations.
    [INFO RSZ-0038] Inserted 892 buffers in 476 nets.
    final |  0 | 143 | 10 | 0 | 0 | +0.0% | 10.307 | 0.0 | 0.0 | 0 | ...product_q[14]_reg/D
    [INFO RSZ-0032] Inserted 14 hold buffers.
    ECO cells: 1078

The flow's extraction gave the same setup slack, hold slack and TNS as sign-off's run 10, so the repair works
on the right figures. The slack after repair (+10.3 ps) rests on placement estimates for the changed nets and
is not a routed result.

The router's first pass over the whole die was 20% done after 11 minutes at 26 GB when the session had to end,
so no routed ECO database exists, and no sign-off run was made on one. The slew repair touched many more nets
(476) than sign-off counted pins over the limit (512 pins on fewer nets), because of its 15% margin, and that
is what made the reroute a full pass. A smaller margin would shorten it.
