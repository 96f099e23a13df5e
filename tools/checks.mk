# Scan shift, four-state reset and flat timing checks

CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800
CHECK_MAKEFILES ?= Makefile
KIT_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: scan-shift-tdp_channel scan-shift-dunleer_tdp xcheck flat-timing test-checks

# Cell models for a zero-delay netlist run, RVT and LVT
CHECK_CELLS := $(CHECKS_DIR)/cells/asap7_shift.v
$(CHECK_CELLS): scripts/scan_shift.py
	$(PYTHON) scripts/scan_shift.py models --kit $(KIT_CELL_MODELS) --flavor R --flavor L --out $@

# Final netlists, with the partition's under the top's
SIGNOFF_OUT_tdp_channel ?= $(CHANNEL_DIR)/so_full
SIGNOFF_OUT_dunleer_tdp ?= $(TOP_DIR)/so_full
FINAL_NETLISTS_tdp_channel ?= $(SIGNOFF_OUT_tdp_channel)/layout/final.v
FINAL_NETLISTS_dunleer_tdp ?= $(SIGNOFF_OUT_dunleer_tdp)/layout/final.v $(FINAL_NETLISTS_tdp_channel)

# Shift settings of each level
# The field model finds its channel from the instance path, which the
# partition alone lacks, so there it is left empty.
SCAN_OPTIONS_tdp_channel = --clock ck_core --model sim/fakeram7_64x256.sv --stub tdp_tsv_field
SCAN_OPTIONS_dunleer_tdp = --clock ck_core --clock ck_ring --model sim/fakeram7_64x256.sv \
	--model sim/tdp_tsv_pkg.sv --model sim/tdp_tsv_field.sv
SCAN_PERIOD_NS ?= 10

# Scan shift of one level: $(1) level
define scan_shift
SCAN_RUN_$(1) ?= $(CHECKS_DIR)/scan_$(1)
SCAN_TOP_$(1) ?= $(1)
scan-shift-$(1): $(CHECK_CELLS)
	@echo "scan-shift: $(1) from $$(FINAL_NETLISTS_$(1))"
	rm -rf $$(SCAN_RUN_$(1))/in
	mkdir -p $$(SCAN_RUN_$(1))/in
	index=0; for netlist in $$(FINAL_NETLISTS_$(1)); do \
		cp $$$$netlist $$(SCAN_RUN_$(1))/in/netlist_$$$$index.v || exit 1; index=$$$$((index + 1)); \
	done
	$(PYTHON) scripts/scan_shift.py trace --top $$(SCAN_TOP_$(1)) \
		--netlist $$(SCAN_RUN_$(1))/in/netlist_*.v \
		--model $(CHECK_CELLS) $$(SCAN_OPTIONS_$(1)) --hold-high scan_en --hold-high scan_mode \
		--period-ns $(SCAN_PERIOD_NS) --bench tb/scan_shift_tb.sv --out $$(SCAN_RUN_$(1))
	@echo "scan-shift: simulating $(1)"
	@start=$$$$(date +%s); \
	timeout $(CHECK_TIMEOUT) $(SIM_EXE) sim -f $$(SCAN_RUN_$(1))/files.f --top scan_shift_tb -nospecify \
		--threads $(CHECK_THREADS) --cache $$(SCAN_RUN_$(1))/cache > $$(SCAN_RUN_$(1))/sim.log 2>&1; \
	status=$$$$?; echo "scan-shift: simulator exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	$(PYTHON) scripts/scan_shift.py verdict --out $$(SCAN_RUN_$(1)) --log $$(SCAN_RUN_$(1))/sim.log \
		|| { grep -m5 -E "ERROR|Error|error" $$(SCAN_RUN_$(1))/sim.log; exit 1; }; \
	[ $$$$status -eq 0 ] || { tail -5 $$(SCAN_RUN_$(1))/sim.log; exit 1; }
endef
$(eval $(call scan_shift,tdp_channel))
$(eval $(call scan_shift,dunleer_tdp))

