Run 27: the opcode 4 ECO, proved on every point
===============================================

Date 2026-12-24, on the machine of run 26, in the working tree; release 1.1's stages were not remade (their
inputs did not change since run 26). What ran: sign-off of the ECO that the scripts of commit 9aef805 made
(``make eco_signoff SIGNOFF_ARGS="--record --out build/signoff_eco1_record"``, started at the end of run 26 and
read here), the patch search of commit 44b848c (``eco_patch``), the repair of commit c56551a with fill, GDS
and views, and ``make eco_signoff SIGNOFF_ARGS="--out build/signoff_eco1_dev"`` on that layout.

Sign-off of the 66-cell patch (scripts of 9aef805)
--------------------------------------------------

The patch that the search had proved on the 595 points that it reaches failed sign-off, although it
passed timing::

    FAIL  gatesim      22 of 24 items passed
            fail final/test=clear: ... status 1: error bits 100000, expected at least 000000 and at most 000000
            fail final/test=boundary: ... status 1: error bits 000001, expected at least 000000 and at most 000000
    FAIL  equiv        5 of 6 items passed
            registers: 4 of 6561 registers' next states differ from the synthesised netlist:
            u_west_port.error_bits[0]_reg, u_west_port.error_bits[3]_reg, u_west_port.error_bits[4]_reg,
            u_west_port.error_bits[5]_reg
    FAIL  rtl          5 of 6 items passed    (the same four registers)
    FAIL  goals        9 of 10 items passed   (cells_added 66, at most 60)
    PASS  slack        36 of 36 items passed  (setup/func/SS +0.002029 ns, u_east_port.packet_slot[6]_reg/QN to
                                               u_west_port.skid_data[14]_reg/D; hold/func/FF +0.00597 ns)
    SIGNOFF FAIL dabih_spe_eco1 (not signed off): 25 passed; failed: gatesim, equiv, rtl, goals

Frozen, routing, DRC, LVS, IR (VSS 1.47%), power (47.49 mW), clocks (port register skew 45.6 ps) and
electrical passed. The project's checks on that layout: SCAN PASS (8 chains), FOURSTATE PASS at a 1-cycle and a
4-cycle reset, check_layout PASS (7 of 7) and the layout tests (11 passed). The figures that ``--record`` wrote
were not kept.

Cause
-----

The clear of error bits 0, 3, 4 and 5 is their only change: it needs opcode 4 at the head at a boundary, the
previous tile idle and no status packet in the east port's slot stages. No random state reached it, so those
registers never showed as failing, no chosen net reached them, and the proof, which covered only the points
that the patch reaches, did not look at them. (Bits 1 and 2 change on common states too, since opcode 4 no
longer sets bit 1, and the search had fixed them.)

Two faults of the search's own model came out while this was traced:

- The partial-sum macros' read data is a Liberty bus, which the cell reader skipped, so the simulation took
  those nets as undriven and read them as zero in both netlists. Macro outputs are now free inputs of the
  simulation and the proof, as register outputs are.
- A yosys miter built with ``-ignore_gold_x`` is folded to a constant by ``opt -fast``: on a two-gate case
  (OA211 against AND3) the AIG's output was 0. The whole-design miter is therefore built without that option;
  no X source is left once every macro and register output is an input.

The search now ends each round with a proof on every register, clock-gate enable, macro pin and port (7,634
points; the scan outputs are left out, as sign-off leaves them): yosys writes the miter of the patched and the
new netlist, cut at registers and macros, as an AIG, and ABC's ``iprove`` decides it. Seen with a scratch
script that calls ``formal_counterexample`` with an empty patch (not committed):

- on the final database of the 66-cell ECO against the patched netlist: a counterexample in 134 s, and the
  simulation of that state on both netlists differs at ``u_west_port.error_bits[0]_reg`` only;
- on release 1.1's final database against its own synthesised netlist: proved, 7,634 points, 132 s.

The patch of commit 44b848c
---------------------------

