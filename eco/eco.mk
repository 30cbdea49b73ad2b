# Release 1.2: opcode 4 as a functional ECO on the routed database of release 1.1, included
# by the Makefile. The frozen flow's stages stay as they are, and the ECO starts from their
# final database.

ECO := build/eco1
ECO_HASHES := $(ECO)/hashes
ECO_LOGS := $(ECO)/logs
ECO_SOURCE := $(ECO)/source
ECO_NETLIST := $(ECO)/synth/$(DESIGN).v
ECO_VIEWS := $(ECO)/views
ECO_PATCH_FILE := eco/release_1_2.patch

.PHONY: eco_source eco_synth eco_patch eco_repair eco_swap eco_final eco_gds eco_views eco_ci eco_signoff

# Stage inputs
eco_source_inputs = $(RTL_FILES) tb/dabih_spe_tb.sv model/dabih_spe_model.py model/make_cases.py \
    design.json $(ECO_PATCH_FILE) eco/source.sh
eco_synth_inputs = $(ECO_HASHES)/eco_source flow/synth.tcl
eco_patch_inputs = $(ECO_HASHES)/eco_synth $(HASHES)/final eco/patch.py eco/netlist_patch.py \
    flow/common.tcl $(SDC_FILE)
eco_repair_inputs = $(ECO_HASHES)/eco_patch eco/repair.tcl flow/extract.tcl flow/common.tcl $(SDC_FILE)
eco_swap_inputs = $(ECO_HASHES)/eco_repair eco/swap.tcl flow/extract.tcl flow/common.tcl $(SDC_FILE)
eco_final_inputs = $(ECO_HASHES)/eco_swap flow/finish.tcl eco/picture_boxes.py eco/picture.py flow/common.tcl
eco_gds_inputs = $(ECO_HASHES)/eco_final flow/stream_gds.py
eco_views_inputs = $(ECO_HASHES)/eco_final flow/views.tcl flow/common.tcl \
    constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc

$(ECO_HASHES)/%: FORCE
	@flow/stamp.sh $@ $($*_inputs) -- $(SETTINGS)

$(ECO_HASHES)/eco_synth: $(ECO_HASHES)/eco_source
$(ECO_HASHES)/eco_patch: $(ECO_HASHES)/eco_synth $(HASHES)/final
$(ECO_HASHES)/eco_repair: $(ECO_HASHES)/eco_patch
$(ECO_HASHES)/eco_swap: $(ECO_HASHES)/eco_repair
$(ECO_HASHES)/eco_final: $(ECO_HASHES)/eco_swap
$(ECO_HASHES)/eco_gds: $(ECO_HASHES)/eco_final
$(ECO_HASHES)/eco_views: $(ECO_HASHES)/eco_final

# The release's stage macro writes the ECO's logs and reports in the ECO's folder. The tools
# read REPORTS_DIR from the environment, so each ECO command sets it ($(eco_env)); a
# target-specific export would also reach release 1.1's stages when one of them is remade as
# a prerequisite of the ECO.
$(ECO)/% $(ECO_VIEWS)/%: private LOGS = $(ECO_LOGS)
$(ECO)/% $(ECO_VIEWS)/%: private REPORTS_DIR = $(ECO)/reports
eco_env = export REPORTS_DIR=$(ECO)/reports &&

# Patched sources
eco_source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: $(ECO_HASHES)/eco_source
	$(call run,eco_source,$(eco_env) eco/source.sh $(ECO_PATCH_FILE) $(ECO_SOURCE))

# Synthesis of the patched RTL, with the release's script
eco_synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_HASHES)/eco_synth | $(ECO_SOURCE)/design.json
	$(call run,eco_synth,$(eco_env) RTL_FILES="$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))" NETLIST=$@ \
		yosys -c flow/synth.tcl)
	@head -n 13 $(ECO)/reports/synth_stat.txt

# Patch, placement and routing on the released database
# The router runs on 8 threads, pinned like the release's ECO.
eco_patch: $(ECO)/7_patch.odb

$(ECO_HASHES)/eco_patch $(ECO)/7_patch.odb: private THREADS = 8

$(ECO)/7_patch.odb: $(ECO_HASHES)/eco_patch | $(ECO_NETLIST) $(BUILD)/6_final.odb
	$(call run,eco_patch,$(eco_env) PYTHONHASHSEED=0 THREADS=8 IN_DB=$(BUILD)/6_final.odb NEW_NETLIST=$(ECO_NETLIST) OUT_DB=$@ \
		openroad -python -exit -no_init -threads 8 eco/patch.py)
	@grep -E '^(patch|cells|nets|points)' $(ECO)/reports/patch.log

# Timing repair of the patch on its extracted wires
eco_repair: $(ECO)/7_repair.odb

$(ECO_HASHES)/eco_repair $(ECO)/7_repair.odb: private THREADS = 8

$(ECO)/7_repair.odb: $(ECO_HASHES)/eco_repair | $(ECO)/7_patch.odb
	$(call run,eco_repair,$(eco_env) THREADS=8 IN_DB=$(ECO)/7_patch.odb SPEF=$(ECO)/reports/patch.spef \
		openroad -exit -no_init -threads 8 flow/extract.tcl && \
		THREADS=8 CORNERS="SS FF" IN_DB=$(ECO)/7_patch.odb OUT_DB=$@ SPEF=$(ECO)/reports/patch.spef \
		openroad -exit -no_init -threads 8 eco/repair.tcl)

