# Dabih-SPE

Dabih-SPE is the sparse-weight decoder and INT8 multiply-accumulate engine of an edge vision NPU. It reads
run-length coded weights (a 4-bit run of zeros and a 4-bit codebook code per entry) and INT8 activations on a
128-bit west port, and returns 32-bit partial sums for four output pixels per beat on a 128-bit east port. Two
groups of four lanes each work through one output channel at a time, 32 multiply-accumulates a cycle, with the
activation window and lane registers placed in 32 bit slices. The block is implemented flat on ASAP7 at 941 ps
(1.0625 GHz) with eight SRAM macros.

![Final database of release 1.2 (run 29): cells by threshold voltage, the eight SRAM macros named, the cells of the opcode 4 ECO in green; drawn by eco/picture.py in the final stage](runs/images/layout_29.png)

The routed picture of release 1.1 is runs/images/final_25.png.

**Status: release 1.1 is signed off (SIGNOFF PASS); release 1.2 is not.** Release 1.1's commit is 1c868e7,
tagged `v1.1` (run 25). Release 1.2, opcode 4 as an ECO on release 1.1's routed database, passes every check
of the `signoff` command but one goal: its patch adds 65 cells against at most 60, after five attempts
(runs 26, 27 and 29), so it is SIGNOFF OPEN and not signed off. The figures of both releases in this file
come from one `make signoff` of commit 5ed2995 in a clean checkout (run 29): release 1.1 SIGNOFF PASS (29
passed), release 1.2 SIGNOFF OPEN (29 passed, goals open), and the project's scan, four-state and layout
checks passed on both final databases. That checkout's release 1.1 stages had been built from an empty
folder at 9aef805 and were found up to date, as their inputs have not changed since (run 28 showed the
rebuild equal to the working tree's byte for byte). The RTL of release 1.1 is frozen (the plan, RTL freeze);
release 1.2's changes are the patch in `eco/`. Run 30 rebuilt both releases from an empty build folder on a
replaced machine at b83912c (`make signoff`, exit 0, 2 h 18 min) and gave the same verdicts and figures;
release 1.1's files matched run 28's checksums, all but the func constraints view, whose four macro derate
lines came out in another order (runs/30_rebuild.rst).

## Releases

| Release | Commit | Run | Verdict | What changed |
|---|---|---|---|---|
| 1.2 (open) | 0331b5b (layout of 5ed2995); rebuilt at 5f80295 | 29, 30 | SIGNOFF OPEN, 29 passed, goal cells_added 65 (at most 60) open; `--release`: SIGNOFF FAIL, 29 passed, failed only goals (runs 29 and 30) | opcode 4 clears the sticky error bits at a tile boundary, and the boundary fixes E1 to E3 of the design review; a patch of 64 cells and one repair buffer on release 1.1's routed database |
| 1.1 | 1c868e7 (`v1.1`); again at 0949b59, 6323333, 0331b5b and 5f80295 | 25, 28, 29, 30 | SIGNOFF PASS, `--release`, 29 passed | the timing ECO adds delay cells where the extraction reads hold under 5 ps after the repair (run 24): FF hold +5.8 ps, was +0.9 |
| 1.0 | 40db60f (`v1.0`) | 23 | SIGNOFF PASS, `--release`, 29 passed | first release |

Signed off at 1c868e7: the flat block at 941 ps in the `func` and `shift` modes at SS, TT and FF, with every
check of the `signoff` command passed or not applicable (frozen, antenna, rebuilt, levels and faults have nothing
to judge in this design), and the project's own scan shift, four-state reset (control outputs) and layout target
checks passed in that run. The partial-sum read check, which is not part of `make signoff`, passed in `make ci`.
Run 28 rebuilt release 1.1 from a clean checkout: its final database, DEF, timing ECO database and every view
but the parasitics came out byte for byte equal to the working tree's rebuild; the GDS and the SPEF differ only
in their date stamps (their checksums with the dates taken out are equal; runs/28_release_1_2.rst lists them).
Run 25's own checksums were not kept, so the comparison with run 25 rests on its figures, which run 28 gave
again (setup +5.6 ps, FF hold +5.8 ps, 47.5 mW).

Release 1.2 (an ECO on release 1.1's routed database, `signoff/dabih_spe_eco1.toml`) is not signed off. The
clean-checkout `make signoff` of 5ed2995 (run 29) gives SIGNOFF OPEN: 29 checks pass and only the goals are
open. Its function passes every check: equivalence with the patched RTL's netlist and the RTL match, the
gate-level bench (24 of 24, with the clear and boundary runs), bench, coverage (100% of lines and branches)
and mutants (28 of 30). Frozen (no start cell moved, the 33 removed gates listed), setup (+14.1 ps at SS),
hold (+5.6 ps at FF), electrical (worst slew 290 ps of 320), clocks (port register skew 46.0 ps of 47.05),
IR (VDD 1.17%, VSS 1.47%), routing, DRC, LVS and power (47.49 mW) pass, and so do the project's scan shift,
four-state reset and layout checks on its final database. Of the ECO's own goals, cells removed (33, at most
40), start cells moved (0) and nets rerouted (290, at most 400) are met; cells added stays open at 65 against
at most 60 after five attempts (signoff/pending): the patch has 64 cells, and the repair put one buffer in
front of the patch's load on error_bits[4]'s QN. `signoff run --release`, which allows nothing open, gave SIGNOFF FAIL on 0331b5b,
the commit that records these figures (29 passed; failed: goals, the cells added alone).

The patch search of run 29 judges the old gates of a changed net with the patched values ahead of them (up to
run 28 it judged them with their old inputs, and so copied error bit 3's list count compare, 28 cells), and
lets a changed net keep its old gates behind one correcting cell. The patch fell from 92 cells to 64 and its
removals from 52 to 33. What remains is a copy of the head-advance decode (39 cells, of which 12 are the late
select over six status slots whose registers give only QN), the clear of six error bits (15) and the tile
end's test that both entry loaders are empty (10, an AND of 22 register bits). A fifth attempt, which gave
the clear priority over an error in the same cycle in the RTL (a cycle that cannot occur), reached 61 cells
and was not taken. runs/27_eco_full_proof.rst, runs/28_release_1_2.rst and runs/29_eco_patch_search.rst give
the patches, the proofs, the repairs and what failed on the way.

`signoff/pending` holds the open row of release 1.2 (cells added) and none of release 1.1.

`make signoff` (or `make views` after the layout stages) puts release 1.1's hand-off views in
`build/dabih_spe/views`: the abstract `dabih_spe.lef`, the netlist `dabih_spe.v`, the parasitics
`dabih_spe.spef`, the timing models `dabih_spe_SS.lib`, `dabih_spe_TT.lib` and `dabih_spe_FF.lib`, and the
constraints `dabih_spe.func.sdc` and `dabih_spe.shift.sdc`. The GDS is `build/dabih_spe/6_final.gds`, and the
scan order is `build/dabih_spe/reports/scan_chains.tsv`. Release 1.2's views have the same names in
`build/eco1/views`, its GDS is `build/eco1/8_final.gds` and its scan order (release 1.1's) is
`build/eco1/reports/scan_chains.tsv`. doc/integration.rst describes the views and how the block is placed on
the chip. The weaknesses below hold for both releases unless they name one.

## Targets and results

Layout and bench figures are sign-off's own from the release run of 1.1 (run 25), and the project's scripts on the
same database. The RTL has not changed since f74c763.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty, func | 941 ps, slack at least 0 | +5.6 ps | run 25, slack | met |
| Setup in shift, hold in func and shift at SS, TT and FF | slack at least 0 | shift setup +1,836 ps; hold worst +5.8 ps at FF | run 25, slack | met |
| Slew, capacitance, fanout | Liberty and SDC limits | worst slew 289.8 ps at SS (limit 320), capacitance 16.6 of 23.0 fF | run 25, electrical | met |
| A buffer at every switching port | every port | every port | run 25, electrical | met |
| Clocks, port registers near the mean arrival, clock-pin slew at TT | sign-off's limits | port register skew 45.9 ps (limit 47.05), clock slew 22.4 ps (limit 60) | run 25, clocks | met |
| Clock insertion and skew at register clock pins | report only | SS 310 to 393 ps (skew 83 ps), TT 223 to 297 ps, FF 176 to 243 ps | scripts/check_layout.py, run 25 | reported |
| Static IR drop under the assumed bump array | at most 3% per rail | VDD 1.17%, VSS 1.47% | run 25, ir | met |
| Routing on M1 to M7, no marker, no open or short | none | 0 router markers, 0 opens, 0 shorts, 590.9 mm of wire | run 25, routing | met |
| DRC, LVS, antennas | clean | pass (DRC on sign-off's sample of windows, stock classes not judged; LVS by tracing, the kit has no deck; the kit has no antenna rules) | run 25 | met |
| Equivalence, RTL match, structure, crossings | pass | pass (two compare points rest on random cycles) | run 25 | met |
| Bench on the final netlist | pass | pass, 10 runs | run 25, gatesim | met |
| Throughput on the workload | at least 0.95 of ideal | 4390 / 4512 = 0.973 | run 25, bench | met |
| Latency, last quad read to east beat | at most 12 cycles | 9 | run 25, bench | met |
| Latency spread over channels | 0 | 0 | run 25, bench | met |
| SLVT share | at most 32% of cells | 20.5% (12,950 of 63,091) | scripts/check_layout.py, run 25 | met |
| Slice registers inside their slices after routing | all 2,304 | all 2,304 inside | scripts/check_layout.py, run 25 | met |
| Scan shift through every chain | eight chains | all 8 pass, 820 or 821 flip-flops each | tests/scan/run.sh, run 25 netlist | met |
| Four-state reset, control outputs | none unknown | pass at a 1-cycle and a 4-cycle reset, RTL and final netlist | tests/fourstate/run.sh, run 25 netlist | met |
| Power on the workload | report | 47.5 mW, of which 22.1 mW macros at 2.5 and 3 mW each (estimates) | run 25, power | reported |
| Cells | planned 50,000, limit 100,000 | 56,389 synthesized, 63,091 placed without taps and fill | run 25, size | within limit |
| Outline, utilization | die area at most 25,547.0 um2, aspect 1.59 to 1.61 | die 202.176 x 126.360 um (25,547.0 um2, 1.600), 47.0% at the floorplan, 53.3% routed | run 25, goals | met |
| Testbench, coverage, mutants | pass, 90%, 85% and 70% | 10 runs pass, 100% lines and branches, 29/30 and 20/20 | run 25 | met |
| `make signoff` run time from a clean checkout | about 4 hours | both releases in 2 h 18 min from an empty build folder (run 30); release 1.1 alone 71 min (run 25) | runs 25, 30 | met |

Release 1.2 beside release 1.1, from sign-off's runs in the clean-checkout `make signoff` of 5ed2995 (run 29):

| Target | Limit | Release 1.1 (runs 25, 28, 29) | Release 1.2 (run 29) | State of 1.2 |
|---|---|---|---|---|
| Setup at SS, func | slack at least 0 | +5.6 ps | +14.1 ps (-14.1 ps before the swap stage) | met |
| Hold, worst of SS, TT, FF | slack at least 0 | +5.8 ps at FF | +5.6 ps at FF, +11.6 ps at SS | met |
| Slew, capacitance | Liberty limits | 289.8 ps, 16.6 fF | 290 ps, 16.4 fF | met |
| Port register skew | at most 47.05 ps | 45.9 ps | 46.0 ps | met |
| IR drop | at most 3% | VDD 1.17%, VSS 1.47% | VDD 1.17%, VSS 1.47% | met |
| Routing, DRC, LVS | clean | clean | clean (0 router markers, 592.3 mm of wire) | met |
| Equivalence, RTL match, gate-level bench | pass | pass | pass (patched RTL; clear and boundary runs included) | met |
| Bench, coverage, mutants | pass, 90%, 85% | 10 runs, 100%, 29/30 | 12 runs, 100% lines and branches, 28/30 | met |
| Throughput, latency, spread | 0.95, 12, 0 | 0.973, 9, 0 | 0.973, 9, 0 | met |
| Power on the workload | report | 47.5 mW | 47.5 mW | reported |
| ECO cells added | at most 60 | n/a | 65 (64 in the patch, 1 buffer of the repair) | open (pending) |
| ECO cells removed | at most 40 | n/a | 33 | met |
| ECO start cells moved | 0 | n/a | 0 (56 start cells resized in place, the VT swaps of the repair and swap stages) | met |
| ECO nets rerouted | at most 400 | n/a | 290 | met |
| Frozen ports, pins, pin order, outline, placement, clock tree | no change | n/a | no change | met |

How the open items of run 10 were closed is in runs 12 to 19: the top power grid is laid out against the bump
array, with M5 straps over the macros (run 12); the flow estimates wires with layer capacitance fitted to
extraction and repairs with the margins derived in the plan (run 13); the detailed route takes 33 minutes
instead of 4.9 hours (run 16); and the timing ECO changes 210 cells on extracted parasitics (runs 17 to 19 and
24).

Known weaknesses:

- Hold at FF has +5.8 ps of margin beyond the 8 ps of hold uncertainty (run 25), and the worst hold at a macro
  pin (+5.9 ps, partial-sum macro g1_h1) rests on its typical-only timing view. Release 1.0 had +0.9 ps.
- One mutant survives sign-off's mutation run: reading the partial-sum memory in a tile's first block, where the
  data is not used. No port shows it. The rule is in the interface specification, and tests/psum_read checks it
  on the RTL with a checker bound into each partial-sum macro (it fails on that mutation). With the same checker
  in the bench file, sign-off's mutation run caught mutant 14, but its design check failed (bench/inside: the
  bench reaches inside the design), so the checker stays outside the sign-off bench. Sign-off's rule that sets
  aside unused reads did not settle this mutant on the full design.
- The four-state bench without `--control-only` fails on the netlists: scan_out is unknown after reset, and
  east_data shows unknown bits that are X pessimism of the synthesized accumulators (runs/14_fourstate_netlist.rst).
  Only the control outputs are required to be known.
- The timing ECO changed 210 cells, more than the tens that were aimed at, because its slew repair now runs on the
  global-route estimate with a 10% margin (run 19). Its second hold step reads an extraction that is out of date
  for the nets that the slew repair split (run 24), so it can add a delay cell that is not needed.
- A placement density of 0.56 gave 11.5 ps more setup slack at global routing than the 0.62 used (run 15); it was
  not routed.
- Release 1.2's patch is larger than its goal: 65 cells added (at most 60) after five attempts (runs 26, 27
  and 29). The copy of the head-advance decode (39 cells) carries the late select, whose six status-slot
  registers give only QN (six inverters), and the tile end's test that both entry loaders are empty is an AND
  of 22 register bits (10 cells). The patch search corrects one net at a time, cheapest first; it does not
  optimise the cells that several changed nets share.
- Release 1.2's repair swapped 33 start cells in place to their SLVT twins on paths that the patch
  lengthens, and put one buffer in front of the patch's load on error_bits[4]'s QN; the swap stage then
  swapped 28 more cells, patch or start, on the late select's paths (run 29). The swaps keep every place and
  wire.
- A correction of run 29's search that reads a net of the start database far from its loads lengthens wires;
  the first search of run 29, which also built the late select from such nets, read -346 ps at placement.
  The late select is now always copied beside its registers, and the built patch read -0.01 ps at placement.
- The patch search proves its patch itself (an ABC miter of the cut netlists, eco/netlist_patch.py). That proof
  was seen to fail on the 66-cell patch and to pass on release 1.1 against its own netlist; sign-off's
  equivalence check is the one that counts, and it passed on release 1.2 (runs 28 and 29).
- E4 of the design review (a sum beat loaded 10 cycles late when two entry beats of group 0 come directly ahead
  of a C = 1 tile's 16th activation beat) holds for both releases; the interface states it.
- Icarus Verilog 12 (in /usr/bin) cannot run the kit's clock-gate model; the benches need version 13, first on PATH.
- DRC ran on 55 of the die's 273 windows, as the sign-off command chooses by default.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD with its
Python, Verilator, Icarus Verilog 13 (`iverilog` and `vvp`), GNU patch, KLayout's Python module in `$PYTHON_EXE`
and Python 3 with pytest. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `make signoff` runs
`scripts/check_tools.sh` first and stops within seconds if one of them is missing. On a machine that lacks
pytest, `python3 -m pip install pytest` adds it, and `apt-get install patch` adds GNU patch; the other tools
come with the EDA installation, and `$PYTHON_EXE` must name a Python that can `import klayout.db`.

The test command is `make ci`. It runs the reference model's tests, the four-state reset simulation and its
bad-input test, the partial-sum read check and its bad-input test, `signoff run --only
lock,design,bench,coverage,mutants` (coverage at 90% of lines and branches is judged there), the flow from
synthesis through placement repair, `signoff run --early` on the placed database, `scripts/check_floorplan.py`,
and the layout check's tests on damaged copies of the placed database, and then the function checks of release
1.2 (`make eco_ci`): the patched model's tests, the four-state reset and partial-sum read checks on the patched
RTL, and `signoff run signoff/dabih_spe_eco1.toml --only lock,design,bench,coverage,mutants`. `.ci/run` in a
fresh clone of fb590e0 with an empty HOME passed in 19 minutes 4 seconds, and the CI of 6bb782a (the last
commit of run 28) passed in 960 s. Run 29 changes the ECO's patch search, which CI does not run, and
signoff/dabih_spe_eco1.toml and signoff/pending, which CI's sign-off run reads; release 1.2's clean build ran
bench, coverage and mutants with them (run 29). The flow stops
on a constraint that matches nothing, an unconstrained endpoint, an illegal macro or a supply pin on no net
(`runs/06_flow_checks.rst`). `.ci/run` installs what it needs and calls it.

| Command | Result |
|---|---|
| `make synth` | `build/dabih_spe/synth/dabih_spe.v`, cell and timing reports |
| `make place` | floorplan, power grid, scan swap, slices, global placement, scan stitch, repair (`3_place.odb`) |
| `make cts`, `make grt` | clock tree with setup and hold repair, global routing with repair |
| `make route eco final gds views` | detailed routing, timing ECO, fill, GDS and hand-off views (LEF, netlist, SPEF, SDC of each mode, Liberty at SS, TT and FF) in `build/dabih_spe/views` |
| `make eco_source eco_synth` | release 1.2: `eco/release_1_2.patch` applied to a copy of the RTL, model, bench and cases in `build/eco1/source`, and its synthesis |
| `make eco_patch eco_repair eco_swap eco_final eco_gds eco_views` | release 1.2's ECO on release 1.1's final database: the patch of gates, proved on every point, placed and routed incrementally (`7_patch.odb`), its timing repair on extracted wires (`7_repair.odb`), a VT swap on the routed patch's extraction (`7_swap.odb`), fill (`8_final.odb`, with the picture `reports/layout.png`), GDS and views in `build/eco1/views` |
| `make signoff` | a check of the tools, then everything above from a clean checkout (both releases), then `signoff run` on `signoff/dabih_spe.toml` and `signoff/dabih_spe_eco1.toml` and the project's own checks on both final databases (scan shift, four-state reset, layout targets, each with its bad-input test) |
| `make ci` | the checks above |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |
| `make eco_source`, then `python3 build/eco1/source/model/make_cases.py --out tests/cases/eco1` | regenerates release 1.2's cases with the patched model |

A stage reruns only when the content of its inputs changes. `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dabih_spe` |
| `macros/` | simulation models of the entry RAM and the partial-sum register file |
| `model/` | Python reference model and case generator |
| `tb/`, `tests/` | top-level testbench, generated cases (release 1.2's in `tests/cases/eco1`), model tests (release 1.2's in `tests/eco1`), four-state reset bench, partial-sum read check, scan shift |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | Yosys and OpenROAD stage scripts, slice placement script and slice map |
| `scripts/` | floorplan and scan check, layout target check, clock report, IR feed points and estimate, parasitic correlation, GDS digest without date stamps |
| `eco/` | release 1.2: the patch of the RTL, model and bench, the stages of the ECO and its scripts (patch search, repair, picture) |
| `signoff/` | sign-off configurations of releases 1.1 and 1.2, locked limits, open items |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table and records |
