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

.PHONY: signoff ci ci-signoff-dunleer_tdp ci-signoff-tdp_channel early-dunleer_tdp early-tdp_channel picture-tdp_channel picture-final-tdp_channel report-tdp_channel all platform field synth synth-tdp_channel synth-dunleer_tdp floorplan-tdp_channel \
	place-tdp_channel cts-tdp_channel grt-tdp_channel route-tdp_channel eco-tdp_channel finish-tdp_channel views-tdp_channel stage-report-tdp_channel rc-tdp_channel margins-tdp_channel rc-dunleer_tdp \
	check-floorplan test model bench clean FORCE

all: place-tdp_channel

# Platform copy
platform: $(PLATFORM_STAMP)
$(PLATFORM_STAMP): FORCE
	$(PYTHON) platform/build_platform.py --out $(PLATFORM_DIR)

# TSV field views
FIELD_DIR := $(BUILD)/tsv
FIELD_LEF := $(FIELD_DIR)/tdp_tsv_field.lef
FIELD_LIBS := $(foreach c,slow typical fast,$(FIELD_DIR)/tdp_tsv_field_$(c).lib)
field: $(FIELD_LEF) $(FIELD_GDS)
# The lane pins stand beside the SRAMs, so the LEF follows the partition's floorplan settings.
$(FIELD_DIR)/inputs.sha: FORCE | $(PLATFORM_STAMP)
	@$(STAMP) $@ tsv/tsv_map.csv tsv/gen_field_views.py flow/tdp_channel/config.mk \
		$(PLATFORM_DIR)/lef/fakeram7_64x256.lef
$(FIELD_LEF) $(FIELD_LIBS) &: $(FIELD_DIR)/inputs.sha
	$(PYTHON) tsv/gen_field_views.py --map tsv/tsv_map.csv --out $(FIELD_DIR) \
		--config flow/tdp_channel/config.mk --sram-lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
# The field's pin shapes as its cell in the partition's GDS, which only the
# GDS merge reads
FIELD_GDS := $(FIELD_DIR)/tdp_tsv_field.gds
$(FIELD_DIR)/gds.sha: FORCE | $(FIELD_LEF)
	@$(STAMP) $@ tsv/gen_field_gds.py $(FIELD_LEF) $(PLATFORM_DIR)/KLayout/asap7.lyt
$(FIELD_GDS): $(FIELD_DIR)/gds.sha
	$(PYTHON) tsv/gen_field_gds.py --lef $(FIELD_LEF) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@

# Synthesis of the partition
CHANNEL_DIR := $(BUILD)/tdp_channel
CHANNEL_NETLIST := $(CHANNEL_DIR)/synth/tdp_channel.v
synth-tdp_channel: $(CHANNEL_NETLIST)
# Synthesis reads only the field's timing, so a move of its pins leaves it alone.
$(CHANNEL_DIR)/synth/inputs.sha: FORCE | $(FIELD_LIBS)
	@$(STAMP) $@ $(RTL_SOURCES) tools/synth.tcl tools/tools.mk constraints/tdp_channel.func.sdc \
		$(PLATFORM_STAMP) $(FIELD_DIR)/tdp_tsv_field_slow.lib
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
# Pin the layout to its own cores, clear of the top's flow (cores 9 to 14)
CHANNEL_CPUS ?= 0-7
ORFS = taskset -c $(CHANNEL_CPUS) $(MAKE) --no-print-directory -C $(ORFS_WORK) -f $(FLOW_HOME)/Makefile \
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

# Partition layout after placement
# Each stage starts from the database of the one before, and a stamp of the
# settings and scripts it reads.
CTS_FILES = $(addprefix flow/tdp_channel/,route.mk pre_cts.tcl post_cts.tcl) constraints/tdp_channel.func.sdc
$(CHANNEL_DIR)/cts.sha: FORCE
	@$(STAMP) $@ $(CTS_FILES)
$(ORFS_RESULTS)/4_cts.odb: $(ORFS_RESULTS)/3_place.odb $(CHANNEL_DIR)/cts.sha
	@echo "layout: tdp_channel clock tree"
	$(ORFS) do-cts
