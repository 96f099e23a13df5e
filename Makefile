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
	tapcell.tcl pdn.tcl supply_m6.tcl) constraints/tdp_channel.func.sdc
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
	@$(STAMP) $@ flow/tdp_channel/eco.tcl flow/port_buffers.tcl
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
	$(PYTHON) scripts/stage_margins.py --tree $(CHANNEL_DIR)/endpoints_4_cts --routed $(CHANNEL_DIR)/endpoints_5_3_fillcell \
		--final $(CHANNEL_DIR)/endpoints_6_final --stage placement=$(CHANNEL_DIR)/endpoints_3_place \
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
		--config flow/tdp_channel/config.mk --platform $(PLATFORM_DIR) --tech-lef $(TECH_LEF) \
		--field-lef $(FIELD_LEF) --cell-lefs $(PLATFORM_DIR)/lef --project-root $(CURDIR)

# Reserved M6 tracks on the routed partition, which is never rebuilt here
check-m6-tdp_channel:
	$(PYTHON) scripts/check_floorplan.py --m6-only --def $(ORFS_RESULTS)/6_final.def --tech-lef $(TECH_LEF)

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
# Both runs write their figures to runs/signoff.csv.
SIGNOFF_FLAGS ?= --record
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory views-tdp_channel finish-tdp_channel || failed="$$failed partition-layout"; \
	signoff run signoff/tdp_channel.toml $(SIGNOFF_FLAGS) --out $(CHANNEL_DIR)/so_full || failed="$$failed tdp_channel"; \
	$(MAKE) --no-print-directory finish-dunleer_tdp || failed="$$failed top-layout"; \
	signoff run signoff/dunleer_tdp.toml $(SIGNOFF_FLAGS) --out $(TOP_DIR)/so_full || failed="$$failed dunleer_tdp"; \
	for check in rc-tdp_channel margins-tdp_channel margins-dunleer_tdp check-m6-tdp_channel scan-shift-tdp_channel \
		scan-shift-dunleer_tdp xcheck flat-timing; do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: open:$$failed"; exit 1; fi; \
	echo "signoff: both levels and every own check pass"

# Hand-off of the quadrant to the die: make handoff
# The built layouts and views enter as they are and are never rebuilt here, so
# a missing one stops the hand-off instead of starting a layout run.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/scratch_handoff
HANDOFF_CPUS ?= 0-3
HANDOFF_THREADS ?= 2
HANDOFF_TOP_THREADS ?= 4
# The top's database takes about 13 GB in each view session.
HANDOFF_TOP_MEMORY_GB ?= 18
HANDOFF_RUN_tdp_channel ?= tdp_channel route 4
HANDOFF_RUN_dunleer_tdp ?= dunleer_tdp route 10
HANDOFF_CORNER_slow := SS
HANDOFF_CORNER_typical := TT
HANDOFF_CORNER_fast := FF
HANDOFF_VIEW_CORNER_SS := slow
HANDOFF_VIEW_CORNER_TT := typical
HANDOFF_VIEW_CORNER_FF := fast
HANDOFF_LOG_DIRS = LOG_DIR=$(abspath $(HANDOFF_WORK))/logs OBJECTS_DIR=$(abspath $(HANDOFF_WORK))/objects \
	REPORTS_DIR=$(abspath $(HANDOFF_WORK))/reports

.PHONY: handoff handoff-spef-tdp_channel handoff-views-dunleer_tdp check-handoff-views check-handoff-views-dunleer_tdp \
	test-handoff

# The partition's flow, run from the hand-off's own folder
HANDOFF_ORFS = taskset -c $(HANDOFF_CPUS) $(MAKE) --no-print-directory -C $(abspath $(HANDOFF_WORK)) \
	-f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/tdp_channel/config.mk) WORK_HOME=$(ORFS_WORK) \
	PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) FIELD_DIR=$(abspath $(FIELD_DIR)) \
	NUM_CORES=$(HANDOFF_THREADS) $(ORFS_TOOL_VARS) $(HANDOFF_LOG_DIRS)

# Partition parasitics at each corner, one session each
HANDOFF_SPEF_DIR := $(HANDOFF_WORK)/tdp_channel
HANDOFF_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_SPEF_DIR)/tdp_channel_$(HANDOFF_CORNER_$(corner)).spef)
$(HANDOFF_SPEF_DIR)/spef.sha: FORCE
	@$(STAMP) $@ flow/tdp_channel/write_spef.tcl $(ORFS_RESULTS)/6_final.odb $(PLATFORM_DIR)/rcx_patterns.rules \
		$(PLATFORM_DIR)/setRC.tcl
