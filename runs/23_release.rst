Run 23: release 1.0
===================

Date 2026-12-23, commit 40db60f (tag ``v1.0``). This is the release run. A fresh clone of 40db60f with an empty
build folder ran ``make signoff`` from synthesis to the views and the project's own checks, and
``signoff run signoff/dabih_spe.toml --release`` then judged its result. The route ran at 12 threads and every
other stage at 8, as in runs 15 to 21.

``make signoff`` returned 0 after 65 minutes, on a faster machine than run 21's two hours. Stage times and the
flow's own summaries::

    synth: done in 133 s
    cts: done in 153 s           clock gates 62, clock tree cells 1609, hold buffers 2695
    grt: done in 974 s           SS setup worst -1.4 ps, total -1.4 ps; hold worst 25.0 ps
    route: done in 1035 s        routing markers: 0, nets with antenna violations: 0
    eco: done in 662 s           SS setup worst 5.7 ps; FF hold worst 0.9 ps; ECO cells: 208
    views_SS, views_TT, views_FF, views_func, views_shift: done in 10 to 29 s each
    SIGNOFF PASS dabih_spe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SCAN PASS: 8 chains
    SCAN BAD INPUT PASS: both broken inputs were rejected
    FOURSTATE PASS reset_cycles=1 (control outputs only): 639 edges checked, 3 east beats
    check_layout: PASS, all 7 passed
    11 passed in 54.48s

The sign-off inside ``make signoff`` ran from the clone's folder, which has no locked limits beside it, so its
lock check had nothing to compare. For the release verdict the clone was moved, unchanged and with its build
folder, to a place where the locked limits can be found, and ``--release`` was run there (6 min 24 s)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 14 (all): rtl/group_accumulator.sv:91: '~lane_sum_first_block_q' stuck at 1, ...
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 55 of the die's 273 windows; --seed draws others
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=47.472 period_ns=0.941 setup_slack_ns=0.005712 hold_slack_ns=0.000888 ...
    SIGNOFF PASS dabih_spe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report says ``"release": true`` and ``"verdict": "PASS"``. signoff/pending is empty, so no row is open.

Every figure equals that of runs 19 to 21, to the last digit that the reports print. The record check compared
all 20 recorded figures with runs/signoff.csv and found each equal. The abstract's pins, the M9 straps and the
obstruction equal those that doc/integration.rst gave from run 19. The README's table and the integration notes
now cite this run.

========================================  ==================  ==================
Figure                                    Runs 19 and 20      Run 23
========================================  ==================  ==================
Setup slack, func, SS                     +5.712 ps           +5.712 ps
Hold slack, worst (func and shift, FF)    +0.888 ps           +0.888 ps
Worst slew, SS                            289.7 ps            289.7 ps
Port register skew, SS                    45.8 ps             45.8 ps
IR drop VDD, VSS                          1.17%, 1.47%        1.17%, 1.47%
Power on the workload, TT                 47.47 mW            47.47 mW
Wire                                      590.9 mm            590.9 mm
Placed cells, SLVT share                  63,089, 20.5%       63,089, 20.5%
========================================  ==================  ==================

The hand-off views are in ``build/dabih_spe/views``: ``dabih_spe.lef``, ``dabih_spe.v``, ``dabih_spe.spef``,
``dabih_spe_SS.lib``, ``dabih_spe_TT.lib``, ``dabih_spe_FF.lib``, ``dabih_spe.func.sdc`` and
``dabih_spe.shift.sdc``, with the GDS at ``build/dabih_spe/6_final.gds``. The picture (runs/images/final_23.png)
is the one that the final stage draws (``build/dabih_spe/reports/final.png``), with M7 to M9 hidden.

Not judged: DRC covered 55 of 273 windows, and 42,324 markers in 15 rules that stock blocks also break; LVS traced
the metal to the cells' pins, as the kit has no LVS deck; the kit has no antenna rules; the macros' timing and
power are typical-only estimates; mutant 14 survives (run 22); the full four-state check on the netlists was not
run (run 14 gives its cause).
