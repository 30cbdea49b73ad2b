# Functional ECO on the released routed database
# Run with openroad -python from the project root. Environment: IN_DB (start database),
# NEW_NETLIST (the resynthesised patched RTL), OUT_DB, REPORTS_DIR, THREADS, SDC_FILE.
import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_patch as patching

reports = os.environ["REPORTS_DIR"]
os.makedirs(reports, exist_ok=True)
log_file = open(os.path.join(reports, "patch.log"), "w")


def log(text):
    print(text)
    log_file.write(text + "\n")
    log_file.flush()


tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/common.tcl")
tcl("set_propagated_clock [all_clocks]")
tcl("set ::clock_tree_built 1")
tcl("read_sdc $::env(SDC_FILE)")
block = tech.getDB().getChip().getBlock()

# Libraries as synthesis read them
lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
liberty = []
for flavour in ("LVT", "RVT", "SLVT"):
    for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
        liberty.append("%s/asap7sc7p5t_%s_%s_SS_nldm_%s.lib.gz" % (lib_dir, group, flavour, date))
    liberty.append("%s/asap7sc7p5t_SEQ_%s_SS_nldm_220123.lib" % (lib_dir, flavour))
for macro in ("fakeram_256x64", "fakeregfile_128x64"):
    liberty.append("%s/%s.lib" % (lib_dir, macro))
library = patching.Library(liberty)

# Both netlists on the same random states
old = patching.netlist_from_block(block, library)
new = patching.netlist_from_verilog(os.environ["NEW_NETLIST"], library)
patching.prepare(old)
patching.prepare(new)
log("start database: %d cells, new netlist: %d cells" % (len(old.cells), len(new.cells)))

keys = {(kind, key) for kind, key, _ in list(old.free.values()) + list(new.free.values())}
missing = {k for k in {(kind, key) for kind, key, _ in new.free.values()}
           if k not in {(kind, key) for kind, key, _ in old.free.values()}}
if missing:
    raise RuntimeError("registers or pins of the new netlist not in the database: %s" % sorted(missing)[:10])
# Late select
# The slot stages of the east port sit across the die from the west port, so the hold of a
# beat behind a status packet at a boundary arrives late. It is built once and joins each
# changed net at its last gate.
def late_select(values, new_signature):
    def state(name):
        return values[("reg", name)]
    busy = state("u_east_port.status_pending_reg")
    for stage in range(1, 7):
        busy |= state("u_east_port.packet_slot[%d]_reg" % stage) & ~state("u_east_port.marker_slot[%d]_reg" % stage)
    hold = ~state("u_west_port.in_tile_reg") & busy & patching.MASK
    for name in sorted(new_signature):
        if new_signature[name] == hold and new.driver.get(name):
            log("late select: %s" % name)
            return name, hold
    for name in sorted(new_signature):
        if new_signature[name] == (~hold & patching.MASK) and new.driver.get(name):
            log("late select, inverted: %s" % name)
            return name, new_signature[name]
    log("late select: none in the new netlist")
    return None


# Rounds of random states
# Random states rarely reach a wide decode such as a status request at a boundary, so a net of
# the database can look equal to a new one when it is not. Each round checks the patch on fresh
# states, and the states on which it fails join the next round's, until it holds on four fresh sets.
# Then ABC proves the patch against the new netlist on every point, and a counterexample joins
# the next round too, until the proof holds.
values = patching.stimulus(keys, seed=1)
width = patching.PATTERNS
for round_number in range(40):
    patching.MASK = (1 << width) - 1
    old_signature = patching.simulate(old, values, old.topological)
    new_signature = patching.simulate(new, values, new.topological)
    original = dict(old_signature)
    chosen = patching.rectify(old, new, old_signature, new_signature, log)
    select = late_select(values, new_signature)
    patch = patching.Patch(old, new, old_signature, new_signature, chosen, original, select, log)
    log("round %d on %d states: %d nets changed, %d cells" % (round_number, width, len(chosen), len(patch.cells)))

    differences = 0
    failing_keys = set()
    for check_number in range(4):
        patching.MASK = (1 << patching.PATTERNS) - 1
        fresh = patching.stimulus(keys, seed=100 + 4 * round_number + check_number)
        old_fresh = patching.simulate(old, fresh, old.topological)
        new_fresh = patching.simulate(new, fresh, new.topological)
        forced = patching.simulate_patch(patch, library, old_fresh, new_fresh)
        old_fresh.update(forced)
        patching.evaluate(old, old.topological, old_fresh, forced)
        for key in patching.failing_points(old, new, old_fresh, new_fresh):
            differences |= old_fresh[old.points[key]] ^ new_fresh[new.points[key]]
            failing_keys.add(key)
        for name, reference in patch.nets.items():
            if reference[0] == "old":
                if old_fresh[reference[1]] ^ new_fresh[name]:
                    failing_keys.add(("net", reference[1]))
                differences |= old_fresh[reference[1]] ^ new_fresh[name]
        if differences:
            break
    if not differences:
        state = patching.formal_counterexample(old, new, patch, liberty, os.path.join(reports, "formal"), log)
        if state is None:
            break
        log("round %d: the formal check found a state on which the patch fails, which joins the next round"
            " with 255 neighbours" % round_number)
        states = [state]
        neighbours = 255
    else:
        positions = [bit for bit in range(patching.PATTERNS) if differences >> bit & 1][:16]
        log("round %d: the patch fails on fresh states at %s; %d of them join the next round with 63 neighbours each"
            % (round_number, " ".join(sorted("%s %s" % key for key in failing_keys)[:6]), len(positions)))
        states = [{key: word >> bit & 1 for key, word in fresh.items()} for bit in positions]
        neighbours = 63
    # Each state joins with neighbours that have one in 64 of its free variables flipped: most
    # keep the rare decode that the state reaches and vary the rest, so that the search sees the
    # changed function on more than one state.
    generator = patching.random.Random(1000 + round_number)
    for key in sorted(values):
        word = 0
        index = 0
        for state in states:
            bit = state.get(key, 0)
            for copy in range(neighbours + 1):
                flipped = bit ^ 1 if copy and generator.random() < 1 / 64 else bit
                word |= flipped << index
                index += 1
        values[key] |= word << width
    width += len(states) * (neighbours + 1)