$(HANDOFF_SPEF_DIR)/tdp_channel_%.spef: $(HANDOFF_SPEF_DIR)/spef.sha
	@echo "handoff: tdp_channel parasitics at $*"
	$(HANDOFF_ORFS) RUN_SCRIPT=$(abspath flow/tdp_channel/write_spef.tcl) RUN_LOG_NAME_STEM=spef_$* \
		SPEF_CORNER=$* VIEW_CORNER=$(HANDOFF_VIEW_CORNER_$*) SPEF_OUT=$(abspath $@) run > $(HANDOFF_SPEF_DIR)/spef_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_SPEF_DIR)/spef_$*.log; exit 1; }
	grep -E "^write_spef" $(HANDOFF_SPEF_DIR)/spef_$*.log
handoff-spef-tdp_channel: $(HANDOFF_SPEFS)

# Top views at each corner, one session each, and its abstract
HANDOFF_TOP_VIEWS := $(HANDOFF_WORK)/dunleer_tdp
$(HANDOFF_TOP_VIEWS)/views.sha: FORCE
	@$(STAMP) $@ flow/dunleer_tdp/write_views.tcl $(TOP_SDC) $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef \
		$(foreach corner,$(VIEW_CORNERS),$(TOP_PARTITION_VIEWS)/tdp_channel_$(corner).lib)
$(HANDOFF_TOP_VIEWS)/dunleer_tdp.lef: TOP_CPUS = $(HANDOFF_CPUS)
$(HANDOFF_TOP_VIEWS)/dunleer_tdp.lef: TOP_THREADS = $(HANDOFF_TOP_THREADS)
$(HANDOFF_TOP_VIEWS)/dunleer_tdp.lef: $(HANDOFF_TOP_VIEWS)/views.sha
	@free -g | awk '/^Mem:/ { print "handoff: " $$7 " GB available"; if ($$7 < $(HANDOFF_TOP_MEMORY_GB)) { \
		print "handoff: the top views need $(HANDOFF_TOP_MEMORY_GB) GB"; exit 1 } }'
	for corner in $(VIEW_CORNERS); do \
		echo "handoff: dunleer_tdp views at $$corner"; \
		(cd $(HANDOFF_TOP_VIEWS) && $(TOP_ORFS) RUN_SCRIPT=$(TOP_FLOW)/write_views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner VIEWS_DIR=$(abspath $(HANDOFF_TOP_VIEWS)) \
			TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TOP_PARTITION_VIEWS)/tdp_channel_typical.lib' \
			$(HANDOFF_LOG_DIRS) run) > $(HANDOFF_TOP_VIEWS)/views_$$corner.log 2>&1 \
			|| { tail -20 $(HANDOFF_TOP_VIEWS)/views_$$corner.log; exit 1; }; \
		grep -E "^write_views" $(HANDOFF_TOP_VIEWS)/views_$$corner.log; \
	done
handoff-views-dunleer_tdp: $(HANDOFF_TOP_VIEWS)/dunleer_tdp.lef

