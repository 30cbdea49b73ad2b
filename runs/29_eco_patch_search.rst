Run 29: a smaller patch for release 1.2, and its clean-checkout build
=====================================================================

Date 2026-12-24 and 25, on the machine of runs 26 to 28 (15 cores). The patch searches ran in the working
tree; the build and sign-off of release 1.2 ran in the clone of run 28 (build/ a link to its own cache
folder), whose release 1.1 stages had been built from an empty folder at 9aef805 and were found up to date.
Stages pinned to 8 threads, as in the Makefile.

Why
---

Run 28 left release 1.2's two cell goals open: 94 cells added (at most 60) and 52 removed (at most 40). The
largest part of the patch was a copy of error bit 3's list count compare (28 cells, 28 more removed), although
bit 3's only change besides the clear is the block close, which the patch already gives its new function.

Cause found in the search
-------------------------

``Patch`` judges the old gates of each changed net with ``self.context``, the values that they compute in the
patched database. The context was made by evaluating the start netlist with the chosen nets held, but the
chosen nets' own new values were never written into it, so every gate behind a chosen net was judged with its
old inputs. Error bit 3's old gates read the block close through the chosen net ``_013584_``; judged with its
old value, keeping them and gating the register output with the clear looked wrong, and the search copied the
new cone. ``simulate_patch`` had the same fault. With the chosen nets' values written in, bit 3 takes the
register substitution (4 cells, its 28 gates stay).

Changes to the search (eco/netlist_patch.py, commit 5ed2995)
------------------------------------------------------------

- The context and ``simulate_patch`` carry the chosen nets' new values.
- Each changed net takes the cheapest of: the inverse of a net that the patch already drives; its old gates
  and one correcting cell, G(old, z) or a cell of two levels (old & (a & b) as AND3, old & (a | b) as OA21,
  old | a & b as AO21, up to four inputs), whose inputs are nets of the new cone or any reusable net of the
  start database; the register substitution; the late select; a copy of the new cone. The inputs of a
  two-level cell are found as a small cover problem on the states where the correction decides the output.
- A correction that rests on fewer than 16 states where it changes the value reads only nets of the new cone:
  with the database's 70,000 nets in reach, a few states match some net by chance.
- The late select is built only when a net needs it, and always as a copy beside its registers.

Attempts
--------

==========================  ========  =======  ===============================================================
Search                      Added     Removed  Result
==========================  ========  =======  ===============================================================
context fix only            67        n/r      proved; not routed further (2,245 s to a routed patch)
corrections, select built   62        33       proved; at placement -346 ps: the copy of the late select
inside the copy                                reused database nets across the die (start cells _054439_ and
                                               _060486_ on the path from packet_slot[6]); the placement
                                               repair inserted 14 buffers (77 cells) and ended at -63.5 ps.
                                               Stopped.
select always local         64        33       proved on 7,634 points in round 8 (one counterexample on the
(5ed2995)                                      way); -85.8 ps at placement, -0.01 ps after 6 VT swaps of patch
                                               cells, no buffer. Built and signed off below.
clear priority in the RTL   61        n/r      not committed (below)
==========================  ========  =======  ===============================================================

n/r: not recorded. The last attempt changed the patched RTL so that a clear wins over an error recorded in
the same cycle (``error_bits <= (error_bits | error_set) & ~{6{error_clear}}``; the interface specification
says such a cycle cannot occur), and let a correction that is its net's last gate read nets behind the late
select. Each error bit then took one AND2 with the clear's inverse (10 cells for the six bits instead of 15),
but round 6 of its search had 61 cells once the proof had rejected a one-cell correction of the tile end (the
test that both entry loaders are empty is an AND of 22 register bits, 10 cells). Still above 60 before the
repair's buffer, and a change of the RTL for a cycle that cannot occur, it was dropped; the RTL keeps an error
of that cycle set.

Patch of 5ed2995
----------------

From ``reports/patch.log``: 15 nets of the start database take a new driver. What the 64 cells are:

=============================================  =====  ========================================================
Part                                           Cells  How
=============================================  =====  ========================================================
head advance (pop) and boundary decode         39     copy of the new cone; 12 of the cells are the late
                                                      select (six status slots and the pending flag, whose
                                                      registers give only QN: six inverters)
