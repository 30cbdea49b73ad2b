# Dabih-SPE

Dabih-SPE is the sparse-weight decoder and INT8 multiply-accumulate engine of an edge vision NPU. It reads
run-length coded weights (a 4-bit run of zeros and a 4-bit codebook code per entry) and INT8 activations on a
128-bit west port, and returns 32-bit partial sums for four output pixels per beat on a 128-bit east port. Two
groups of four lanes each work through one output channel at a time, 32 multiply-accumulates a cycle, with the
activation window and lane registers placed in 32 bit slices. The block is implemented flat on ASAP7 at 941 ps
(1.0625 GHz) with eight SRAM macros.

![Routed layout, run 09, with M7 to M9 hidden](runs/images/final_09.png)

**Status: not signed off.** The full-size block is routed with no router marker, streamed to GDS, and its
hand-off views are written (run 09). The first whole sign-off run of that layout (run 10, `signoff run
signoff/dabih_spe.toml --record`) ended SIGNOFF FAIL. Apart from pending rows that were out of date, it found four
open items: setup at SS misses by 21.7 ps, 512 pins exceed the slew limit and 10 ports lack a buffer, VSS drops
4.83% against 3%, and six VSS rail shorts lie under macro edges. `signoff/pending` lists each with its cause. The
RTL is frozen (doc/plan.rst, RTL freeze), with the outline below.

## Targets and results