# Cells and macros of each corner, as the view sessions read them
HANDOFF_CELL_LIBS = $(foreach vt,RVT LVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
HANDOFF_LIBS_tdp_channel = $(call HANDOFF_CELL_LIBS,$(HANDOFF_CORNER_$(1))) $(SRAM_LIB) $(FIELD_DIR)/tdp_tsv_field_$(1).lib
HANDOFF_LIBS_dunleer_tdp = $(call HANDOFF_CELL_LIBS,$(HANDOFF_CORNER_$(1))) $(TOP_PARTITION_VIEWS)/tdp_channel_$(1).lib

# View checks: sessions and constraints, then sampled arcs against OpenSTA on
# the routed netlist and parasitics
# The view's timer and OpenSTA differ by up to 11.1 ps on the partition's
# sampled arcs (slot_wr_pop[1] setup at SS, through an AO33 with two inputs on
# one net), always on the pessimistic side, so a view may ask up to 15 ps more
# than the routed netlist needs and promise at most 1 ps more.
HANDOFF_CHECKS := $(HANDOFF_WORK)/checks
HANDOFF_LIB_CHECK = --optimism 1.0 --pessimism 15.0 --threads $(HANDOFF_THREADS) --work $(HANDOFF_CHECKS)
check-handoff-views: $(HANDOFF_SPEFS)
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	$(PYTHON) scripts/handoff_sessions.py --label tdp_channel --sdc constraints/tdp_channel.views.sdc \
		$(foreach corner,$(VIEW_CORNERS),--log $(corner)=$(CHANNEL_DIR)/views_$(corner).log \
		--view $(corner)=$(VIEWS_DIR)/tdp_channel_$(corner).lib) \
		> $(HANDOFF_CHECKS)/sessions_tdp_channel.txt 2>&1 || status=1; \
	cat $(HANDOFF_CHECKS)/sessions_tdp_channel.txt; \
	$(foreach corner,$(VIEW_CORNERS),taskset -c $(HANDOFF_CPUS) $(PYTHON) scripts/handoff_lib_check.py \
		--label tdp_channel_$(corner) --view $(VIEWS_DIR)/tdp_channel_$(corner).lib --cell tdp_channel \
		--netlist $(FINAL_DIR)/tdp_channel.v --spef $(HANDOFF_SPEF_DIR)/tdp_channel_$(HANDOFF_CORNER_$(corner)).spef \
		--sdc constraints/tdp_channel.views.sdc $(addprefix --lib ,$(call HANDOFF_LIBS_tdp_channel,$(corner))) \
		--report $(HANDOFF_CHECKS)/lib_check_tdp_channel_$(corner).txt $(HANDOFF_LIB_CHECK) || status=1;) \
	exit $$status

# The top's checks read its whole routed netlist and parasitics. The resets
# and scan ports are left out of the sample: the resets carry a maximum delay
# that ignores clock latency, and the functional constraints end the scan
# outputs in a false path, which the timing model does not hold.
check-handoff-views-dunleer_tdp: $(HANDOFF_TOP_VIEWS)/dunleer_tdp.lef
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	$(PYTHON) scripts/handoff_sessions.py --label dunleer_tdp --sdc $(HANDOFF_TOP_VIEWS)/dunleer_tdp.views.sdc \
		$(foreach corner,$(VIEW_CORNERS),--log $(corner)=$(HANDOFF_TOP_VIEWS)/views_$(corner).log \
		--view $(corner)=$(HANDOFF_TOP_VIEWS)/dunleer_tdp_$(corner).lib) \
		> $(HANDOFF_CHECKS)/sessions_dunleer_tdp.txt 2>&1 || status=1; \
	cat $(HANDOFF_CHECKS)/sessions_dunleer_tdp.txt; \
	$(foreach corner,$(VIEW_CORNERS),taskset -c $(HANDOFF_CPUS) $(PYTHON) scripts/handoff_lib_check.py \
		--label dunleer_tdp_$(corner) --view $(HANDOFF_TOP_VIEWS)/dunleer_tdp_$(corner).lib --cell dunleer_tdp \
		--netlist $(TOP_FINAL)/dunleer_tdp.v --spef $(TOP_RESULTS)/6_final.spef \
		--sdc $(HANDOFF_TOP_VIEWS)/dunleer_tdp.views.sdc --clock ck_core --clock ck_ring --skip 'rst_.*' --skip 'scan_.*' \
		$(addprefix --lib ,$(call HANDOFF_LIBS_dunleer_tdp,$(corner))) \
		--report $(HANDOFF_CHECKS)/lib_check_dunleer_tdp_$(corner).txt $(HANDOFF_LIB_CHECK) || status=1;) \
	exit $$status

# Files of the hand-off, by name in its folder
HANDOFF_ITEMS = \
	tdp_channel/tdp_channel.gds=$(FINAL_DIR)/tdp_channel.gds \
	tdp_channel/tdp_channel.lef=$(VIEWS_DIR)/tdp_channel.lef \
	$(foreach corner,$(VIEW_CORNERS),tdp_channel/tdp_channel_$(corner).lib=$(VIEWS_DIR)/tdp_channel_$(corner).lib \
		tdp_channel/tdp_channel_$(HANDOFF_CORNER_$(corner)).spef=$(HANDOFF_SPEF_DIR)/tdp_channel_$(HANDOFF_CORNER_$(corner)).spef \
		tdp_channel/logs/views_$(corner).log=$(CHANNEL_DIR)/views_$(corner).log \
		tdp_channel/logs/spef_$(HANDOFF_CORNER_$(corner)).log=$(HANDOFF_SPEF_DIR)/spef_$(HANDOFF_CORNER_$(corner)).log \
		dunleer_tdp/dunleer_tdp_$(corner).lib=$(HANDOFF_TOP_VIEWS)/dunleer_tdp_$(corner).lib \
		dunleer_tdp/logs/views_$(corner).log=$(HANDOFF_TOP_VIEWS)/views_$(corner).log) \
	tdp_channel/tdp_channel.v=$(FINAL_DIR)/tdp_channel.v \
	$(foreach mode,func shift views,tdp_channel/tdp_channel.$(mode).sdc=constraints/tdp_channel.$(mode).sdc) \
	dunleer_tdp/dunleer_tdp.gds=$(TOP_FINAL)/dunleer_tdp.gds \
	dunleer_tdp/dunleer_tdp.lef=$(HANDOFF_TOP_VIEWS)/dunleer_tdp.lef \
	dunleer_tdp/dunleer_tdp.v=$(TOP_FINAL)/dunleer_tdp.v \
	dunleer_tdp/dunleer_tdp.spef=$(TOP_RESULTS)/6_final.spef \
	$(foreach mode,func shift,dunleer_tdp/dunleer_tdp.$(mode).sdc=constraints/dunleer_tdp.$(mode).sdc) \
	dunleer_tdp/dunleer_tdp.views.sdc=$(HANDOFF_TOP_VIEWS)/dunleer_tdp.views.sdc \
	platform/build_platform.py=platform/build_platform.py platform/vt_share.py=platform/vt_share.py \
	doc/integration.rst=doc/integration.rst doc/platform.rst=doc/platform.rst
HANDOFF_OPTIONAL = \
	reports/rc_correlation.rst=$(CHANNEL_DIR)/rc_correlation.rst reports/layer_rc.tcl=$(CHANNEL_DIR)/layer_rc.tcl \
	reports/stage_margins.rst=$(CHANNEL_DIR)/stage_margins.rst \
	$(foreach level,tdp_channel dunleer_tdp,checks/sessions_$(level).txt=$(HANDOFF_CHECKS)/sessions_$(level).txt \
		$(foreach corner,$(VIEW_CORNERS),checks/lib_check_$(level)_$(corner).txt=$(HANDOFF_CHECKS)/lib_check_$(level)_$(corner).txt))
HANDOFF_RUNS = \
	--run 'tdp_channel/*.spef=$(HANDOFF_RUN_tdp_channel), extracted for the hand-off' \
	--run 'tdp_channel/logs/spef_*=$(HANDOFF_RUN_tdp_channel), extracted for the hand-off' \
	--run 'tdp_channel/*.sdc=repository' --run 'tdp_channel/*=$(HANDOFF_RUN_tdp_channel)' \
	--run 'dunleer_tdp/*.lib=$(HANDOFF_RUN_dunleer_tdp), views written for the hand-off' \
	--run 'dunleer_tdp/*.lef=$(HANDOFF_RUN_dunleer_tdp), views written for the hand-off' \
	--run 'dunleer_tdp/logs/*=$(HANDOFF_RUN_dunleer_tdp), views written for the hand-off' \
	--run 'dunleer_tdp/dunleer_tdp.views.sdc=$(HANDOFF_RUN_dunleer_tdp), views written for the hand-off' \
	--run 'dunleer_tdp/*.sdc=repository' --run 'dunleer_tdp/*=$(HANDOFF_RUN_dunleer_tdp)' \
	--run 'reports/*=$(HANDOFF_RUN_tdp_channel), make rc-tdp_channel and margins-tdp_channel' \
	--run 'checks/*dunleer_tdp*=make check-handoff-views-dunleer_tdp' --run 'checks/*=make check-handoff-views' \
	--run 'platform/*=repository' --run 'doc/*=repository'

# Every check runs even after a failure, and the manifest records each verdict.
handoff: $(HANDOFF_SPEFS) $(HANDOFF_TOP_VIEWS)/dunleer_tdp.lef
	@partition=PASS; top=PASS; \
	$(MAKE) --no-print-directory check-handoff-views || partition=FAIL; \
	$(MAKE) --no-print-directory check-handoff-views-dunleer_tdp || top=FAIL; \
	$(PYTHON) scripts/handoff_pack.py --out $(HANDOFF_DIR) $(addprefix --item ,$(HANDOFF_ITEMS)) \
		$(addprefix --optional ,$(HANDOFF_OPTIONAL)) $(HANDOFF_RUNS) \
		--target 'reports/rc_*=rc-tdp_channel' --target 'reports/layer_rc.tcl=rc-tdp_channel' \
		--target 'reports/stage_*=margins-tdp_channel' --target 'checks/*dunleer_tdp*=check-handoff-views-dunleer_tdp' \
		--target 'checks/*=check-handoff-views' \
		--status "tdp_channel views=$$partition" --status "dunleer_tdp views=$$top" || exit 1; \
	[ $$partition$$top = PASSPASS ] || { echo "handoff: written with open checks, see $(HANDOFF_DIR)/MANIFEST"; exit 1; }

# The view checks on bad inputs
test-handoff: $(HANDOFF_SPEFS)
	$(PYTHON) tests/test_handoff.py --work $(HANDOFF_WORK)/test --cpus $(HANDOFF_CPUS) \
		--view $(VIEWS_DIR)/tdp_channel_slow.lib --netlist $(FINAL_DIR)/tdp_channel.v \
		--spef $(HANDOFF_SPEF_DIR)/tdp_channel_SS.spef $(addprefix --lib ,$(call HANDOFF_LIBS_tdp_channel,slow)) \
		$(foreach corner,$(VIEW_CORNERS),--log $(corner)=$(CHANNEL_DIR)/views_$(corner).log)
