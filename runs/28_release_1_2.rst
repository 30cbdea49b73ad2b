Run 28: clean-checkout build of releases 1.1 and 1.2, and their release runs
===========================================================================

Date 2026-12-24, on the machine of runs 26 and 27 (15 cores), in a clone of the repository beside the
working tree with an empty build folder (build/ a link to a new cache folder). The stages were pinned to 8
threads, as in the Makefile.

How it ran
----------

- ``make tools`` and ``make gds views macro_views`` in the clone at commit 9aef805: release 1.1 from synthesis
  to GDS and views (route 2,501 s, timing ECO 2,249 s; the global route alone took 1,531 s, as this machine is
  slower than run 25's).
- The clone was then fast-forwarded, only ever to commits that change ``eco/``, ``signoff/dabih_spe_eco1.toml``,
  ``signoff/pending`` and the documents, and ``make signoff`` was started again each time: it found release
  1.1's stages up to date (their inputs' content had not changed), ran the ECO's stages that the change
  reached, and then the sign-off. Attempts, each stopped by the fault named:

  ========  ==================================================================================
  Commit    Result
  ========  ==================================================================================
  44b848c   patch proved (92 cells), routed; stopped by hand: its repair could not close error
            bit 3's path (run 27)
  c56551a   repair with VT swaps; stopped by hand once run 27 showed a slew miss on a start net
  0949b59   repair_design on start nets that load the patch: RSZ-3006, the resizer will not
            buffer a net whose start loads are untouchable
  92c6e89   a buffer in front of the patch's loads on such a net: EST-0104, inconsistent
            parasitics once the netlist changed after the extraction was read
  7bc70f6   built; sign-off: setup/func/SS -10.6 ps (below)
  841d686   the swap stage on the routed patch's extraction: OpenSTA asserted (a stale path read
  e1bb07d   after a hold query or a replacement; three fixes of the stage's loop)
  4ef5079
  3562cb6   STA-0116: a twin's name matches one lib cell in each corner's Liberty
  bec79cb   built and signed off (below); the release runs used 6323333, which adds its recorded
            figures to runs/signoff.csv
  ========  ==================================================================================

Each of these runs was ``make eco_gds eco_views`` and ``signoff run`` by hand from 841d686 on; ``make signoff``
as a whole last ran at 7bc70f6, and was stopped there before its ECO part.

Release 1.1 rebuilt unchanged
-----------------------------

The clone's release 1.1 databases equal the working tree's rebuild (run 26) byte for byte; the GDS and the
SPEF differ only in their date stamps. Run 25's own checksums were not kept, so against run 25 the rebuild
is compared by its figures: the timing ECO stage gave SS setup +5.6 ps and FF hold +5.3 ps as in run 25, and
sign-off below gave +5.62 ps setup, +5.76 ps hold and 47.47 mW, as in run 25. SHA-256 of the clone's files
(the GDS by ``scripts/gds_digest.py``, which leaves out the BGNLIB and BGNSTR dates; the SPEF without its
``*DATE`` line)::

    b1db4c45553b2d8001a40cd538579539d07381e8f6bcdaddae058c615f67b28d  build/dabih_spe/6_final.odb
    24b0e5b7303a763628accb07f7698931c7463bea90175e087a11b2d1ce97aa83  build/dabih_spe/6_final.def
    4d665eb791dd054a0159dac822449d2de1010540545142dbc34bd0a394f540d6  build/dabih_spe/5_eco.odb
    4a18313ba759006b4e2e9035e1bfdb60ff748a76ea7c66a15648f2011120a05e  build/dabih_spe/5_route.odb
    dcd8b4e5889f6bf7f4cf6aaca19c0baeb38157f77b0bf894c0ff649772f02b90  build/dabih_spe/6_final.gds (no dates)
    a05e5e271a17ac3767d8a6c8955fe4531040935e5bd97ad49cd2408b5339217b  views/dabih_spe.spef (no *DATE line)
    341d0978b910dcd0d6f8bc059eb16b110f2e85f80fc2d928b0efe759eedce297  views/dabih_spe.v
    b18f827c42a867257273c9cb50bf50d30a6f7601d1dccf4c5df168fc7d0f8c49  views/dabih_spe.lef
    59c3866483e31302fae7832703b2618603e2af19ca6f81e3f1104b892cab80a5  views/dabih_spe_SS.lib
    b84bc77051eddf1760c1f91912d2e72575c9569eadab685f04d22fb707c270d6  views/dabih_spe_TT.lib
    7bf726af988b87de43178bf47bd86bc03c1f91b38286020ee7ce54df3a05e165  views/dabih_spe_FF.lib
    30d85d050ef526261bd4d6dba0a1cae4bf4a66068a24cd48c2ed2671e0ad18d8  views/dabih_spe.func.sdc
    1961c3d4c05cfc13480de82775242e12a9b20bfb13e031b61a2aa929a4320c1c  views/dabih_spe.shift.sdc

Release run of 1.1 (``signoff run signoff/dabih_spe.toml --release --out build/signoff_release_11``, at commit
0949b59, whose release 1.1 inputs are those of 1c868e7)::

    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  record       20 of 20 items passed
    figures: ... cell_area_um2=8668.7 wire_length_um=5.9093e+05 power_mw=47.472 period_ns=0.941
             setup_slack_ns=0.00562 hold_slack_ns=0.005757 ...
    SIGNOFF PASS dabih_spe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2 at 7bc70f6