Other changes of the search: a state that fails a fresh random set, or the proof's counterexample, joins the
next round with neighbours (63, or 255 for the proof) that have one in 64 of their free variables flipped; a
buffer of the new netlist is not copied; a copied gate whose only load is an inverter of the patch takes its
complement master; and before a net takes a copy of the new cone, one gate G(old net, z) at the net, or one
gate at a register output in front of the old gates near the net (error_bits <= error_bits & ~clear | set),
is tried. From ``build/eco1/reports/patch.log``::

    start database: 63099 cells, new netlist: 56517 cells
    failing points: 594
    round 0 on 32768 states: 12 nets changed, 89 cells
    round 0: the patch fails on fresh states at D u_west_port.west_ready_reg net _030856_; 5 of them join ...
    round 1 on 33088 states: 12 nets changed, 86 cells
    round 2 on 33152 states: 13 nets changed, 88 cells
    round 3 on 33216 states: 13 nets changed, 88 cells
    round 4 on 33280 states: 13 nets changed, 88 cells
    round 5 on 33344 states: 15 nets changed, 92 cells
    formal check on 7634 points: proved
    net _013608_: 27 new cells          (the late select, 12 cells, and the boundary decode)
    net _007962_: register u_west_port.error_bits[4]_reg passes a OR2x2_ASAP7_75t_R before its old gates
    net _007963_: 28 new cells          (error bit 3 and its list count compare)
    net _007964_: register u_west_port.error_bits[2]_reg passes a OR2x2_ASAP7_75t_R before its old gates
    net _008964_: 10 new cells
    cells added: 92, removed: 52
    points that differ from the new netlist after the patch: 0
    nets with new wires: 227

Each round took about three and a half minutes, the proof about two. The incremental detailed route of the
patch ended with 0 violations after 17 min 8 s on 8 threads.

The cell goals are missed
-------------------------

The goals are at most 60 cells added and at most 40 removed. Three attempts, each with another method:

=======  ==========================================================  =====  =======  ===================
Attempt  Method                                                      Added  Removed  Function
=======  ==========================================================  =====  =======  ===================
1        greedy net choice on random states, copies of new cones      60     21       lost the codebook and
         (run 26, fb590e0)                                                            shape writes
2        as 1, with a proof on the points that the patch reaches      66     22       lost the clear of
         (9aef805)                                                                    error bits 0, 3, 4, 5
3        as 2, proof on every point, no copied buffers, inverters     92     52       proved on every point
         folded into complements, one-gate corrections at the net
         and at register outputs (44b848c)
=======  ==========================================================  =====  =======  ===================

Only the third is correct. Its size has two causes. Error bit 3's next state changes through its list count
compare as well as through the clear: the compare reads the block close (an activation beat taken at a block's
first beat), which the boundary hold changes, and the database has no net with the new compare's function, so
the compare is copied (28 cells) and the old one (28 gates) is removed. A patch that gave the database's block
close net the new function, with the clear as one gate at the register, would need a few cells there instead;
the search does not find it, since changing that net alone breaks points that other choices had fixed. The
late select is built beside its east port registers, which give only QN, so it takes six inverters. Both goals
stay pending (signoff/pending) with these figures.

Repair (scripts of c56551a)
---------------------------

The copied compare lengthens error bit 3's path, whose register is clocked 52 ps before the launching
``list_total`` register. From ``logs/eco_repair.log``::

    before the repair
    worst slack max -38.12
    worst slack min 5.58
    tns max -353.29
    [INFO RSZ-0051] Resized 12 instances: 5 up, 0 up match, 0 down, 7 VT
    after sizing the patch
    worst slack max -31.92
    vt swaps of start cells: 36
    worst slack max 15.03

The repair may size only the patch's cells, so it stopped 32 ps short. Start cells on the paths that still
missed 15 ps then took their SLVT twin (eco/repair.tcl): the twin has the same footprint and pins, so nothing
moves, no wire changes, and the frozen placement holds.

Sign-off of the layout of c56551a
---------------------------------

``make eco_signoff SIGNOFF_ARGS="--out build/signoff_eco1_dev"``::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed     (setup_slack_ns 0.013144, hold_slack_ns 0.005937)
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 4 pins over; worst eco1_cell_45/A 0.3771 ns (at most 0.32), _060690_/A1 0.3644 ns
    PASS  routing, ir, drc, lvs, power, clocks, sdc, constrained, exceptions, corners, parasitics
    OPEN  goals        8 of 10 items passed      (cells_added 93, cells_removed 52: pending)
    ERROR record       runs/signoff.csv has no row for dabih_spe_eco1: run once with --record, and commit it
    SIGNOFF FAIL dabih_spe_eco1 (not signed off): 27 passed; failed: electrical, record; open: goals

The function is right now: equivalence, the RTL match and the gate-level bench pass, with the clear and
boundary runs. The slew miss is on ``u_west_port.error_bits[4]_reg/QN``: the register (SDFHx1) drives the
patch's OR2 in front of that bit's old gates over a long wire, and the repair could not buffer a start net.
Commit 0949b59 lets the repair buffer a start net that loads a patch cell (``repair_design`` before the setup
repair), with every start cell still untouched. That layout was built and signed off from the release
checkout (run 28), not again in the working tree. The project's checks on the layout of c56551a: SCAN PASS
(8 chains) and its bad-input test passed.
