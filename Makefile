# Flow of the flat Dabih-SPE block on ASAP7

DESIGN := dabih_spe
THREADS ?= 8

ifndef FLOW_HOME
$(error FLOW_HOME is not set; it must point at the OpenROAD flow with platforms/asap7)
endif

BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
HASHES := $(BUILD)/hashes
NETLIST := $(BUILD)/synth/$(DESIGN).v
RTL_FILES := $(sort $(wildcard rtl/*.sv))

export THREADS FLOW_HOME NETLIST RTL_FILES
export REPORTS_DIR := $(BUILD)/reports
export SDC_FILE := constraints/$(DESIGN).flow.sdc

OPENROAD = openroad -exit -no_init -threads $(THREADS)

# Tool versions count as stage inputs, and are asked for only when a record is written
YOSYS_VERSION = $(shell yosys -V)
OPENROAD_VERSION = $(shell openroad -version)
SETTINGS = "threads $(THREADS)" "flow $(FLOW_HOME)" "yosys $(YOSYS_VERSION)" "openroad $(OPENROAD_VERSION)"

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn scan slices gpl stitch place ci clean signoff tools FORCE

all: place

# Stage inputs
# Each stage's record also holds the record of the stage before it, so a change reaches
# every later stage through content alone.
synth_inputs = $(RTL_FILES) flow/synth.tcl flow/synth_timing.tcl flow/common.tcl $(SDC_FILE)
floorplan_inputs = $(HASHES)/synth flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
    flow/slice_map.tsv flow/common.tcl
pdn_inputs = $(HASHES)/floorplan flow/pdn.tcl flow/common.tcl $(SDC_FILE)
scan_inputs = $(HASHES)/pdn flow/scan_swap.tcl flow/common.tcl $(SDC_FILE)
slices_inputs = $(HASHES)/scan flow/slices.py flow/slice_map.tsv
gpl_inputs = $(HASHES)/slices flow/global_place.tcl flow/common.tcl $(SDC_FILE)
stitch_inputs = $(HASHES)/gpl flow/scan_stitch.tcl flow/common.tcl $(SDC_FILE)
place_inputs = $(HASHES)/stitch flow/repair_place.tcl flow/common.tcl $(SDC_FILE)

# Input records
# They are checked on every run but rewritten only when their content changes, so a
# fresh checkout with new file dates does not redo a stage whose outputs are in build/.
$(HASHES)/%: FORCE
	@flow/stamp.sh $@ $($*_inputs) -- $(SETTINGS)

$(HASHES)/floorplan: $(HASHES)/synth
$(HASHES)/pdn: $(HASHES)/floorplan
$(HASHES)/scan: $(HASHES)/pdn
$(HASHES)/slices: $(HASHES)/scan
$(HASHES)/gpl: $(HASHES)/slices
$(HASHES)/stitch: $(HASHES)/gpl
$(HASHES)/place: $(HASHES)/stitch

FORCE:

# A constraint that matches nothing is only a warning in OpenSTA, so a stage whose log has
# one fails
UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|no valid objects)

# $(call run,STAGE,COMMAND) runs a stage with its log in logs/STAGE.log and prints its time
define run
	@mkdir -p $(LOGS) $(REPORTS_DIR) $(dir $@)
	@echo "$(1): running, log in $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	if ( $(2) ) > $(LOGS)/$(1).log 2>&1 && ! grep -E '$(UNMATCHED)' $(LOGS)/$(1).log; then \
		echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/$(1).log; \
	else \
		tail -n 30 $(LOGS)/$(1).log; \
		echo "$(1): failed after $$(( $$(date +%s) - start )) s, see $(LOGS)/$(1).log"; \
		exit 1; \
	fi
endef

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(HASHES)/synth
	$(call run,synth,yosys -c flow/synth.tcl && $(OPENROAD) flow/synth_timing.tcl)
	@head -n 13 $(REPORTS_DIR)/synth_stat.txt

# Floorplan, macros, pins and taps
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(HASHES)/floorplan | $(NETLIST)
	$(call run,floorplan,OUT_DB=$@ $(OPENROAD) flow/floorplan.tcl)

# Power grid
pdn: $(BUILD)/2_pdn.odb

$(BUILD)/2_pdn.odb: $(HASHES)/pdn | $(BUILD)/2_floorplan.odb
	$(call run,pdn,IN_DB=$(BUILD)/2_floorplan.odb OUT_DB=$@ $(OPENROAD) flow/pdn.tcl)

# Scan flip-flops
scan: $(BUILD)/3_scan.odb

$(BUILD)/3_scan.odb: $(HASHES)/scan | $(BUILD)/2_pdn.odb
	$(call run,scan,IN_DB=$(BUILD)/2_pdn.odb OUT_DB=$@ $(OPENROAD) flow/scan_swap.tcl)

# Slice placement of the window and lane registers
slices: $(BUILD)/3_slices.odb

$(BUILD)/3_slices.odb: $(HASHES)/slices | $(BUILD)/3_scan.odb
	$(call run,slices,IN_DB=$(BUILD)/3_scan.odb OUT_DB=$@ $(OPENROAD) -python flow/slices.py)

# Global placement
gpl: $(BUILD)/3_gpl.odb

$(BUILD)/3_gpl.odb: $(HASHES)/gpl | $(BUILD)/3_slices.odb
	$(call run,gpl,IN_DB=$(BUILD)/3_slices.odb OUT_DB=$@ $(OPENROAD) flow/global_place.tcl)

# Scan chains stitched by location
stitch: $(BUILD)/3_stitch.odb

$(BUILD)/3_stitch.odb: $(HASHES)/stitch | $(BUILD)/3_gpl.odb
	$(call run,stitch,IN_DB=$(BUILD)/3_gpl.odb OUT_DB=$@ $(OPENROAD) flow/scan_stitch.tcl)

# Repair and detailed placement
place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb: $(HASHES)/place | $(BUILD)/3_stitch.odb
	$(call run,place,IN_DB=$(BUILD)/3_stitch.odb OUT_DB=$@ $(OPENROAD) flow/repair_place.tcl)

include flow/backend.mk
include eco/eco.mk

# Whole sign-off
# Both releases are built before either is judged, and every part runs even when an
# earlier one fails.
signoff: tools
	$(MAKE) gds views macro_views eco_gds eco_views
	@status=0; \
	$(MAKE) signoff_release || status=1; \
	$(MAKE) eco_signoff || status=1; \
	exit $$status

# Tools and Python modules, checked before any stage runs
tools:
	scripts/check_tools.sh

# Continuous integration: the model's tests, the four-state reset simulation, the partial-sum
# read rule, the function checks with coverage and mutants, the flow through placement
# repair, early sign-off of the placed database, the floorplan and scan check, the layout
# check on damaged copies of the placed database, and the function checks of release 1.2
ci:
	python3 -m pytest -q tests --ignore=tests/layout --ignore=tests/eco1
	tests/fourstate/run.sh
	tests/fourstate/test_bad_input.sh
	tests/psum_read/run.sh
	tests/psum_read/test_bad_input.sh
	$(MAKE) macro_views
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff_function
	$(MAKE) place
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb --out build/signoff_early
	openroad -python -exit scripts/check_floorplan.py $(BUILD)/3_place.odb $(BUILD)/2_floorplan.odb
	LAYOUT_DB=$(BUILD)/3_place.odb python3 -m pytest -q tests/layout
	$(MAKE) eco_ci

clean:
	rm -rf $(BUILD)