----------------------

The patch stage gave the patch of run 27 again (92 cells, 52 removed, the proof on 7,634 points passed). From
``logs/eco_repair.log``::

    before the repair
    worst slack max -38.12
    worst slack min 5.58
    net _001546_: 1 patch loads behind eco1_isolate_0 (slew 377.0 ps)
    patch loads isolated on 1 start nets
    [INFO RSZ-0051] Resized 9 instances: 2 up, 0 up match, 0 down, 7 VT
    after sizing the patch
    worst slack max -31.92
    vt swaps of start cells: 31
    worst slack max 15.03
    repair cells: 10

The reroute after the repair ended with 0 violations. ``signoff run signoff/dabih_spe_eco1.toml --record --out
build/signoff_eco1_record`` on that layout::

    PASS  equiv, rtl, gatesim (24 of 24), bench (15 of 15), coverage, mutants (28 of 30), frozen (7 of 7)
    PASS  electrical   13 of 13 items passed   (worst slew 0.29 ns at SS, capacitance 17.0 fF)
    PASS  clocks       10 of 10 items passed   (port_skew/func/SS 0.045661 ns, at most 0.04705)
    PASS  ir, routing, drc, lvs, power (47.49 mW), sdc, constrained, exceptions, corners, parasitics
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.010634 ns (at least 0), u_east_port.packet_slot[6]_reg/QN to
                 u_west_port.skid_data[14]_reg/D; 6 of 13798 endpoints miss, by 0.04005 ns in all
    OPEN  goals        8 of 10 items passed
            fail cells_added: 94 (at most 60) [open: ...]
            fail cells_removed: 52 (at most 40) [open: ...]
    figures: ... setup_slack_ns=-0.010634 hold_slack_ns=0.005927 ... nets_rerouted 368, cells_moved 0
    SIGNOFF FAIL dabih_spe_eco1 (not signed off): 27 passed; failed: slack; open: goals

The rows that ``--record`` wrote to runs/signoff.csv were not kept, as the layout misses setup. The failing
path runs from the east port's slot stage through the late select (five patch cells) and six start cells to
the skid register, with release 1.1's hold buffer hold958 (105 ps) at its end; the repair had read +15.03 ps
on the extraction from before its own reroute, and the late select's first AND is an LVT AND2x4 after its
sizing. Sign-off read -10.6 ps.

Release 1.2 at bec79cb
----------------------

The swap stage (``eco_swap``, eco/swap.tcl) extracts the repaired database and swaps cells on paths under
10 ps of setup to their SLVT twins, leaving any cell with under 10 ps of hold. From ``logs/eco_swap.log``::

    before the swap
    worst slack max -10.63
    worst slack min 5.58
    vt swaps: 26
    after the swap
    worst slack max 15.05
    worst slack min 5.58

Its reading before the swap equals sign-off's (-10.6 ps). ``signoff run signoff/dabih_spe_eco1.toml --record
--out build/signoff_eco1_record``::

    PASS  slack        36 of 36 items passed   (setup/func/SS 0.015053 ns, u_psum_ram.u_psum_g1_h1/rdata_out[32]
                                                to ...gen_pixel[3].update_q[28]_reg/D; hold/func/FF 0.005927 ns)
    PASS  electrical   13 of 13 items passed   (worst slew 0.29 ns at SS, capacitance 16.9 fF)
    PASS  clocks       10 of 10 items passed   (port_skew/func/SS 0.045661 ns, at most 0.04705)
    PASS  equiv, rtl, gatesim, bench, coverage (100%), mutants (28 of 30), frozen (7 of 7), ir (VDD 1.17%,
          VSS 1.47%), routing, drc, lvs, power (47.49 mW), sdc, constrained, exceptions, corners, parasitics
    OPEN  goals        8 of 10 items passed    (cells_added 94, cells_removed 52; cells_moved 0, nets_rerouted 368)
    SIGNOFF OPEN dabih_spe_eco1 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt,
          levels, faults, record

The figures that it recorded are committed in 6323333. The project's checks on that layout, run by hand with
the commands of ``make eco_signoff``: SCAN PASS (8 chains) and its bad-input test PASS, FOURSTATE PASS at a
1-cycle and a 4-cycle reset (control outputs), check_layout PASS (7 of 7), layout tests 11 passed.

Release runs at 6323333
-----------------------

``signoff run signoff/dabih_spe.toml --release --out build/signoff_release_11b``::

    SIGNOFF PASS dabih_spe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/dabih_spe_eco1.toml --release --out build/signoff_release_eco1``::

    FAIL  goals        8 of 10 items passed
            fail cells_added: 94 (at most 60) [open: ...]
            fail cells_removed: 52 (at most 40) [open: ...]
    SIGNOFF FAIL dabih_spe_eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt,
          levels, faults

A release run allows nothing open, so the two pending goals fail it; every other check passed, the record
check among them against the figures of 6323333. Release 1.2 is therefore not signed off. Its layout is
final as far as the checks go, and the views and GDS of bec79cb are in ``build/eco1``.
