# dunleer_tdp layout targets

TOP_FLOW := $(abspath flow/dunleer_tdp)
TOP_BUILD := $(abspath build/dunleer_tdp)
TOP_RESULTS := $(TOP_BUILD)/results/asap7/dunleer_tdp/base
TOP_FINAL := $(TOP_BUILD)/final
TOP_STAMP = $(PYTHON) $(abspath scripts/content_stamp.py)

# Inputs
TOP_PLATFORM_DIR ?= $(if $(PLATFORM_DIR),$(PLATFORM_DIR),$(abspath build/platform/asap7))
TOP_NETLIST ?= build/dunleer_tdp/synth/dunleer_tdp.v
TOP_SDC ?= constraints/dunleer_tdp.func.sdc
TOP_PARTITION_VIEWS ?= $(abspath build/tdp_channel/views)
TOP_PARTITION_LEF ?= $(TOP_PARTITION_VIEWS)/tdp_channel.lef
TOP_PARTITION_LIB ?= $(TOP_PARTITION_VIEWS)/tdp_channel_slow.lib
TOP_PARTITION_FAST_LIB ?= $(TOP_PARTITION_VIEWS)/tdp_channel_fast.lib
TOP_PARTITION_GDS ?= $(abspath build/tdp_channel/final/tdp_channel.gds)

# Placed partition DEF, or the field's corner inside the partition as "X Y" in um
TOP_FIELD ?= $(abspath build/tdp_channel/final/tdp_channel.def)

# Threads and cores
#   Six threads, pinned, so that the run does not take cores from others.
TOP_THREADS ?= 6
TOP_CPUS ?= 9-14

TOP_FLOORPLAN_MK := $(TOP_BUILD)/floorplan.mk

TOP_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
	WORK_HOME=$(TOP_BUILD) \
	NUM_CORES=$(TOP_THREADS) \
	$(ORFS_TOOL_VARS) \
	TOP_PLATFORM_DIR=$(TOP_PLATFORM_DIR) \
	TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
	TOP_SDC=$(abspath $(TOP_SDC)) \
	TOP_PARTITION_LEF=$(TOP_PARTITION_LEF) \
	TOP_PARTITION_LIB=$(TOP_PARTITION_LIB) \
	TOP_PARTITION_FAST_LIB=$(TOP_PARTITION_FAST_LIB) \
	TOP_PARTITION_GDS=$(TOP_PARTITION_GDS) \
	TOP_FLOORPLAN_MK=$(TOP_FLOORPLAN_MK) \
	-o $(TOP_RESULTS)/1_2_yosys.v \
	-o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan-dunleer_tdp place-dunleer_tdp cts-dunleer_tdp grt-dunleer_tdp route-dunleer_tdp \
	eco-dunleer_tdp finish-dunleer_tdp picture-dunleer_tdp stage-report-dunleer_tdp \
	signoff-timing-dunleer_tdp signoff-dunleer_tdp clean-dunleer_tdp

# Partition views and layout
#   These are only read, never made here: the partition's own targets build
#   them, so they enter by their content alone and are no prerequisites.
#   The outline, pins and field decide the floorplan, the timing views the
#   placement and all after it.
$(TOP_BUILD)/partition.sha: FORCE
	@$(TOP_STAMP) $@ $(TOP_PARTITION_LEF) $(filter %.def,$(TOP_FIELD))
$(TOP_BUILD)/partition_timing.sha: FORCE
	@$(TOP_STAMP) $@ $(TOP_PARTITION_LIB) $(TOP_PARTITION_FAST_LIB)

# Size the die from the partition outline and field
#   The file is replaced only when its content changes, since the floorplan
#   stage follows its date.
$(TOP_FLOORPLAN_MK): $(TOP_FLOW)/floorplan_size.tcl $(TOP_BUILD)/partition.sha
	mkdir -p $(dir $@)
	tclsh $(TOP_FLOW)/floorplan_size.tcl $(TOP_PARTITION_LEF) "$(TOP_FIELD)" $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