else:
    raise RuntimeError("the patch did not hold on four fresh sets of states and the formal check in forty rounds")
patching.MASK = (1 << width) - 1
log("patch: %d nets changed, %d cells" % (len(chosen), len(patch.cells)))
for master, pins in patch.cells:
    log("  %s %s" % (master, " ".join("%s=%s" % (p, n[1]) for p, n in sorted(pins.items()))))

# Edit
# Fill is removed so that the new cells find free sites, and is placed again at the end.
tcl("remove_fillers")
tcl("set_routing_layers -signal M2-M7 -clock M4-M7")
tcl("global_route -start_incremental")
before_names = {inst.getName() for inst in block.getInsts()}
added, removed = patching.apply_patch(block, patch, log)
log("cells added: %d, removed: %d" % (len(added), len(removed)))
for name, master in removed:
    log("  removed %s %s" % (master, name))

# Check of the patched database on other random states
check = patching.netlist_from_block(block, library)
patching.prepare(check)
patching.MASK = (1 << patching.PATTERNS) - 1
values = patching.stimulus(keys, seed=2)
check_signature = patching.simulate(check, values, check.topological)
new_signature = patching.simulate(new, values, new.topological)
failing = patching.failing_points(check, new, check_signature, new_signature)
log("points that differ from the new netlist after the patch: %d" % len(failing))
if failing:
    for new_name, reference in patch.nets.items():
        if reference[0] == "old" and reference[1] in check_signature and new_name in new_signature:
            if check_signature[reference[1]] != new_signature[new_name]:
                log("  false match: %s of the new netlist is not %s" % (new_name, reference[1]))
    for old_name, candidate, inverted in chosen:
        log("  chosen %s %s" % (old_name, candidate))
    tcl("write_db %s/failed_patch.odb" % reports)
    raise RuntimeError("patch check failed: %s" % failing[:10])

# Placement
# Only the new cells move: every other cell is locked around legalisation.
patching.place_near_pins(block, added)
new_names = {inst.getName() for inst in added}
locked = []
for inst in block.getInsts():
    if inst.getName() not in new_names and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
tcl("detailed_placement")

# Repair of the new cells
# Every cell and net of the start database is untouchable, so the repair can only size the
# new cells and buffer the new nets.
old_nets = []
for inst in locked:
    inst.setDoNotTouch(True)
touchable = 0
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    driver_new = any(i.isOutputSignal() and i.getInst().getName() in new_names for i in net.getITerms())
    if not driver_new:
        net.setDoNotTouch(True)
        old_nets.append(net)
    else:
        touchable += 1
log("nets open to repair: %d" % touchable)
tcl("estimate_parasitics -placement")
tcl("report_worst_slack -max")
tcl("repair_design -slew_margin 10 -cap_margin 5")
tcl("repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning")
tcl("report_worst_slack -max")
tcl("report_checks -path_delay max -fields {fanout cap slew} -digits 1 > %s/patch_placed_timing.txt" % reports)
for net in old_nets:
    net.setDoNotTouch(False)
for inst in locked:
    inst.setDoNotTouch(False)
added = [inst for inst in block.getInsts() if inst.getName() not in before_names]
new_names = {inst.getName() for inst in added}
log("cells added after repair: %d" % len(added))
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
tcl("check_placement -verbose")

# Rerouting
# Every net that touches a new cell, or lost a pin, loses its wires.
rerouted = set()
for inst in added:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() == "SIGNAL":
            rerouted.add(net.getName())
for name in patch.touched_nets:
    if block.findNet(name) is not None:
        rerouted.add(name)
for name in sorted(rerouted):
    net = block.findNet(name)
    if net.getWire() is not None:
        patching.odb.dbWire_destroy(net.getWire())
log("nets with new wires: %d" % len(rerouted))
tcl("global_route -end_incremental")
tcl("global_connect")
tcl("detailed_route -output_drc %s/patch_drc.rpt -verbose 1" % reports)
tcl("write_db %s" % os.environ["OUT_DB"])
log("written %s" % os.environ["OUT_DB"])