cts-tdp_channel: $(ORFS_RESULTS)/4_cts.odb

$(CHANNEL_DIR)/grt.sha: FORCE
	@$(STAMP) $@ flow/tdp_channel/route.mk
$(ORFS_RESULTS)/5_1_grt.odb: $(ORFS_RESULTS)/4_cts.odb $(CHANNEL_DIR)/grt.sha
	@echo "layout: tdp_channel global route"
	$(ORFS) do-grt
grt-tdp_channel: $(ORFS_RESULTS)/5_1_grt.odb

$(ORFS_RESULTS)/5_3_fillcell.odb: $(ORFS_RESULTS)/5_1_grt.odb
	@echo "layout: tdp_channel detailed route"
	$(ORFS) do-5_2_route do-5_3_fillcell
route-tdp_channel: $(ORFS_RESULTS)/5_3_fillcell.odb

# Timing ECO on the routed database, which finish takes as 5_route.odb
$(CHANNEL_DIR)/eco.sha: FORCE
	@$(STAMP) $@ flow/tdp_channel/eco.tcl
$(ORFS_RESULTS)/5_route.odb: $(ORFS_RESULTS)/5_3_fillcell.odb $(CHANNEL_DIR)/eco.sha
	@echo "layout: tdp_channel ECO"
	$(ORFS) RUN_SCRIPT=$(abspath flow/tdp_channel/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco run \
		> $(CHANNEL_DIR)/eco.log 2>&1 || (tail -20 $(CHANNEL_DIR)/eco.log; exit 1)
	grep -E "^(worst slack|tns)|RSZ-0051" $(CHANNEL_DIR)/eco.log
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(ORFS_RESULTS)/5_route.sdc
eco-tdp_channel: $(ORFS_RESULTS)/5_route.odb

# Timing of a stage at both corners: make stage-report-tdp_channel STAGE=4_cts
# The final stage is timed on its extracted SPEF, the routed stage before the
# ECO (5_3_fillcell) on the ECO's first extraction, and the others on estimates.
STAGE ?= 4_cts
STAGE_SPEF = $(strip $(if $(filter 6_final,$(STAGE)),$(ORFS_RESULTS)/6_final.spef, \
	$(if $(filter 5_3_fillcell,$(STAGE)),$(ORFS_RESULTS)/5_4_eco_before.spef)))
stage-report-tdp_channel:
	$(if $(filter 5_3_fillcell,$(STAGE)),cp $(ORFS_RESULTS)/5_1_grt.sdc $(ORFS_RESULTS)/5_3_fillcell.sdc)
	$(ORFS) RUN_SCRIPT=$(abspath flow/tdp_channel/report_stage.tcl) RUN_LOG_NAME_STEM=report_$(STAGE) \
		REPORT_STAGE=$(STAGE) REPORT_ENDPOINTS=$(abspath $(CHANNEL_DIR))/endpoints_$(STAGE) \
		$(if $(STAGE_SPEF),REPORT_SPEF=$(STAGE_SPEF)) \
		run > $(CHANNEL_DIR)/report_$(STAGE).log 2>&1 || (tail -20 $(CHANNEL_DIR)/report_$(STAGE).log; exit 1)
	grep -E -A4 "^report_stage|^worst slack|^tns" $(CHANNEL_DIR)/report_$(STAGE).log | grep -v "^--" | head -24

# Final database, DEF and GDS for sign-off
FINAL_DIR := $(CHANNEL_DIR)/final
$(FINAL_DIR)/tdp_channel.def: $(ORFS_RESULTS)/5_route.odb
	@echo "layout: tdp_channel finish"
	$(ORFS) do-finish
	mkdir -p $(FINAL_DIR)
	cp $(ORFS_RESULTS)/6_final.def $(FINAL_DIR)/tdp_channel.def
	cp $(ORFS_RESULTS)/6_final.v $(FINAL_DIR)/tdp_channel.v
# The GDS merge takes the field's cell from its pin shapes
$(FINAL_DIR)/tdp_channel.gds: $(FINAL_DIR)/tdp_channel.def $(FIELD_GDS)
	@echo "layout: tdp_channel GDS"
	$(ORFS) ADDITIONAL_GDS=$(abspath $(FIELD_GDS)) do-gds
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL_DIR)/tdp_channel.gds
finish-tdp_channel: $(FINAL_DIR)/tdp_channel.def $(FINAL_DIR)/tdp_channel.gds

