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

# Four-state run of the bench: every run, from X, with the kit's cell models
BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RUNS = workload:1 lanetest:2 core_reset:3 ring_reset:4 ordering:5 poison:6 errlog:7 \
	backpressure:8 random:9 random:10
bench-4state:
	@mkdir -p $(BUILD)/bench4
	@status=0; for run in $(BENCH_RUNS); do \
		test=$${run%%:*}; seed=$${run##*:}; log=$(BUILD)/bench4/$$test.$$seed.log; \
		$(SIM_EXE) sim -f tb/files.f -v $(BENCH_CELLS) --top tdp_tb --seed $$seed --threads 4 \
			--cache $(BUILD)/bench4/cache +test=$$test +seed=$$seed +period_ns=0.909 > $$log 2>&1; \
		verdict=$$(grep -E '^BENCH' $$log | tail -1); \
		echo "bench-4state: $$test seed $$seed: $${verdict:-no verdict}"; \
		[ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status
