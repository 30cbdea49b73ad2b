Run 25: release 1.1
===================

Date 2026-12-24, commit 1c868e7 (tag ``v1.1``). Release 1.1 differs from release 1.0 (run 23) only in the timing
ECO, which now puts a delay cell in front of each hold endpoint that the extraction still reads under 5 ps after
the repair (run 24). A fresh clone of 1c868e7, beside the locked limits, ran ``make signoff`` from an empty
build folder, and ``signoff run signoff/dabih_spe.toml --release`` then judged its result in the same place.
The route ran at 12 threads and every other stage at 8.

``make signoff`` returned 0 after 71 minutes::

    cts: done in 182 s           clock gates 62, clock tree cells 1609, hold buffers 2695
    grt: done in 935 s           SS setup worst -1.4 ps, total -1.4 ps; hold worst 25.0 ps
    route: done in 1132 s
    eco: done in 827 s           hold below 5 ps after the repair: u_psum_ram.u_psum_g0_h1/wdata_in[0] 1.0 ps
                                 hold below 5 ps after the repair: u_west_port.skid_data[6]_reg/D 3.5 ps
                                 SS setup worst 5.6 ps; FF hold worst 5.3 ps; ECO cells: 210
    SIGNOFF PASS dabih_spe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SCAN PASS: 8 chains
    FOURSTATE PASS reset_cycles=1 (control outputs only): 639 edges checked, 3 east beats
    check_layout: PASS, all 7 passed
    11 passed in 53.25s

Every stage up to the route repeated run 23's exactly: the placed and the routed databases are byte for byte
those of run 23 (the same MD5 sums). The ECO stage
repeated run 24. The release run took 7 min 49 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=8668.7 ... power_mw=47.472 period_ns=0.941 setup_slack_ns=0.00562
             hold_slack_ns=0.005757 timed_endpoints=27874 ...
    SIGNOFF PASS dabih_spe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report says ``"release": true`` and ``"verdict": "PASS"``, and signoff/pending is empty. A third sign-off
run with ``--record`` then wrote these figures to runs/signoff.csv (SIGNOFF PASS, 28 passed, with the record
written and not compared).

===========================================  ==================  ==================
Figure                                       Run 23 (1.0)        Run 25 (1.1)
===========================================  ==================  ==================
Setup slack, func, SS                        +5.7 ps             +5.6 ps
Hold slack, worst, FF                        +0.9 ps             +5.8 ps
Worst hold path, FF                          macro g0_h1 data    scan path to beat_group[230]
Worst hold at a macro pin, FF                +0.9 ps (g0_h1)     +5.9 ps (g1_h1)
Hold slack, worst, SS                        +14.2 ps            +14.3 ps
Worst slew, SS                               289.7 ps            289.8 ps
Port register skew, SS                       45.8 ps             45.9 ps (limit 47.05)
IR drop VDD, VSS                             1.17%, 1.47%        1.17%, 1.47%
Power on the workload, TT                    47.47 mW            47.47 mW
Placed cells                                 63,089              63,091
Wire                                         590.9 mm            590.9 mm
===========================================  ==================  ==================

The macro figure comes from OpenSTA on the final database with the views' parasitics at FF, and the others from
sign-off. The picture (runs/images/final_25.png) is the one that the final stage draws.

Not judged: DRC covered 55 of 273 windows, and 42,319 markers in 15 rules that stock blocks also break; LVS traced
the metal to the cells' pins, as the kit has no LVS deck; the kit has no antenna rules; the macros' timing and
power are typical-only estimates; mutant 14 survives (run 22); the full four-state check on the netlists was not
run (run 14 gives its cause).