# Hand-off views: LEF abstract, Liberty at each corner, netlist and SPEF
# The top reads them from build/tdp_channel/views.
VIEWS_DIR := $(abspath $(CHANNEL_DIR)/views)
VIEW_CORNERS := slow typical fast
# Cut the abstract's M6 supply straps into 10.8 um segments, one top M7 strap
# pitch, with the cuts between the top's M7 straps for every partition column.
SUPPLY_PIN_CUTS := --first 1.08 --pitch 10.8
$(CHANNEL_DIR)/views.sha: FORCE
	@$(STAMP) $@ flow/tdp_channel/views.mk flow/tdp_channel/write_views.tcl constraints/tdp_channel.views.sdc \
		constraints/tdp_channel.func.sdc flow/tdp_channel/split_supply_pins.py $(SUPPLY_PIN_CUTS)
$(VIEWS_DIR)/tdp_channel.lef: $(FINAL_DIR)/tdp_channel.def $(CHANNEL_DIR)/views.sha
	mkdir -p $(VIEWS_DIR)
	for corner in $(VIEW_CORNERS); do \
		$(ORFS) RUN_SCRIPT=$(abspath flow/tdp_channel/write_views.tcl) RUN_LOG_NAME_STEM=7_views_$$corner \
			VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) run > $(CHANNEL_DIR)/views_$$corner.log 2>&1 \
			|| { tail -20 $(CHANNEL_DIR)/views_$$corner.log; exit 1; }; \
		grep -E "^write_views" $(CHANNEL_DIR)/views_$$corner.log; \
	done
	$(PYTHON) flow/tdp_channel/split_supply_pins.py $(VIEWS_DIR)/tdp_channel.lef $(SUPPLY_PIN_CUTS)
views-tdp_channel: $(VIEWS_DIR)/tdp_channel.lef

# Per-layer RC of the estimates against the routed extraction, and the slack
# of every endpoint from each stage to the routed extraction
# The flow still estimates with the kit's values; flow/tdp_channel/layer_rc.tcl
# holds the fitted ones of run tdp_channel rc 1.
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
rc-tdp_channel: $(FINAL_DIR)/tdp_channel.def
	$(PYTHON) scripts/rc_correlation.py --rc $(PLATFORM_DIR)/setRC.tcl --lef $(TECH_LEF) \
		--def $(ORFS_RESULTS)/6_final.def --spef $(ORFS_RESULTS)/6_final.spef \
		--table $(CHANNEL_DIR)/rc_correlation.rst --write-rc $(CHANNEL_DIR)/layer_rc.tcl
MARGIN_STAGES = 3_place 4_cts 5_1_grt 5_3_fillcell 6_final
margins-tdp_channel: $(FINAL_DIR)/tdp_channel.def
	for stage in $(MARGIN_STAGES); do $(MAKE) --no-print-directory stage-report-tdp_channel STAGE=$$stage || exit 1; done
	$(PYTHON) scripts/stage_margins.py --tree $(CHANNEL_DIR)/endpoints_4_cts --routed $(CHANNEL_DIR)/endpoints_6_final \
		--unrepaired $(CHANNEL_DIR)/endpoints_5_3_fillcell --stage placement=$(CHANNEL_DIR)/endpoints_3_place \
		--stage tree=$(CHANNEL_DIR)/endpoints_4_cts --stage "global route=$(CHANNEL_DIR)/endpoints_5_1_grt" \
		--settings flow/tdp_channel/route.mk --table $(CHANNEL_DIR)/stage_margins.rst