# Four-state reset check of the top RTL
# The field's RTL view is a black box, so its simulation model takes its place.
XCHECK_RTL_DIR ?= rtl
XCHECK_RUN ?= $(CHECKS_DIR)/xcheck
XCHECK_SOURCES = $(XCHECK_RTL_DIR)/tdp_pkg.sv \
	$(filter-out %/tdp_pkg.sv %/tdp_tsv_field.sv,$(sort $(wildcard $(XCHECK_RTL_DIR)/*.sv))) \
	sim/fakeram7_64x256.sv sim/tdp_tsv_pkg.sv sim/tdp_tsv_field.sv tb/xcheck_tb.sv
XCHECK_CELLS = $(KIT_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
xcheck:
	@echo "xcheck: dunleer_tdp from $(XCHECK_RTL_DIR)"
	@mkdir -p $(XCHECK_RUN)
	@start=$$(date +%s); \
	timeout $(CHECK_TIMEOUT) $(SIM_EXE) sim $(XCHECK_SOURCES) -v $(XCHECK_CELLS) --top xcheck_tb \
		--threads $(CHECK_THREADS) --cache $(XCHECK_RUN)/cache +period_ns=0.909 +ring_period_ns=10 \
		> $(XCHECK_RUN)/sim.log 2>&1; \
	status=$$?; echo "xcheck: simulator exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -E "^xcheck: " $(XCHECK_RUN)/sim.log; \
	grep -qx "xcheck: PASS" $(XCHECK_RUN)/sim.log && [ $$status -eq 0 ] \
		|| { grep -m5 -E "ERROR|Error|error" $(XCHECK_RUN)/sim.log; echo "xcheck: FAIL, see $(XCHECK_RUN)/sim.log"; exit 1; }

# Flat timing of a level's final netlists and parasitics
# FLAT_LEVEL=tdp_channel times the partition alone, until the top is routed.
FLAT_LEVEL ?= dunleer_tdp
FLAT_RUN ?= $(CHECKS_DIR)/flat_$(FLAT_LEVEL)
FLAT_MODES ?= func shift
FLAT_CHANNELS ?= 0 1 2 3 4 5 6 7
FLAT_PARTITION_PATH = g_channel[$(1)].u_channel
FLAT_NETLISTS ?= $(FINAL_NETLISTS_$(FLAT_LEVEL))
FLAT_MODULE ?= $(FLAT_LEVEL)
# Time the flat design with OpenSTA, as sign-off does: the layout tool gave one
# AO332x1 with two inputs on one net 7.7 ps where OpenSTA gives 14.4 ps, and so
# read -2.2 ps of hold where sign-off reads +0.7 ps.
FLAT_EXE ?= sta
FLAT_CONSTRAINTS ?= constraints/$(FLAT_LEVEL)

# Each corner's cells and macros
# The clock gates' clock arcs lose their condition, because with ENA or SE held
# at 1 the timer would pass no edge through them and leave their flops untimed.
FLAT_CELL_LIBS = $(foreach vt,RVT LVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 \
	OA_$(vt)_$(1)_nldm_211120 SIMPLE_$(vt)_$(1)_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz))
FLAT_SEQ_LIBS = $(foreach vt,RVT LVT,$(FLAT_RUN)/lib/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
FLAT_LIBS_slow = $(call FLAT_CELL_LIBS,SS) $(call FLAT_SEQ_LIBS,SS) $(SRAM_LIB) $(FIELD_DIR)/tdp_tsv_field_slow.lib
FLAT_LIBS_fast = $(call FLAT_CELL_LIBS,FF) $(call FLAT_SEQ_LIBS,FF) $(SRAM_LIB) $(FIELD_DIR)/tdp_tsv_field_fast.lib
$(FLAT_RUN)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(dir $@)
	sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/' $< > $@

# Parasitics of each corner, the top's own and one file for every partition copy
FLAT_SPEF_NAME_slow = SS
FLAT_SPEF_NAME_fast = FF
FLAT_SPEF_tdp_channel = $(FLAT_RUN)/in/tdp_channel_$(FLAT_SPEF_NAME_$(1)).spef
FLAT_SPEF_dunleer_tdp = $(FLAT_RUN)/in/dunleer_tdp_$(FLAT_SPEF_NAME_$(1)).spef \
	$(foreach channel,$(FLAT_CHANNELS),$(call FLAT_PARTITION_PATH,$(channel))=$(FLAT_RUN)/in/tdp_channel_$(FLAT_SPEF_NAME_$(1)).spef)

# Chain 31 shifts from ck_core flops through a lockup latch into the ring
# node's flops, so the shift mode must time that link for setup and hold
FLAT_SHIFT_LINKS_dunleer_tdp = ck_core:ck_ring

# One session for each mode and corner: setup at the slow corner, hold at the fast
flat-timing: $(call FLAT_SEQ_LIBS,SS) $(call FLAT_SEQ_LIBS,FF)
	@echo "flat-timing: $(FLAT_LEVEL) in $(FLAT_RUN)"
	rm -rf $(FLAT_RUN)/in
	mkdir -p $(FLAT_RUN)/in
	index=0; for netlist in $(FLAT_NETLISTS); do \
		cp $$netlist $(FLAT_RUN)/in/netlist_$$index.v || exit 1; index=$$((index + 1)); \
	done
	for name in SS FF; do \
		$(foreach level,$(sort $(FLAT_LEVEL) tdp_channel),\
		cp $(SIGNOFF_OUT_$(level))/parasitics/$$name.spef $(FLAT_RUN)/in/$(level)_$$name.spef || exit 1;) \
	done
	@status=0; for mode in $(FLAT_MODES); do for corner in slow fast; do \
		case $$corner in slow) libs="$(FLAT_LIBS_slow)"; spef="$(call FLAT_SPEF_$(FLAT_LEVEL),slow)"; check=setup;; \
			*) libs="$(FLAT_LIBS_fast)"; spef="$(call FLAT_SPEF_$(FLAT_LEVEL),fast)"; check=hold;; esac; \
		log=$(FLAT_RUN)/$$mode.$$corner.log; \
		links=""; [ $$mode = shift ] && links="$(FLAT_SHIFT_LINKS_$(FLAT_LEVEL))"; \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CHECK=$$check FLAT_TOP=$(FLAT_MODULE) FLAT_LIBS="$$libs" \
		FLAT_CLOCK_LINKS="$$links" \
		FLAT_NETLISTS="$$(ls $(FLAT_RUN)/in/netlist_*.v)" FLAT_SPEF="$$spef" \
		FLAT_SDC=$(FLAT_CONSTRAINTS).$$mode.sdc \
		timeout $(CHECK_TIMEOUT) $(FLAT_EXE) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
			> $$log 2>&1; \
		run=$$?; verdict=$$(grep -E "^flat_timing: .*(pass|FAIL)" $$log | tail -1); \
		echo "$${verdict:-flat_timing: $$mode $$corner: no verdict, exit $$run, see $$log}"; \
		case "$$verdict" in *" pass") [ $$run -eq 0 ] || status=1;; *) status=1;; esac; \
	done; done; exit $$status

# Each check on its bad inputs
test-checks:
	$(PYTHON) tests/test_checks.py --netlist $(firstword $(FINAL_NETLISTS_tdp_channel)) \
		$(addprefix --makefile ,$(CHECK_MAKEFILES))