# Stamps of each stage's scripts and settings
#   A stage is redone when the content of what it reads changes.
$(TOP_BUILD)/floorplan.sha: FORCE | $(TOP_NETLIST) $(TOP_FLOORPLAN_MK)
	@$(TOP_STAMP) $@ $(TOP_NETLIST) $(TOP_SDC) $(TOP_FLOORPLAN_MK) $(TOP_PARTITION_LEF) \
		$(addprefix $(TOP_FLOW)/,config.mk scan_swap.tcl place_partitions.tcl place_top_pins.tcl \
		tapcell.tcl pdn.tcl)
$(TOP_BUILD)/place.sha: FORCE | $(TOP_BUILD)/partition_timing.sha
	@$(TOP_STAMP) $@ $(TOP_BUILD)/partition_timing.sha $(addprefix $(TOP_FLOW)/,global_place_pre.tcl global_place_post.tcl \
		top_logic_region.tcl phy_stage_region.tcl reset_region.tcl spine_stages.tcl phy_repeaters.tcl spine_trunks.tcl \
		spine_repeaters.tcl scan_stitch.tcl config.mk)
$(TOP_BUILD)/cts.sha: FORCE
	@$(TOP_STAMP) $@ $(TOP_SDC) $(addprefix $(TOP_FLOW)/,route.mk pre_cts.tcl post_cts.tcl \
		clock_trunk.tcl clock_balance.tcl hold_cells.tcl)
$(TOP_BUILD)/grt.sha: FORCE
	@$(TOP_STAMP) $@ $(addprefix $(TOP_FLOW)/,route.mk hold_cells.tcl pre_global_route.tcl)
$(TOP_BUILD)/eco.sha: FORCE
	@$(TOP_STAMP) $@ $(addprefix $(TOP_FLOW)/,eco.tcl hold_cells.tcl extract.tcl) $(abspath flow/port_buffers.tcl)
$(TOP_BUILD)/finish.sha: FORCE
	@$(TOP_STAMP) $@ $(TOP_FLOW)/layer_rc.tcl $(TOP_PARTITION_GDS)

# Hand the synthesized netlist and constraints to the flow
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/floorplan.sha
	mkdir -p $(dir $@)
	cp $(TOP_NETLIST) $@
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

# Floorplan: partitions, pins, rows, taps, grid and scan flops
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_FLOORPLAN_MK) $(TOP_RESULTS)/1_2_yosys.v
	@echo "layout: dunleer_tdp floorplan"
	$(TOP_ORFS) do-1_synth do-floorplan
floorplan-dunleer_tdp: $(TOP_RESULTS)/2_floorplan.odb

# Placement, PHY repeaters and scan chains
#   Timing is first repaired over the clock tree.
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/place.sha
	@echo "layout: dunleer_tdp placement"
	$(TOP_ORFS) do-place

# Timing, congestion, the placed DEF and its picture
$(TOP_RESULTS)/3_place.def: $(TOP_RESULTS)/3_place.odb \
		$(TOP_FLOW)/report_place.tcl $(TOP_FLOW)/place_image.tcl
	@echo "layout: dunleer_tdp placed report"
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=3_7_report_place
	TOP_PLATFORM_DIR=$(TOP_PLATFORM_DIR) TOP_PARTITION_LEF=$(TOP_PARTITION_LEF) \
	TOP_DEF=$@ TOP_IMAGE=$(TOP_BUILD)/dunleer_tdp_place.png \
	QT_QPA_PLATFORM=offscreen taskset -c $(TOP_CPUS) openroad -no_init -exit \
		-threads $(TOP_THREADS) $(TOP_FLOW)/place_image.tcl
place-dunleer_tdp: $(TOP_RESULTS)/3_place.def

# Clock tree and the repair over it
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/cts.sha
	@echo "layout: dunleer_tdp clock tree"
	$(TOP_ORFS) do-cts
cts-dunleer_tdp: $(TOP_RESULTS)/4_cts.odb

# Global route, repair on its parasitics, and antenna repair
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_BUILD)/grt.sha
	@echo "layout: dunleer_tdp global route"
	$(TOP_ORFS) do-grt
grt-dunleer_tdp: $(TOP_RESULTS)/5_1_grt.odb

