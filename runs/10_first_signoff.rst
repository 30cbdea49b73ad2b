Run 10: first whole sign-off run of the routed block
====================================================

``signoff run signoff/dabih_spe.toml --record`` on the database, GDS and netlist of run 09, both modes, SS, TT
and FF, 1,163 s. The verdict was SIGNOFF FAIL. Most checks failed only because their pending rows, written
before routing, no longer matched anything. Four checks had real misses, and ``signoff/pending`` now lists
exactly those. The figures went into ``runs/signoff.csv``.

From ``build/signoff/dabih_spe`` (the command's own lines)::

    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.021654 ns (at least 0), u_west_port.channels_minus_one[5]_reg/QN to
          u_entry_ram.u_bank_g0_b1/addr_in[7]; 32 of 13798 endpoints miss, by 0.223 ns in all
    OPEN  electrical   10 of 13 items passed
          fail slew/func/SS: 512 pins over; worst _089618_/A2 0.3675 ns (at most 0.32)
          fail port_buffers: 10 ports meet logic with no buffer or pad between: east_ready, rst_n, scan_out[0] ...
    OPEN  ir           1 of 2 items passed
          fail drop/VSS: 4.8349 % (at most 3), 33.8 mV at u_psum_ram.u_psum_g1_h1 (179.41, 40.32)
    OPEN  routing      5 of 6 items passed
          fail shorts: 6 shorts: VSS to the obstruction of u_entry_ram.u_bank_g0_b0 on M2 at 26.936 82.085 um ...
    PASS  drc (3 of 4, the fourth the stale row), 37792 markers in 15 rules that stock blocks break too
    figures: power_mw=82.527 setup_slack_ns=-0.021654 hold_slack_ns=0.002663 wire_length_um=5.7311e+05

==================  =================================  ====================================================
Check               Result                             Cause
==================  =================================  ====================================================
slack               setup -21.7 ps at SS in func       entry bank address path, repaired so far only on
                                                       global-route parasitics (+0.2 ps in run 08)
electrical          512 pins over 320 ps, 10 ports     slew repaired only on global-route parasitics;
                    without a buffer                   synthesis left east_ready, rst_n and the stitched
                                                       scan_out ports unbuffered
ir                  VSS 4.83%, VDD within 3%           the three east-edge VSS bumps reach no M9 strap
routing             6 VSS M2 rail shorts               rails on the row boundaries at macro bottom edges
                                                       overlap the macro obstruction (zero halo)
==================  =================================  ====================================================

Everything else passed on the routed layout: gate-level bench on the final netlist, equivalence with the
synthesized netlist, the match with the RTL (two compare points rest on 20,000 random cycles), structure,
crossings, placement, macros, grid, antennas (the kit has none), DRC on the command's sample of 55 windows,
LVS by tracing (the kit has no LVS deck), corners, parasitics, clocks, SDC, constraints, exceptions and the
goals (throughput 0.973, latency 9, spread 0). The flow's own extraction in the ECO stage read the same
setup slack (-21.65 ps), hold slack (+2.66 ps) and TNS (-223 ps) as sign-off.

The project's own checks ran on the same layout (logs under build/scan, build/fourstate, build/check_layout):

=========================================  =========================================================
Check                                      Result
=========================================  =========================================================
tests/scan/run.sh, final netlist           8 chains pass, 820 to 821 flip-flops, chain 7 inverted
tests/scan/test_bad_input.sh               swapped SI pair and a missing table entry both rejected
tests/fourstate/run.sh --control-only      pass at 1 and 4 reset cycles on the final netlist
scripts/check_layout.py, SPEF of the views SLVT 20.4%, utilization 52.6%, 2,304 slice registers inside,
                                           insertion 295 to 350 ps at SS, 213 to 261 at TT, 167 to 211 at FF
=========================================  =========================================================

The four-state bench first failed on the final netlist because it also checked scan_out, which on a netlist
with scan is the last register of a chain and has no reset. Only control outputs are required to be known after
reset, so ``+control_only`` now leaves scan_out out as it leaves out east_data. The full check still fails on the
netlist and stays listed in the README as a weakness.

Not done in this run: the timing ECO (``flow/eco.tcl``) that repairs setup, slew and the port buffers on
extracted parasitics, and the power grid change that the IR drop and the rail shorts call for.