# The top's estimates keep the kit's RC, compared with the ECO's last extraction
rc-dunleer_tdp:
	$(PYTHON) scripts/rc_correlation.py --rc $(PLATFORM_DIR)/setRC.tcl --lef $(TECH_LEF) \
		--def $(TOP_RESULTS)/6_final.def --spef $(TOP_RESULTS)/5_4_eco_1.spef \
		--table $(TOP_DIR)/rc_correlation.rst --write-rc $(TOP_DIR)/layer_rc.tcl

# Early sign-off on the placed DEF
early-tdp_channel: $(ORFS_RESULTS)/3_place.odb
	signoff run signoff/tdp_channel.toml --early $(ORFS_RESULTS)/3_place.def --out $(CHANNEL_DIR)/early

# Floorplan check on the placed partition
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(ORFS_RESULTS)/3_place.def \
		--config flow/tdp_channel/config.mk --platform $(PLATFORM_DIR) \
		--field-lef $(FIELD_LEF) --cell-lefs $(PLATFORM_DIR)/lef --project-root $(CURDIR)

# Tests of the project's own checks
test: $(PLATFORM_STAMP) $(FIELD_LEF)
	$(PYTHON) tests/test_check_floorplan.py
	$(PYTHON) tests/test_layout_scripts.py

# Reference model tests and the testbench
model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests
bench:
	tb/run.sh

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

# Picture of the routed partition
picture-final-tdp_channel: $(FINAL_DIR)/tdp_channel.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(abspath $(FINAL_DIR)/tdp_channel.def) \
	PICTURE_PNG=$(abspath runs/tdp_channel.png) PICTURE_RESOLUTION=0.25 \
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	convert runs/tdp_channel.png -resize 50% -colors 64 runs/tdp_channel.png

# Placed timing and congestion at the slow corner
report-tdp_channel: $(ORFS_RESULTS)/3_place.odb
	$(ORFS) RUN_SCRIPT=$(abspath flow/tdp_channel/report_placed.tcl) RUN_LOG_NAME_STEM=3_report run \
		> $(CHANNEL_DIR)/report_placed.log 2>&1 || (tail -20 $(CHANNEL_DIR)/report_placed.log; exit 1)
	grep -E "^(worst slack|tns)|overflow|Total" $(CHANNEL_DIR)/report_placed.log | head -20

# Top early sign-off on the synthesized netlist
early-dunleer_tdp: $(TOP_NETLIST)
	signoff run signoff/dunleer_tdp.toml --early $(TOP_NETLIST) --out $(TOP_DIR)/early

# Sign-off groups that need only the sources
ci-signoff-dunleer_tdp: $(FIELD_LEF)
	signoff run signoff/dunleer_tdp.toml --only lock,design,bench,mutants --out $(BUILD)/ci/dunleer_tdp
ci-signoff-tdp_channel: $(FIELD_LEF)
	signoff run signoff/tdp_channel.toml --only lock,design,bench --out $(BUILD)/ci/tdp_channel

# Continuous integration, the README's test command
ci:
	$(PYTHON) scripts/run_ci.py
include flow/dunleer_tdp/rules.mk
include tools/equiv.mk
include tools/checks.mk

# Whole sign-off of both levels from a clean checkout, then the project's own checks
# Every step runs even after a failure, so one call lists all the open work.
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory views-tdp_channel finish-tdp_channel || failed="$$failed partition-layout"; \
	signoff run signoff/tdp_channel.toml --out $(CHANNEL_DIR)/so_full || failed="$$failed tdp_channel"; \
	$(MAKE) --no-print-directory finish-dunleer_tdp || failed="$$failed top-layout"; \
	signoff run signoff/dunleer_tdp.toml --out $(TOP_DIR)/so_full || failed="$$failed dunleer_tdp"; \
	for check in rc-tdp_channel margins-tdp_channel scan-shift-tdp_channel scan-shift-dunleer_tdp \
		xcheck flat-timing; do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: open:$$failed"; exit 1; fi; \
	echo "signoff: both levels and every own check pass"