# Detailed route and filler cells
$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb
	@echo "layout: dunleer_tdp detailed route"
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell
route-dunleer_tdp: $(TOP_RESULTS)/5_3_fillcell.odb

# Timing ECO on the routed database, which finish takes as 5_route.odb
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_BUILD)/eco.sha
	@echo "layout: dunleer_tdp ECO"
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run \
		> $(TOP_BUILD)/eco.log 2>&1 || (tail -20 $(TOP_BUILD)/eco.log; exit 1)
	grep -E "^(worst slack|tns)|^eco:" $(TOP_BUILD)/eco.log
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/5_route.sdc
eco-dunleer_tdp: $(TOP_RESULTS)/5_route.odb

# Final report, GDS merged with the partitions', and the files sign-off reads
$(TOP_FINAL)/dunleer_tdp.def $(TOP_FINAL)/dunleer_tdp.gds &: $(TOP_RESULTS)/5_route.odb $(TOP_BUILD)/finish.sha
	@echo "layout: dunleer_tdp finish"
	$(TOP_ORFS) do-finish do-gds
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/dunleer_tdp.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/dunleer_tdp.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/dunleer_tdp.v
finish-dunleer_tdp: $(TOP_FINAL)/dunleer_tdp.def

# Picture of the routed top
TOP_PICTURE_LEFS = $(TOP_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L,$(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_PARTITION_LEF)
picture-dunleer_tdp: $(TOP_FINAL)/dunleer_tdp.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_DEF=$(TOP_FINAL)/dunleer_tdp.def \
	PICTURE_PNG=$(abspath runs/dunleer_tdp.png) PICTURE_RESOLUTION=1.0 \
	taskset -c $(TOP_CPUS) openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	convert runs/dunleer_tdp.png -resize 50% -colors 64 runs/dunleer_tdp.png

# Timing of a stage: make stage-report-dunleer_tdp STAGE=4_cts
# The routed stages are timed on their own extraction, 5_3_fillcell before the ECO.
TOP_STAGE ?= 4_cts
stage-report-dunleer_tdp:
	$(if $(filter 5_3_fillcell,$(TOP_STAGE)),cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/5_3_fillcell.sdc)
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/report_stage.tcl RUN_LOG_NAME_STEM=report_$(TOP_STAGE) \
		REPORT_STAGE=$(TOP_STAGE) REPORT_ENDPOINTS=$(TOP_BUILD)/endpoints_$(TOP_STAGE) \
		> $(TOP_BUILD)/report_$(TOP_STAGE).log 2>&1 \
		|| (tail -20 $(TOP_BUILD)/report_$(TOP_STAGE).log; exit 1)
	grep -E "^report_stage" $(TOP_BUILD)/report_$(TOP_STAGE).log

# Every endpoint that passes after the tree must pass on the routed extraction
# before the ECO
TOP_MARGIN_STAGES = 3_place 4_cts 5_3_fillcell
.PHONY: margins-dunleer_tdp
margins-dunleer_tdp: $(TOP_FINAL)/dunleer_tdp.def
	for stage in $(TOP_MARGIN_STAGES); do $(MAKE) --no-print-directory stage-report-dunleer_tdp TOP_STAGE=$$stage || exit 1; done
	$(PYTHON) scripts/stage_margins.py --tree $(TOP_BUILD)/endpoints_4_cts --routed $(TOP_BUILD)/endpoints_5_3_fillcell \
		--stage placement=$(TOP_BUILD)/endpoints_3_place --settings flow/dunleer_tdp/route.mk --table $(TOP_BUILD)/stage_margins.rst

# Sign-off: slack and electrical between layouts, then the whole run
signoff-timing-dunleer_tdp: $(TOP_FINAL)/dunleer_tdp.def
	signoff run signoff/dunleer_tdp.toml --only slack,electrical --out $(TOP_BUILD)/so_timing
signoff-dunleer_tdp: $(TOP_FINAL)/dunleer_tdp.def
	signoff run signoff/dunleer_tdp.toml --out $(TOP_BUILD)/so_full

clean-dunleer_tdp:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects \
		$(TOP_FLOORPLAN_MK) $(TOP_FINAL) $(TOP_BUILD)/*.sha