Layout figures are from the database of run 09 (route at commit e1eb0b6, finishing and views at 18d79f6) and the
sign-off run 10 on it. Bench figures come from the same sign-off run. The RTL has not changed since f74c763.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty, func | 941 ps, slack at least 0 | -21.7 ps, 32 of 13,798 endpoints, TNS -0.223 ns | run 10, slack | open |
| Setup in shift, hold in func and shift at SS and FF | slack at least 0 | all met, hold worst +2.7 ps | run 10, slack | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 512 pins over 320 ps at SS (worst 367.5 ps), capacitance met | run 10, electrical | open |
| A buffer at every switching port | every port | 10 ports without one (east_ready, rst_n, scan_out) | run 10, electrical | open |
| Clocks, port registers near the mean arrival, clock-pin slew at TT | sign-off's limits | met | run 10, clocks | met |
| Clock insertion and skew at register clock pins | report only | SS 295 to 350 ps (skew 55 ps), TT 213 to 261 ps, FF 167 to 211 ps | scripts/check_layout.py on run 09 | reported |
| Static IR drop | at most 3% per rail | VDD within 3%, VSS 4.83% (33.8 mV) at the east partial-sum macros | run 10, ir | open |
| Routing on M1 to M7, no marker, no open or short | none | 0 router markers, 573,109 um of wire, 6 VSS rail shorts under macro edges | run 09, run 10 routing | open |
| DRC, LVS, antennas | clean | pass (DRC on sign-off's sample of windows, stock classes not judged; LVS by tracing, the kit has no deck; the kit has no antenna rules) | run 10 | met |
| Equivalence, RTL match, structure, crossings | pass | pass (two compare points rest on random cycles) | run 10 | met |
| Bench on the final netlist | pass | pass | run 10, gatesim | met |
| Throughput on the workload | at least 0.95 of ideal | 4390 / 4512 = 0.973 | run 10, bench | met |
| Latency, last quad read to east beat | at most 12 cycles | 9 | run 10, bench | met |
| Latency spread over channels | 0 | 0 | run 10, bench | met |
| SLVT share | at most 32% of cells | 20.4% (12,639 of 61,836) | scripts/check_layout.py on run 09 | met |
| Slice registers inside their slices after routing | all 2,304 | all 2,304 inside | scripts/check_layout.py on run 09 | met |
| Scan shift through every chain | eight chains | all 8 pass, 820 or 821 flip-flops each | tests/scan/run.sh on the final netlist | met |
| Four-state reset, control outputs | none unknown | pass at a 1-cycle and a 4-cycle reset, RTL and final netlist | tests/fourstate/run.sh | met |
| Power on the workload | report | 82.5 mW (macros at 2.5 and 3 mW each, estimates) | run 10, power | reported |
| Cells | planned 50,000, limit 100,000 | 56,389 synthesized, 61,836 placed without taps and fill | run 10, size | within limit |
| Outline, utilization | 1.6:1, 47% at the start | die 202.176 x 126.360 um (25,547.0 um2), 47.0% at the floorplan, 52.6% routed | run 05, run 09 | fixed at RTL freeze |
| Testbench, coverage, mutants | pass, 90%, 85% and 70% | 7 runs pass, 100% lines and branches, 29/30 and 20/20 | run 10 | met |

What is open is listed in `signoff/pending` with its figure and cause. A timing ECO stage on the routed database
(`flow/eco.tcl`, `make eco`) repairs setup, slew and the port buffers. Its first run (run 11) added 1,078 cells and
reached +10.3 ps of estimated setup slack, but its reroute had not finished when the session ended, so these
figures are still those of run 10. The IR drop and the rail shorts need the power grid stage and every later stage again.

Known weaknesses:

- One mutant survives at the default seed: reading the partial-sum memory in a tile's first block, where the
  data is not used. It changes only power, so no port test can catch it.
- The four-state bench without `--control-only` fails on the final netlist: scan_out is unknown after reset,
  because the chains end on registers without reset, and east_data showed unknown bits with east_valid high on the
  synthesized netlist. Only the control outputs (west_ready, east_valid, east_type) are required to be known.
- Icarus Verilog 12 (in /usr/bin) cannot run the kit's clock-gate model; the benches need version 13, first on PATH.
- Hold at FF has only +2.7 ps of margin at sign-off.
- Detailed routing took 4.9 hours at 8 threads. Its first three passes took 2.5 hours, and the last 30 markers,
  where the window row clock trunks pass an M5 strap column, took another 1.5 hours (runs/09_detailed_route.rst).
- DRC ran on 55 of the die's 273 windows, as the sign-off command chooses by default.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog 13, KLayout and Python 3 with pytest. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`. It runs the reference model's tests, the four-state reset simulation and its
bad-input test, `signoff run --only lock,design,bench,coverage,mutants` (coverage at 90% of lines and branches is
judged there), the flow from synthesis through placement repair, `signoff run --early` on the placed database,
`scripts/check_floorplan.py`, and the layout check's tests on damaged copies of the placed database. A dry run of
`.ci/run` in a fresh clone at commit 8dccc31 passed in 15.8 minutes. The flow stops
on a constraint that matches nothing, an unconstrained endpoint, an illegal macro or a supply pin on no net
(`runs/06_flow_checks.rst`). `.ci/run` installs what it needs and calls it.

| Command | Result |
|---|---|
| `make synth` | `build/dabih_spe/synth/dabih_spe.v`, cell and timing reports |
| `make place` | floorplan, power grid, scan swap, slices, global placement, scan stitch, repair (`3_place.odb`) |
| `make cts`, `make grt` | clock tree with setup and hold repair, global routing with repair |
| `make route eco final gds views` | detailed routing, timing ECO, fill, GDS and hand-off views (LEF, netlist, SPEF, SDC, Liberty at SS, TT and FF) in `build/dabih_spe/views` |
| `make signoff` | everything above from a clean checkout, then `signoff run` and the project's own checks (scan shift, four-state reset, layout targets, each with its bad-input test) |
| `make ci` | the checks above |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |

A stage reruns only when the content of its inputs changes. `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dabih_spe` |
| `macros/` | simulation models of the entry RAM and the partial-sum register file |
| `model/` | Python reference model and case generator |
| `tb/`, `tests/` | top-level testbench, generated cases, model tests, four-state reset bench |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | Yosys and OpenROAD stage scripts, slice placement script and slice map |
| `scripts/` | floorplan and scan check, layout target check, clock report, IR feed points |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | plan, interface specification, design review |
| `runs/` | run table and records |
