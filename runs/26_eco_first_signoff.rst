Run 26: first sign-off of the opcode 4 ECO, which failed
=======================================================

Date 2026-12-24. Release 1.1 was rebuilt from synthesis in the working tree at commit 2efd6b2 (``make signoff``;
the stages are release 1.1's and did not change), and the ECO of release 1.2 then ran on its final database
with the scripts of commit fb590e0: patch, placement and routing (``eco_patch``), repair on extracted wires
(``eco_repair``), fill, GDS and views. ``make eco_signoff SIGNOFF_ARGS="--record --out
build/signoff_eco1_record"`` judged the result. The machine was slower than that of run 25: the route took
1,914 s (1,132 s in run 25) and the timing ECO 1,593 s (827 s).

The ECO looked right by its own checks::

    round 1 on 32772 states: 10 nets changed, 60 cells
    patch: 10 nets changed, 60 cells
    cells added: 60, removed: 21
    points that differ from the new netlist after the patch: 0
    nets with new wires: 144
    before the repair: worst slack max -26.78, worst slack min 5.59, tns max -214.82
    [INFO RSZ-0051] Resized 5 instances: 2 up, 0 up match, 0 down, 3 VT
    (repair estimate after sizing: +6.127 ps)

Sign-off failed it::

    FAIL  gatesim      12 of 24 items passed
            fail final/test=mixed: ... status 0: shape C-1 = 0, B-1 = 0, expected 32 and 0
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.002658 ns (at least 0), u_east_port.packet_slot[6]_reg/QN to
                 u_west_port.skid_data[14]_reg/D; 2 of 13798 endpoints miss, by 0.003762 ns in all
    FAIL  equiv        5 of 6 items passed
            fail registers: 157 of 6561 registers' next states differ from the synthesised netlist:
                 u_west_port.blocks_minus_one[0]_reg, ...
    FAIL  rtl          5 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  goals        10 of 10 items passed   (cells_added 60, cells_removed 21, cells_moved 0, nets_rerouted 172)
    SIGNOFF FAIL dabih_spe_eco1 (not signed off): 23 passed

Power and IR could not run, as the workload fails on the final netlist. The project's own checks gave SCAN
PASS (8 chains), FOURSTATE FAIL (2 east beats after the tile, expected 3; a consequence of the lost shape
write) and check_layout PASS (port register skew in sign-off's report 45.6 ps). The figures that ``--record``
wrote to runs/signoff.csv were not kept, as they describe a layout that is wrong.

Cause of the function failure
-----------------------------

The patch search checks the patch on random register states, and these never reached a codebook or shape
beat at the head of an idle block: the state needs a configuration type, an exact opcode, no tile running and
no status packet anywhere in the east port's six slot stages at once. A SAT miter in yosys of the final netlist
against the new one, with the registers cut, found the state at once: ``u_west_port.u_codebook_gate.u_icg/ENA``
is 1 in the new netlist and 0 in the patched one, with a codebook beat (opcode 1) at the head, ``in_tile`` low,
the tile sequencer idle and no status packet in flight. The ENA and the next states of the shape, list total
and error bits all depend on that one decode, which gives the 157 registers.

The search now ends each round with that proof (eco/netlist_patch.py, ``formal_counterexample``), on every
register, clock-gate enable, macro pin and port that the patch reaches, and a counterexample joins the next
round's states. On the same database the search took five rounds, one of them from the proof, and ended with
the proof passing on 595 points::

    round 1 on 32772 states: 10 nets changed, 60 cells
    formal check on 594 points: counterexample
    round 4 on 32776 states: 12 nets changed, 66 cells
    formal check on 595 points: proved
    cells added: 66, removed: 22
    points that differ from the new netlist after the patch: 0

The correct patch has 66 cells, which misses the goal of at most 60 cells added. The proof was seen to fail
once, on the patch of this run (the counterexample above).

Cause of the setup failure
--------------------------

The repair stage sized the new cells on the extraction before it, with a 5 ps margin, and reported +6.1 ps; the
incremental route after the sizing changed the wires of the late select (the hold of a boundary beat, from the
east port's slot stages to the west port's skid data), and sign-off's own extraction read -2.7 ps. The repair
now keeps a 15 ps margin.

What was not done
-----------------

The rerun of the corrected ECO through repair, fill, views and sign-off was started after this record; its
result is in the README if it finished in this session. Release 1.2 has not been built from a clean checkout,
and ``signoff run --release`` has not been run on it.
