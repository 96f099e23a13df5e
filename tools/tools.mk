# Tool commands

# Synthesis, layout, simulation and equivalence
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQ_EXE ?= eqcheck

# Synthesis of one level: $(1) top, $(2) SDC, $(3) netlist, $(4) black boxes,
# $(5) macro libraries, $(6) log
define run_synth
	mkdir -p $(dir $(3))
	SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_OUT=$(3) SYNTH_BLACKBOXES="$(4)" \
	SYNTH_MACRO_LIBS="$(5)" SYNTH_SOURCES="$(RTL_SOURCES)" \
	SYNTH_THREADS=$(THREADS) SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH_EXE) tools/synth.tcl > $(6) 2>&1 || (tail -30 $(6); exit 1)
	grep -E "FLOW-04[0-2]|^ *Cells|^ *Area" $(6) | tail -5 || true
endef

# The stock layout flow on the layout tool
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)
