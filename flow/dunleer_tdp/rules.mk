# dunleer_tdp layout targets

TOP_FLOW := $(abspath flow/dunleer_tdp)
TOP_BUILD := $(abspath build/dunleer_tdp)
TOP_RESULTS := $(TOP_BUILD)/results/asap7/dunleer_tdp/base

# Inputs
TOP_PLATFORM_DIR ?= $(if $(PLATFORM_DIR),$(PLATFORM_DIR),$(abspath build/platform/asap7))
TOP_NETLIST ?= build/dunleer_tdp/synth/dunleer_tdp.v
TOP_SDC ?= constraints/dunleer_tdp.func.sdc
TOP_PARTITION_LEF ?= $(abspath build/tdp_channel/views/tdp_channel.lef)
TOP_PARTITION_LIB ?= $(abspath build/tdp_channel/views/tdp_channel_slow.lib)

# Placed partition DEF, or the field's corner inside the partition as "X Y" in um
TOP_FIELD ?= $(abspath build/tdp_channel/final/tdp_channel.def)

# Threads and cores
#   Four threads, pinned, so that the run does not take cores from others.
TOP_THREADS ?= 4
TOP_CPUS ?= 8-11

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
	TOP_FLOORPLAN_MK=$(TOP_FLOORPLAN_MK) \
	-o $(TOP_RESULTS)/1_2_yosys.v \
	-o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan-dunleer_tdp place-dunleer_tdp clean-dunleer_tdp

# Size the die from the partition outline
$(TOP_FLOORPLAN_MK): $(TOP_FLOW)/floorplan_size.tcl $(TOP_PARTITION_LEF) $(filter %.def,$(TOP_FIELD))
	mkdir -p $(dir $@)
	tclsh $(TOP_FLOW)/floorplan_size.tcl $(TOP_PARTITION_LEF) "$(TOP_FIELD)" $@

# Hand the synthesized netlist and constraints to the flow
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC)
	mkdir -p $(dir $@)
	cp $< $@

# Floorplan: partitions, pins, rows, taps and grid
TOP_FLOORPLAN_FILES = $(addprefix $(TOP_FLOW)/,config.mk place_partitions.tcl place_top_pins.tcl \
	tapcell.tcl pdn.tcl)
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_FLOORPLAN_MK) $(TOP_RESULTS)/1_2_yosys.v \
		$(TOP_RESULTS)/1_2_yosys.sdc $(TOP_FLOORPLAN_FILES) $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB)
	@echo "layout: dunleer_tdp floorplan"
	$(TOP_ORFS) do-1_synth do-floorplan
floorplan-dunleer_tdp: $(TOP_RESULTS)/2_floorplan.odb

# Placement, then one timing repair on the placed design
$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_RESULTS)/2_floorplan.odb \
		$(TOP_FLOW)/top_logic_region.tcl $(TOP_FLOW)/phy_repeaters.tcl
	@echo "layout: dunleer_tdp placement"
	$(TOP_ORFS) do-place do-3_6_place_repair_timing

# Timing, congestion, the placed DEF and its picture
$(TOP_RESULTS)/3_place.def: $(TOP_RESULTS)/3_6_place_repair_timing.odb \
		$(TOP_FLOW)/report_place.tcl $(TOP_FLOW)/place_image.tcl
	@echo "layout: dunleer_tdp placed report"
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=3_7_report_place
	TOP_PLATFORM_DIR=$(TOP_PLATFORM_DIR) TOP_PARTITION_LEF=$(TOP_PARTITION_LEF) \
	TOP_DEF=$@ TOP_IMAGE=$(TOP_BUILD)/dunleer_tdp_place.png \
	QT_QPA_PLATFORM=offscreen taskset -c $(TOP_CPUS) openroad -no_init -exit \
		-threads $(TOP_THREADS) $(TOP_FLOW)/place_image.tcl
place-dunleer_tdp: $(TOP_RESULTS)/3_place.def

clean-dunleer_tdp:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects \
		$(TOP_FLOORPLAN_MK)
