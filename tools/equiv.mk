# Equivalence checks

EQUIV_DIR := $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800
EQUIV_RSS_GB ?= 16
EQUIV_CHECK = EQUIV_EXE=$(EQ_EXE) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	EQUIV_RSS_GB=$(EQUIV_RSS_GB) tools/equiv/check.sh

.PHONY: equiv equiv-tdp_channel equiv-dunleer_tdp test-equiv-tdp_channel

# Reference of one level: $(1) top, $(2) folder, $(3) black boxes,
# $(4) outputs left out, $(5) macro libraries
define equiv_ref
	@echo "equivalence: reference $(1)"
	mkdir -p $(2)/in
	$(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(5)) \
		$(addprefix --blackbox ,$(3)) $(addprefix --remove-port ,$(4)) \
		--findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL_SOURCES) \
		> $(2)/ref.log 2>&1 || (tail -20 $(2)/ref.log; exit 1)
	@grep -vE "^(wire|memory|module|file|box) " $(2)/in/ref.findings | sed 's/^/  finding: /' || true
endef

# Partition reference, redone with each synthesis
EQUIV_CHANNEL := $(EQUIV_DIR)/tdp_channel
$(EQUIV_CHANNEL)/in/ref.v: $(CHANNEL_NETLIST) tools/equiv.mk
	$(call equiv_ref,tdp_channel,$(EQUIV_CHANNEL),fakeram7_64x256 tdp_tsv_field,scan_out,$(SRAM_LIB))
synth-tdp_channel: $(EQUIV_CHANNEL)/in/ref.v

# Placed partition netlist
# The database is stamped by content, so that a copy with an old date is still
# taken. It is copied first, because the flow can rewrite it during a check.
# The scan outputs leave the port list, since the reference ties them low.
EQUIV_CHANNEL_DB ?= $(ORFS_RESULTS)/3_place.odb
$(EQUIV_CHANNEL)/db.sha: FORCE | $(EQUIV_CHANNEL_DB)
	@$(STAMP) $@ $(EQUIV_CHANNEL_DB) tools/equiv/write_netlist.tcl scripts/netlist_drop_ports.py
$(EQUIV_CHANNEL)/in/netlist.v: $(EQUIV_CHANNEL)/db.sha
	@echo "equivalence: netlist of $(EQUIV_CHANNEL_DB)"
	mkdir -p $(EQUIV_CHANNEL)/db $(EQUIV_CHANNEL)/in
	cp $(EQUIV_CHANNEL_DB) $(EQUIV_CHANNEL)/db/3_place.odb
	EQUIV_DB=$(EQUIV_CHANNEL)/db/3_place.odb EQUIV_NETLIST=$(EQUIV_CHANNEL)/db/placed.v \
		$(PNR_EXE) -exit -no_init tools/equiv/write_netlist.tcl > $(EQUIV_CHANNEL)/db/write_netlist.log 2>&1 \
		|| (tail -20 $(EQUIV_CHANNEL)/db/write_netlist.log; exit 1)
	$(PYTHON) scripts/netlist_drop_ports.py --top tdp_channel --port scan_out $(EQUIV_CHANNEL)/db/placed.v $@

# Partition check
EQUIV_RUN_tdp_channel ?= $(EQUIV_CHANNEL)
equiv-tdp_channel: $(EQUIV_CHANNEL)/in/ref.v $(EQUIV_CHANNEL)/in/netlist.v
	$(EQUIV_CHECK) tdp_channel $(EQUIV_RUN_tdp_channel) $(SYNTH_CELL_LIBS) $(SRAM_LIB)

# Check that a mutated netlist fails
test-equiv-tdp_channel: $(EQUIV_CHANNEL)/in/ref.v $(EQUIV_CHANNEL)/in/netlist.v
	$(PYTHON) tests/test_equiv_mutant.py --source $(EQUIV_CHANNEL) --run $(EQUIV_DIR)/tdp_channel_mutant \
		--makefile $(firstword $(MAKEFILE_LIST))

# Top reference and netlist
EQUIV_TOP := $(EQUIV_DIR)/dunleer_tdp
$(EQUIV_TOP)/in/ref.v: $(TOP_NETLIST) tools/equiv.mk
	$(call equiv_ref,dunleer_tdp,$(EQUIV_TOP),tdp_channel,,)
synth-dunleer_tdp: $(EQUIV_TOP)/in/ref.v
$(EQUIV_TOP)/in/netlist.v: $(TOP_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@

# Top check
EQUIV_RUN_dunleer_tdp ?= $(EQUIV_TOP)
equiv-dunleer_tdp: $(EQUIV_TOP)/in/ref.v $(EQUIV_TOP)/in/netlist.v
	$(EQUIV_CHECK) dunleer_tdp $(EQUIV_RUN_dunleer_tdp) $(SYNTH_CELL_LIBS)

equiv: equiv-tdp_channel equiv-dunleer_tdp