clear of the six error bits                    15     register substitution (bits 2, 3, 4) or copy (0, 1, 5)
tile end (in_tile's next state)                10     copy: an AND of 22 register bits, the two entry loaders
                                                      empty
entry hand-over, block close, decode           3      one cell each, or the inverse of a changed net
inverters absorbed into complement masters     -3
=============================================  =====  ========================================================

The 33 removed gates are listed with their reasons under ``[frozen] except`` in
signoff/dabih_spe_eco1.toml: error bits (7), the three gates between error bit 3's register and its next
state (3), the opcode decode (5), the boundary decode (12), the entry hand-over (3), the tile end (2) and the
status request (1).

Clean-checkout build of 5ed2995
-------------------------------

``make signoff`` in the clone at 5ed2995 (``tools`` first; release 1.1's stages up to date). Stage times:
eco_patch 2,945 s, eco_repair 1,334 s, eco_swap 153 s, eco_final 33 s, eco_gds 16 s, views 5 minutes; eco_synth
was up to date (the patched RTL has not changed since run 28). From ``reports/patch.log``::

    round 0 on 32768 states: 12 nets changed, 52 cells
    ...
    round 7 on 33856 states: 15 nets changed, 56 cells
    formal check on 7634 points: counterexample
    round 7: the formal check found a state on which the patch fails, which joins the next round with 255 neighbours
    round 8 on 34112 states: 15 nets changed, 64 cells
    formal check on 7634 points: proved
    cells added: 64, removed: 33
    points that differ from the new netlist after the patch: 0
    cells added after repair: 64
    nets with new wires: 165

Rounds 0 to 6 failed on fresh random states at error bits 0 to 3, the west port's ready register and the
codebook and shape gate enables; the counterexample of round 7 took the tile end's one-cell correction, which
had matched a few states, and the tile end took its copy (10 cells). From ``logs/eco_patch.log``: worst slack
-85.80 ps at placement, 6 patch cells resized (VT), -0.01 ps after; the incremental route ended with 0
violations. From ``logs/eco_repair.log`` (on the patch's extraction)::

    worst slack max -45.71
    worst slack min 5.15
    net _001546_: 1 patch loads behind eco1_isolate_0 (slew 408.5 ps)
    [INFO RSZ-0051] Resized 5 instances: 2 up, 0 up match, 0 down, 3 VT
    worst slack max 5.93
    vt swaps of start cells: 33
    worst slack max 14.07
    repair cells: 5

The repair's reroute ended with 0 violations. From ``logs/eco_swap.log`` (on the repaired layout's
extraction)::

    worst slack max -14.06
    worst slack min 5.16
    vt swaps: 28
    worst slack max 14.08

Sign-off in the same ``make signoff``::

    SIGNOFF PASS dabih_spe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
        figures: ... setup_slack_ns=0.00562 hold_slack_ns=0.005757 power_mw=47.472 ...

    PASS  equiv, rtl, gatesim (24 of 24), bench (15 of 15), coverage (407 of 407 lines, 157 of 157 branches),
          mutants (28 of 30; survivors 14 and 26, as in run 28), frozen (7 of 7; 33 changes allowed by except)
    PASS  slack        36 of 36 items passed   (setup/func/SS 0.014079 ns, u_psum_ram.u_psum_g1_h1/rdata_out[32]
                                                to ...gen_pixel[3].update_q[28]_reg/D; hold/func/FF 0.00561 ns,
                                                ...activation_q[16]_reg/QN to u_east_port.beat_group[230]_reg/SI)
    PASS  electrical   13 of 13 items passed   (worst slew 0.2899 ns at SS, capacitance 16.37 fF)
    PASS  clocks       10 of 10 items passed   (port_skew/func/SS 0.045972 ns, at most 0.04705)
    PASS  ir (VDD 1.1707%, VSS 1.47%), routing (0 violations, 592,277 um), drc, lvs, power (47.486 mW), sdc,
          constrained, exceptions, corners, parasitics, placement, grid, crossings, macros, structure, design
    OPEN  goals        9 of 10 items passed
            fail cells_added: 65 (at most 60) [open: ...]
          (cells_removed 33, cells_moved 0, nets_rerouted 290; cells_resized 56)
    PASS  record       20 of 20 items passed
    SIGNOFF OPEN dabih_spe_eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt,
          levels, faults

The project's checks on both final databases, in the same run: SCAN PASS (8 chains, 820 or 821 flip-flops)
and SCAN BAD INPUT PASS, FOURSTATE PASS at a 1-cycle and a 4-cycle reset (control outputs), check_layout PASS
(7 of 7; release 1.2: SLVT 20.6%, 53.3% utilization, all 2,304 slice registers inside), layout tests 11
passed. ``make signoff`` ended with exit 0.

The layout picture of release 1.2's final database is runs/images/layout_29.png.

Figures recorded
----------------

``signoff run signoff/dabih_spe_eco1.toml --record --out build/signoff_eco1_record29`` in the clone on the same
layout: SIGNOFF OPEN (28 passed; open: goals; record not applicable), 18 figures written to runs/signoff.csv
(setup 0.014079 ns, hold 0.00561 ns, 47.4864 mW, 592,277 um of wire, cell area 8,671.7 um2), which replace run
28's rows of release 1.2.

Release runs at 0331b5b
-----------------------

In the clone, fast-forwarded from 5ed2995 to 0331b5b (which changes only runs/signoff.csv, signoff/pending and
documents; no stage input). ``signoff run signoff/dabih_spe.toml --release --out build/signoff_release_11_r29``::

    SIGNOFF PASS dabih_spe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/dabih_spe_eco1.toml --release --out build/signoff_release_eco1_r29``::

    FAIL  goals        9 of 10 items passed
            fail cells_added: 65 (at most 60) [open: ...]
    PASS  record       20 of 20 items passed
    SIGNOFF FAIL dabih_spe_eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt,
          levels, faults

A release run allows nothing open, so the pending goal fails it; every other check passed, the record check
among them against the figures recorded above. Release 1.2 is therefore not signed off; its views and GDS
are those of 5ed2995's build in ``build/eco1``.

Not done in this run: the hand-off views of release 1.2 were not compared with run 28's (the patch changed),
and CI was not run by hand on 5ed2995 or later.
