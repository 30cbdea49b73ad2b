# Clock tree, routing, final database, GDS and hand-off views, included by the Makefile

VIEWS := $(BUILD)/views
PYTHON_EXE ?= python3
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

.PHONY: cts grt route eco final gds views macro_views signoff_release

# Stage inputs
cts_inputs = $(HASHES)/place flow/cts.tcl flow/common.tcl $(SDC_FILE)
grt_inputs = $(HASHES)/cts flow/global_route.tcl flow/common.tcl $(SDC_FILE)
route_inputs = $(HASHES)/grt flow/detail_route.tcl flow/common.tcl
eco_inputs = $(HASHES)/route flow/extract.tcl flow/eco.tcl flow/common.tcl $(SDC_FILE)
final_inputs = $(HASHES)/eco flow/finish.tcl flow/common.tcl
gds_inputs = $(HASHES)/final flow/stream_gds.py
views_inputs = $(HASHES)/final flow/views.tcl flow/common.tcl constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc

$(HASHES)/cts: $(HASHES)/place
$(HASHES)/grt: $(HASHES)/cts
$(HASHES)/route: $(HASHES)/grt
$(HASHES)/eco: $(HASHES)/route
$(HASHES)/final: $(HASHES)/eco
$(HASHES)/gds: $(HASHES)/final
$(HASHES)/views: $(HASHES)/final

# Clock tree and repair
# Hold is repaired at SS and FF together, so these stages load both corners.
cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb: $(HASHES)/cts | $(BUILD)/3_place.odb
	$(call run,cts,CORNERS="SS FF" IN_DB=$(BUILD)/3_place.odb OUT_DB=$@ $(OPENROAD) flow/cts.tcl)
	@cat $(REPORTS_DIR)/cts_summary.txt

# Global routing and repair
grt: $(BUILD)/5_grt.odb

$(BUILD)/5_grt.odb: $(HASHES)/grt | $(BUILD)/4_cts.odb
	$(call run,grt,CORNERS="SS FF" IN_DB=$(BUILD)/4_cts.odb OUT_DB=$@ $(OPENROAD) flow/global_route.tcl)
	@cat $(REPORTS_DIR)/grt_summary.txt

# Detailed routing
# The router is most of the run and scales with threads, and nothing else runs beside it,
# so it takes 12 of the machine's 15 cores. The count is pinned, since the router's result
# depends on it.
route: $(BUILD)/5_route.odb

$(HASHES)/route $(BUILD)/5_route.odb: private THREADS = 12

$(BUILD)/5_route.odb: $(HASHES)/route | $(BUILD)/5_grt.odb
	$(call run,route,THREADS=12 IN_DB=$(BUILD)/5_grt.odb OUT_DB=$@ openroad -exit -no_init -threads 12 flow/detail_route.tcl)

# Timing ECO on the routed database
# The ECO's router runs on 8 threads for the same reason as the main route.
eco: $(BUILD)/5_eco.odb

$(HASHES)/eco $(BUILD)/5_eco.odb: private THREADS = 8

$(BUILD)/5_eco.odb: $(HASHES)/eco | $(BUILD)/5_route.odb
	$(call run,eco,THREADS=8 IN_DB=$(BUILD)/5_route.odb SPEF=$(REPORTS_DIR)/eco_before.spef \
		openroad -exit -no_init -threads 8 flow/extract.tcl && \
		THREADS=8 CORNERS="SS FF" IN_DB=$(BUILD)/5_route.odb OUT_DB=$@ SPEF=$(REPORTS_DIR)/eco_before.spef \
		openroad -exit -no_init -threads 8 flow/eco.tcl)
	@cat $(REPORTS_DIR)/eco_summary.txt

# Fill and the final database, with its DEF
final: $(BUILD)/6_final.odb

$(BUILD)/6_final.odb $(BUILD)/6_final.def &: $(HASHES)/final | $(BUILD)/5_eco.odb
	$(call run,final,IN_DB=$(BUILD)/5_eco.odb OUT_DB=$(BUILD)/6_final.odb $(OPENROAD) flow/finish.tcl)

# GDS
gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(HASHES)/gds | $(BUILD)/6_final.def
	$(call run,gds,$(PYTHON_EXE) flow/stream_gds.py $(BUILD)/6_final.def $@)

# Hand-off views
# The layout session writes the abstract, netlist, parasitics and SDC, and each timing
# corner then gets a session of its own that reads those parasitics.
views: $(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN).$(mode).sdc)

view_settings = VIEWS_DIR=$(VIEWS) SDC_FILE=constraints/$(DESIGN).func.sdc IN_DB=$(BUILD)/6_final.odb

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef &: $(HASHES)/views | $(BUILD)/6_final.odb
	$(call run,views_layout,CORNERS=TT VIEW_STEP=layout $(view_settings) $(OPENROAD) flow/views.tcl)

$(VIEWS)/$(DESIGN).%.sdc: $(VIEWS)/$(DESIGN).spef
	$(call run,views_$*,VIEW_STEP=constraints VIEW_MODE=$* $(view_settings) SDC_FILE=constraints/$(DESIGN).$*.sdc $(OPENROAD) flow/views.tcl)

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN).spef
	$(call run,views_$*,CORNERS=$* VIEW_STEP=timing $(view_settings) $(OPENROAD) flow/views.tcl)

# Macro timing views without power, for sign-off's power and IR checks
MACRO_VIEWS := $(BUILD)/macros/fakeram_256x64.lib $(BUILD)/macros/fakeregfile_128x64.lib

macro_views: $(MACRO_VIEWS)

$(BUILD)/macros/%.lib: flow/macro_timing_view.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/macro_timing_view.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

# Sign-off of release 1.1
# The command judges the routed block in both modes, and our own scripts cover the scan
# chains, the four-state reset, the slices, the Vt share and the clock figures, each
# also run once on damaged inputs that it must reject. Every part runs even when an
# earlier one fails, and any failure fails the target.
signoff_release: gds views macro_views
	@status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) || status=1; \
	tests/scan/run.sh $(VIEWS)/$(DESIGN).v $(REPORTS_DIR)/scan_chains.tsv || status=1; \
	tests/scan/test_bad_input.sh $(VIEWS)/$(DESIGN).v $(REPORTS_DIR)/scan_chains.tsv || status=1; \
	tests/fourstate/run.sh --control-only $(VIEWS)/$(DESIGN).v || status=1; \
	openroad -python -exit -no_init scripts/check_layout.py --corners "$(VIEW_CORNERS)" \
		--spef $(VIEWS)/$(DESIGN).spef $(BUILD)/6_final.odb || status=1; \
	LAYOUT_DB=$(BUILD)/6_final.odb python3 -m pytest -q tests/layout || status=1; \
	exit $$status
