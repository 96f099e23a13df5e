# Dunleer-TDP build

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

BUILD := build
PLATFORM_DIR := $(abspath $(BUILD)/platform/asap7)
PLATFORM_STAMP := $(PLATFORM_DIR)/.kit_hash
STAMP = $(PYTHON) scripts/content_stamp.py

RTL_SOURCES = rtl/tdp_pkg.sv $(filter-out rtl/tdp_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Slow corner cells for synthesis, RVT and LVT
VTS := RVT LVT
SYNTH_CELL_LIBS = $(foreach vt,$(VTS), \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_DONT_USE = $(shell sed -n 's/^export DONT_USE_CELLS = //p' $(PLATFORM_DIR)/config.mk)
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

.PHONY: early-tdp_channel picture-tdp_channel report-tdp_channel all platform field synth synth-tdp_channel synth-dunleer_tdp floorplan-tdp_channel \
	place-tdp_channel check-floorplan test model bench clean FORCE

all: place-tdp_channel

# Platform copy
platform: $(PLATFORM_STAMP)
$(PLATFORM_STAMP): FORCE
	$(PYTHON) platform/build_platform.py --out $(PLATFORM_DIR)

# TSV field views
FIELD_DIR := $(BUILD)/tsv
FIELD_LEF := $(FIELD_DIR)/tdp_tsv_field.lef
FIELD_LIBS := $(foreach c,slow typical fast,$(FIELD_DIR)/tdp_tsv_field_$(c).lib)
field: $(FIELD_LEF)
$(FIELD_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ tsv/tsv_map.csv tsv/gen_field_views.py
$(FIELD_LEF) $(FIELD_LIBS) &: $(FIELD_DIR)/inputs.sha
	$(PYTHON) tsv/gen_field_views.py --map tsv/tsv_map.csv --out $(FIELD_DIR)

# Synthesis of the partition
CHANNEL_DIR := $(BUILD)/tdp_channel
CHANNEL_NETLIST := $(CHANNEL_DIR)/synth/tdp_channel.v
synth-tdp_channel: $(CHANNEL_NETLIST)
$(CHANNEL_DIR)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(RTL_SOURCES) tools/synth.tcl tools/tools.mk constraints/tdp_channel.func.sdc \
		$(PLATFORM_STAMP) $(FIELD_DIR)/inputs.sha
$(CHANNEL_NETLIST): $(CHANNEL_DIR)/synth/inputs.sha | $(PLATFORM_STAMP) $(FIELD_LEF)
	@echo "synthesis: tdp_channel"
	$(call run_synth,tdp_channel,constraints/tdp_channel.func.sdc,$@,tdp_tsv_field,\
		$(SRAM_LIB) $(FIELD_DIR)/tdp_tsv_field_slow.lib,$(CHANNEL_DIR)/synth/synth.log)
	$(PYTHON) platform/vt_share.py $@

# Synthesis of the top, with the partition as a black box
TOP_DIR := $(BUILD)/dunleer_tdp
TOP_NETLIST := $(TOP_DIR)/synth/dunleer_tdp.v
synth-dunleer_tdp: $(TOP_NETLIST)
$(TOP_DIR)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(RTL_SOURCES) tools/synth.tcl tools/tools.mk constraints/dunleer_tdp.func.sdc \
		$(PLATFORM_STAMP)
$(TOP_NETLIST): $(TOP_DIR)/synth/inputs.sha | $(PLATFORM_STAMP)
	@echo "synthesis: dunleer_tdp"
	$(call run_synth,dunleer_tdp,constraints/dunleer_tdp.func.sdc,$@,tdp_channel,,$(TOP_DIR)/synth/synth.log)
	$(PYTHON) platform/vt_share.py $@

synth: synth-tdp_channel synth-dunleer_tdp

# Partition layout through placement
ORFS_WORK := $(abspath $(CHANNEL_DIR)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/tdp_channel/base
ORFS = $(MAKE) --no-print-directory -C $(ORFS_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/tdp_channel/config.mk) WORK_HOME=$(ORFS_WORK) \
	PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) FIELD_DIR=$(abspath $(FIELD_DIR)) \
	NUM_CORES=$(THREADS) $(ORFS_TOOL_VARS)
FLOORPLAN_FILES = $(addprefix flow/tdp_channel/,config.mk outline.tcl pins.tcl scan_swap.tcl macros.tcl \
	tapcell.tcl pdn.tcl) constraints/tdp_channel.func.sdc
PLACE_FILES = $(addprefix flow/tdp_channel/,config.mk scan_stitch.tcl write_placed_def.tcl)

# Stamps hash the netlist once it is built, hence the order-only prerequisites
$(CHANNEL_DIR)/floorplan.sha: FORCE | $(CHANNEL_NETLIST) $(FIELD_LEF)
	@$(STAMP) $@ $(CHANNEL_NETLIST) $(FLOORPLAN_FILES) $(PLATFORM_STAMP) $(FIELD_DIR)/inputs.sha
$(ORFS_RESULTS)/2_floorplan.odb: $(CHANNEL_DIR)/floorplan.sha
	@echo "layout: tdp_channel floorplan"
	mkdir -p $(ORFS_RESULTS)
	cp $(CHANNEL_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/tdp_channel.func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
floorplan-tdp_channel: $(ORFS_RESULTS)/2_floorplan.odb

$(CHANNEL_DIR)/place.sha: FORCE
	@$(STAMP) $@ $(PLACE_FILES)
$(ORFS_RESULTS)/3_place.odb: $(ORFS_RESULTS)/2_floorplan.odb $(CHANNEL_DIR)/place.sha
	@echo "layout: tdp_channel placement"
	$(ORFS) do-place
place-tdp_channel: $(ORFS_RESULTS)/3_place.odb
	$(MAKE) check-floorplan

# Early sign-off on the placed DEF
early-tdp_channel: $(ORFS_RESULTS)/3_place.odb
	signoff run signoff/tdp_channel.toml --early $(ORFS_RESULTS)/3_place.def --out $(CHANNEL_DIR)/early

# Floorplan check on the placed partition
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(ORFS_RESULTS)/3_place.def \
		--config flow/tdp_channel/config.mk --platform $(PLATFORM_DIR) \
		--field-lef $(FIELD_LEF) --cell-lefs $(PLATFORM_DIR)/lef

# Tests of the project's own checks
test: $(PLATFORM_STAMP) $(FIELD_LEF)
	$(PYTHON) tests/test_check_floorplan.py

# Protocol models and the throughput bench
model:
	@if [ -x model/run.sh ]; then model/run.sh; else echo "model: no model/run.sh yet"; exit 1; fi
bench:
	@if [ -x tb/run.sh ]; then tb/run.sh; else echo "bench: no tb/run.sh yet"; exit 1; fi

clean:
	rm -rf $(CHANNEL_DIR) $(TOP_DIR) $(FIELD_DIR) $(BUILD)/platform

FORCE:

# Picture of the placed partition
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(abspath $(FIELD_LEF))
picture-tdp_channel: $(ORFS_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(ORFS_RESULTS)/3_place.def \
	PICTURE_PNG=$(abspath runs/tdp_channel_place.png) PICTURE_RESOLUTION=0.25 \
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	convert runs/tdp_channel_place.png -resize 50% -colors 64 runs/tdp_channel_place.png

# Placed timing and congestion at the slow corner
report-tdp_channel: $(ORFS_RESULTS)/3_place.odb
	$(ORFS) RUN_SCRIPT=$(abspath flow/tdp_channel/report_placed.tcl) RUN_LOG_NAME_STEM=3_report run \
		> $(CHANNEL_DIR)/report_placed.log 2>&1 || (tail -20 $(CHANNEL_DIR)/report_placed.log; exit 1)
	grep -E "^(worst slack|tns)|overflow|Total" $(CHANNEL_DIR)/report_placed.log | head -20
