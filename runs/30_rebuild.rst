Run 30: both releases rebuilt from an empty folder on a replaced machine
=======================================================================

Date 2026-12-25, commit b83912c, whose build inputs are those of 5ed2995 (the commits since then change only
records and documents). The machine had been replaced by a new one of the same kind (15 cores, 48 GiB,
OpenROAD 26Q2, Yosys 0.69, signoff 1.6d) and its build cache was empty. We ran ``make signoff`` in the working
tree with build/ a link to an empty cache folder. Stages pinned to 8 threads (detailed route 12), as in the
Makefile.

Why
---

Every result must come back from the committed files alone. Runs 28 and 29 showed that for a clean checkout
on the old machine; this run shows it on another machine, from nothing at all.

Result
------

``make signoff`` ended with exit 0 after 2 h 18 min (10:15 to 12:33), for both releases. Release 1.1's
stages took 62 min, release 1.2's ECO stages 48 min, and the two sign-off runs and the project's own checks
the rest. On the old machine run 21 took 2 h 8 min for release 1.1 alone, and run 29's patch stage 49 min.

========================  =======  ========================  =======
Stage                     Time     Stage                     Time
========================  =======  ========================  =======
synth                     137 s    eco_synth                 133 s
cts                       190 s    eco_patch                 1644 s
grt                       854 s    eco_repair                786 s
route                     1081 s   eco_swap                  98 s
eco                       1025 s   eco views (six)           178 s
views (six)               220 s
========================  =======  ========================  =======

::

    SIGNOFF PASS dabih_spe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.00562 hold_slack_ns=0.005757 power_mw=47.472 wire_length_um=5.9093e+05
    SIGNOFF OPEN dabih_spe_eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.014079 hold_slack_ns=0.00561 power_mw=47.486 wire_length_um=5.9228e+05
    cells_added  fail  65 (at most 60)    cells_removed  pass  33 (at most 40)    nets_rerouted  pass  290 (at most 400)

Both record checks passed (20 of 20), so every recorded figure of runs/signoff.csv came back. The patch stage
printed what run 29's did: 15 nets changed, 64 cells, 33 removed, no point that differs after the patch. The
project's checks passed on both final databases: SCAN PASS (8 chains) and both broken inputs rejected,
FOURSTATE PASS at 1 and 4 reset edges, check_layout 7 of 7, and the layout tests 11 passed.

Files compared with run 28
--------------------------

Release 1.1's databases, DEF, GDS (by ``scripts/gds_digest.py``), netlist, abstract, parasitics (without the
``*DATE`` line), timing models and shift constraints have the SHA-256 that runs/28_release_1_2.rst lists.
``views/dabih_spe.func.sdc`` does not (bb584851... against 30d85d05...). The only difference is the order of
the four ``set_timing_derate -cell_delay`` lines of the two macro masters, which write_sdc gives in an order of
its own: two more runs of the func view step on this machine wrote bb584851... again, while release 1.2's func
view, written by the same step from the same constraints, came out as 30d85d05..., run 28's file. The
constraints mean the same in either order.

Release 1.2's layout picture equals runs/images/layout_29.png byte for byte. Run 29 kept no checksums of
release 1.2's files, so they are listed here for the next rebuild::

    9ce2137f4d12792d7b5f2ad18fd72f09e5b6810053edfab800dd2899fe80d1cb  build/eco1/8_final.odb
    2bb2f77fdbaafe19dd3d435fa293e4b2879431f7e6f8407a04da675703cfb4d8  build/eco1/8_final.def
    0e0becf5da0b006ba7cb5f694919df39dd7b422f5905f1fd00a51eceee71b8fd  build/eco1/7_patch.odb
    37019fbf5e943349feeb5aa91a634d615d9c45d68b901f982157cdeeafe6b296  build/eco1/7_repair.odb
    6051a740d675b067c9df6da713fc7c22c959bc9c7260b110e74ab942c9056575  build/eco1/7_swap.odb
    0d12066d60460042731d1f9b632b64795ed80420a4d01a2e49d87c04b7a21d36  build/eco1/8_final.gds (no dates)
    bdcbd2774732bdc3577523353284cb6640dcb9f970c1bd6d6bb1e5825e9cc686  views/dabih_spe.spef (no *DATE line)
    27294bd43615e51f4ca3be15dddb2aebf22a90b0e2ca3fd3f8fe512a455fb73b  views/dabih_spe.v
    b18f827c42a867257273c9cb50bf50d30a6f7601d1dccf4c5df168fc7d0f8c49  views/dabih_spe.lef
    f5cda74c6c435e9453f0fc17cb27247c773be501b16c609e1f4126e1d5464d46  views/dabih_spe_SS.lib
    9e0ef53064e2f17e6ec4b0e8eac1d3f6ae5532e769af6efbf985144b7eac024e  views/dabih_spe_TT.lib
    3071ddbab53b117a0803b6af62e23ad1278cb14d57f5033377389fd899a7f626  views/dabih_spe_FF.lib
    30d85d050ef526261bd4d6dba0a1cae4bf4a66068a24cd48c2ed2671e0ad18d8  views/dabih_spe.func.sdc
    1961c3d4c05cfc13480de82775242e12a9b20bfb13e031b61a2aa929a4320c1c  views/dabih_spe.shift.sdc

Release runs
------------

At 5f80295, the commit that records this run, on the same build (``signoff run ... --release``, each with its
own ``--out``, side by side, 13 min)::

    SIGNOFF PASS dabih_spe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  goals        9 of 10 items passed
    SIGNOFF FAIL dabih_spe_eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

Release 1.2 fails only its pending goal of at most 60 cells added (65), as in run 29.

Not checked
-----------

Release 1.2's files could be compared with run 29's only through the figures and the layout picture. The
partial-sum read check is not part of ``make signoff`` and was not run here; ``.ci/run`` on a fresh clone of
b83912c passed (exit 0, 10 min 46 s) before this build started.
