# Dabih-SPE

Dabih-SPE is the sparse-weight decoder and INT8 multiply-accumulate engine of an edge vision NPU. It reads
run-length coded weights (a 4-bit run of zeros and a 4-bit codebook code per entry) and INT8 activations on a
128-bit west port, and returns 32-bit partial sums for four output pixels per beat on a 128-bit east port. Two
groups of four lanes each work through one output channel at a time, 32 multiply-accumulates a cycle, with the
activation window and lane registers placed in 32 bit slices. The block is implemented flat on ASAP7 at 941 ps
(1.0625 GHz) with eight SRAM macros.

![Placed layout, run 05](runs/images/place_05.png)

**Status: not signed off.** The full-size RTL passes its testbench with coverage and mutants. The flow places it
at 941 ps with WNS -6.6 ps at SS, and after the clock tree and hold repair setup is -0.9 ps at SS and hold +10.0 ps
at FF (run 07). Routing, GDS and the full sign-off run are not done yet.

## Targets and results

Figures are from commit f74c763 unless a row names another. Bench figures come from the sign-off bench check,
layout figures from run 05 (`runs/04_05_entry_bank_enable.rst`) and run 07 (`runs/07_clock_tree.rst`). The RTL
has not changed since f74c763.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Clock at SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | 941 ps | WNS -6.6 ps, TNS -24.7 ps after placement repair, no clock tree | run 05 | open until routed |
| Placed WNS before the clock tree | -47 ps or better | -6.6 ps | run 05 | met |
| Clock tree | built, with the clock gates | 62 gates kept, 1,595 tree cells, insertion 261 to 367 ps at SS | run 07 (bc8cb5a) | built, not signed off |
| Setup after the clock tree, placement parasitics | 0 ps | -0.9 ps at SS | run 07 (bc8cb5a) | open until routed |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | +21.9 ps at SS, +10.0 ps at FF, 2,603 hold buffers, placement parasitics | run 07 (bc8cb5a) | open until routed |
| Throughput on the workload | at least 0.95 of ideal | 4390 / 4512 = 0.973 | bench, test=workload | met |
| Latency, last quad read to east beat | at most 12 cycles | 9 | bench, test=workload | met |
| Latency spread over channels | 0 | 0 (49 uncontended channels) | bench, test=workload | met |
| SLVT share | at most 32% of cells | 20.9% placed, 21.0% synthesized | run 05 | met at placement |
| Cells | planned 50,000, limit 100,000 | 56,397 synthesized (51,050 without buffers), 57,184 placed | run 05 | within limit |
| Starting utilization, outline | 47%, 1.6:1 | 47.0%, core 195.3 x 122.0 um, die 202.2 x 126.4 um | run 05 | met |
| Macro pin sides and keep-outs | 6 um, no pin side facing a macro | 6.48 um, none facing | run 05, check_floorplan | met |
| Slice registers inside their slices after routing | all 2,304 | all 2,304 inside after placement | run 05, check_floorplan | open until routed |
| Scan | full scan, eight chains | 6,561 SDFH flip-flops, 8 chains of 818 to 819 | run 05, check_floorplan | stitched, not simulated |
| Static IR drop | at most 3% per rail | not run | | open |
| Testbench, coverage, mutants | pass, 90%, 85% and 70% | 7 runs pass, 100% lines and branches, 29/30 and 20/20 | signoff --only function checks | met |
| Four-state reset simulation | no unknown control output | pass at the one-cycle minimum reset and at four cycles | tests/fourstate | met |
| DRC, LVS, antennas, routing, timing sign-off | SIGNOFF PASS | not run | | open |

What is open is listed in `signoff/pending` with its reason. Known weaknesses:

- One mutant survives at the default seed: reading the partial-sum memory in a tile's first block, where the
  data is not used. It changes only power, so no port test can catch it.
- The four-state reset bench passes on the RTL. A trial on the synthesized netlist passed for the control
  outputs but showed unknown bits on east_data with east_valid high, from accumulator registers without reset
  through gates whose RTL select hides them. This looks like gate-level X pessimism but has not been proved.
- Icarus Verilog 12 (in /usr/bin) cannot run the kit's clock-gate model; the bench needs version 13, first on PATH.
- The fetch's read resolution (about 25 cells) still limits the entry bank address path; it is not among the
  worst paths after run 05, but its slack into the bank address is only +2.9 ps.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog 13, KLayout and Python 3 with pytest. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`. It runs the reference model's tests, the four-state reset simulation, `signoff run
--only lock,design,bench,coverage,mutants`, the flow from synthesis through placement repair, `signoff run --early`
on the placed database, and `scripts/check_floorplan.py`. It took 13.6 minutes from an empty build folder.
The flow stops on a constraint that matches nothing, an unconstrained endpoint, an illegal macro or a supply
pin on no net (`runs/06_flow_checks.rst`). `.ci/run` installs what it
needs and calls it.

| Command | Result |
|---|---|
| `make synth` | `build/dabih_spe/synth/dabih_spe.v`, cell and timing reports |
| `make place` | floorplan, power grid, scan swap, slices, global placement, scan stitch, repair (`3_place.odb`) |
| `make cts`, `make grt` | clock tree with setup and hold repair, global routing with repair |
| `make route final gds views` | detailed routing, fill, GDS and hand-off views (written, not yet run through) |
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
| `scripts/` | floorplan and scan check |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | plan, interface specification, design review |
| `runs/` | run table and records |