# VT swap on the routed patch's extraction
eco_swap: $(ECO)/7_swap.odb

$(ECO_HASHES)/eco_swap $(ECO)/7_swap.odb: private THREADS = 8

$(ECO)/7_swap.odb: $(ECO_HASHES)/eco_swap | $(ECO)/7_repair.odb
	$(call run,eco_swap,$(eco_env) THREADS=8 IN_DB=$(ECO)/7_repair.odb SPEF=$(ECO)/reports/repair.spef \
		openroad -exit -no_init -threads 8 flow/extract.tcl && \
		THREADS=8 CORNERS="SS FF" IN_DB=$(ECO)/7_repair.odb OUT_DB=$@ SPEF=$(ECO)/reports/repair.spef \
		openroad -exit -no_init -threads 8 eco/swap.tcl)

# Fill and the final database, with the release's script, and the layout picture
# The release's script also draws the routed picture (reports/final.png); the README shows the
# placement picture with the macros named (reports/layout.png). The scan order is release 1.1's, as
# the patch adds no register, and is copied beside the ECO's reports for the hand-off.
eco_final: $(ECO)/8_final.odb

$(ECO)/8_final.odb $(ECO)/8_final.def &: $(ECO_HASHES)/eco_final | $(ECO)/7_swap.odb
	$(call run,eco_final,$(eco_env) IN_DB=$(ECO)/7_swap.odb OUT_DB=$(ECO)/8_final.odb $(OPENROAD) flow/finish.tcl && \
		openroad -python -exit -no_init eco/picture_boxes.py $(ECO)/8_final.odb $(ECO)/reports/layout_boxes.tsv && \
		$(PYTHON_EXE) eco/picture.py $(ECO)/reports/layout_boxes.tsv $(ECO)/reports/layout.png && \
		cp $(BUILD)/reports/scan_chains.tsv $(ECO)/reports/scan_chains.tsv)

# GDS
eco_gds: $(ECO)/8_final.gds

$(ECO)/8_final.gds: $(ECO_HASHES)/eco_gds | $(ECO)/8_final.def
	$(call run,eco_gds,$(eco_env) $(PYTHON_EXE) flow/stream_gds.py $(ECO)/8_final.def $@)

# Hand-off views, with the release's script
eco_views: $(ECO_VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/$(DESIGN)_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(ECO_VIEWS)/$(DESIGN).$(mode).sdc)

eco_view_settings = VIEWS_DIR=$(ECO_VIEWS) SDC_FILE=constraints/$(DESIGN).func.sdc IN_DB=$(ECO)/8_final.odb

$(ECO_VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN).v $(ECO_VIEWS)/$(DESIGN).spef &: $(ECO_HASHES)/eco_views | $(ECO)/8_final.odb
	$(call run,eco_views_layout,$(eco_env) CORNERS=TT VIEW_STEP=layout $(eco_view_settings) $(OPENROAD) flow/views.tcl)

$(ECO_VIEWS)/$(DESIGN).%.sdc: $(ECO_VIEWS)/$(DESIGN).spef
	$(call run,eco_views_$*,$(eco_env) VIEW_STEP=constraints VIEW_MODE=$* $(eco_view_settings) SDC_FILE=constraints/$(DESIGN).$*.sdc $(OPENROAD) flow/views.tcl)

$(ECO_VIEWS)/$(DESIGN)_%.lib: $(ECO_VIEWS)/$(DESIGN).spef
	$(call run,eco_views_$*,$(eco_env) CORNERS=$* VIEW_STEP=timing $(eco_view_settings) $(OPENROAD) flow/views.tcl)

# Function checks of the patched design, for CI
eco_ci: eco_source macro_views
	python3 -m pytest -q tests/eco1
	tests/fourstate/run.sh $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))
	DESIGN_JSON=$(ECO_SOURCE)/design.json PSUM_READ_OUT=build/psum_read_eco1 tests/psum_read/run.sh
	signoff run signoff/$(DESIGN)_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff_eco1_function

# Sign-off of the ECO and our own scripts on its final database
eco_signoff: eco_gds eco_views macro_views
	@status=0; \
	signoff run signoff/$(DESIGN)_eco1.toml $(SIGNOFF_ARGS) || status=1; \
	tests/scan/run.sh $(ECO_VIEWS)/$(DESIGN).v $(ECO)/reports/scan_chains.tsv || status=1; \
	tests/scan/test_bad_input.sh $(ECO_VIEWS)/$(DESIGN).v $(ECO)/reports/scan_chains.tsv || status=1; \
	tests/fourstate/run.sh --control-only $(ECO_VIEWS)/$(DESIGN).v || status=1; \
	openroad -python -exit -no_init scripts/check_layout.py --corners "$(VIEW_CORNERS)" \
		--spef $(ECO_VIEWS)/$(DESIGN).spef $(ECO)/8_final.odb || status=1; \
	LAYOUT_DB=$(ECO)/8_final.odb python3 -m pytest -q tests/layout || status=1; \
	exit $$status
