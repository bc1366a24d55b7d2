# ambleside-acct build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all cells synth audit equiv audit-selftest FORCE

ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set; it names the installed flow with the ASAP7 platform)
endif

BUILD := build
PYTHON := python3
RTL := $(sort $(wildcard rtl/*.sv))

# ASAP7 kit
KIT := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(KIT)/lib/NLDM
LEF_DIR := $(KIT)/lef
KIT_LIBS := $(sort $(foreach vt,RVT LVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
KIT_LEFS := $(foreach vt,R L SL,$(wildcard $(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_*.lef))

# slow-corner Liberty for synthesis, standard cells first and macros last
SYNTH_VTS := RVT LVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_64x64.lib

include tools/tools.mk

all: audit equiv

FORCE:


# ---------------------------------------------------------------- cell list

CELLS := $(BUILD)/cells

cells: $(CELLS)/approved.txt

$(CELLS)/inputs.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ scripts/cell_list.py $(KIT_LIBS) $(KIT_LEFS)

$(CELLS)/approved.txt $(CELLS)/dont_use.txt $(CELLS)/physical.txt &: $(CELLS)/inputs.stamp
	$(PYTHON) scripts/cell_list.py --lib-dir $(LIB_DIR) --lef-dir $(LEF_DIR) --out $(CELLS) | tee $(CELLS)/summary.txt


# ---------------------------------------------------------------- synthesis

PARTITION_SYNTH := $(BUILD)/acct_partition/synth
TOP_SYNTH := $(BUILD)/ambleside_acct/synth
SYNTH_SETTINGS := $(SYNTH_VERSION) $(SYNTH_THREADS) $(SYNTH_EFFORT) $(SYNTH_LIBS) $(MACRO_LIBS)

synth: synth-acct_partition synth-ambleside_acct

.PHONY: synth-acct_partition synth-ambleside_acct
synth-acct_partition: $(PARTITION_SYNTH)/netlist.v
synth-ambleside_acct: $(TOP_SYNTH)/netlist.v

$(PARTITION_SYNTH)/inputs.stamp: FORCE $(CELLS)/dont_use.txt
	@$(PYTHON) scripts/stamp.py $@ $(RTL) tools/synth.tcl constraints/acct_partition.flow.sdc \
	  $(CELLS)/dont_use.txt --text "$(SYNTH_SETTINGS)"

$(PARTITION_SYNTH)/netlist.v: $(PARTITION_SYNTH)/inputs.stamp
	$(call synthesize,acct_partition,$(PARTITION_SYNTH),constraints/acct_partition.flow.sdc,$(RTL),)

# The partition is a black box here; the top's own cells are built alone.
$(TOP_SYNTH)/inputs.stamp: FORCE $(CELLS)/dont_use.txt
	@$(PYTHON) scripts/stamp.py $@ $(RTL) tools/synth.tcl constraints/ambleside_acct.flow.sdc \
	  $(CELLS)/dont_use.txt --text "$(SYNTH_SETTINGS)"

$(TOP_SYNTH)/netlist.v: $(TOP_SYNTH)/inputs.stamp
	$(call synthesize,ambleside_acct,$(TOP_SYNTH),constraints/ambleside_acct.flow.sdc,$(RTL),acct_partition)


# ---------------------------------------------------------------- audit

# The layout stages point these at each level's final netlist.
PARTITION_NETLIST ?= $(PARTITION_SYNTH)/netlist.v
TOP_NETLIST ?= $(TOP_SYNTH)/netlist.v
AUDIT := $(PYTHON) scripts/audit_netlist.py --approved $(CELLS)/approved.txt --physical $(CELLS)/physical.txt
SLVT_LIMIT := 35

audit: audit-acct_partition audit-ambleside_acct

.PHONY: audit-acct_partition audit-ambleside_acct
audit-acct_partition: $(PARTITION_NETLIST) $(CELLS)/approved.txt
	$(AUDIT) --level acct_partition --macro fakeram_256x128 --max-slvt $(SLVT_LIMIT) $< \
	  | tee $(dir $<)audit.txt

audit-ambleside_acct: $(TOP_NETLIST) $(CELLS)/approved.txt
	$(AUDIT) --level ambleside_acct --macro fakeregfile_64x64 --macro acct_partition --max-slvt $(SLVT_LIMIT) $< \
	  | tee $(dir $<)audit.txt

# The audit must refuse a netlist that holds a full adder.
audit-selftest: $(CELLS)/approved.txt
	@if $(AUDIT) tests/cases/bad_netlist.v > $(BUILD)/audit-selftest.txt 2>&1; then \
	  echo "audit-selftest: FAIL, the audit passed tests/cases/bad_netlist.v"; exit 1; fi
	@grep -q "not approved: FAx1_ASAP7_75t_R" $(BUILD)/audit-selftest.txt || { \
	  cat $(BUILD)/audit-selftest.txt; echo "audit-selftest: FAIL, the audit failed for another reason"; exit 1; }
	@cat $(BUILD)/audit-selftest.txt
	@echo "audit-selftest: PASS, the audit refused the forbidden cell as expected"


# ---------------------------------------------------------------- equivalence

PARTITION_EQUIV := $(BUILD)/equiv/acct_partition/synth

equiv: equiv-acct_partition

.PHONY: equiv-acct_partition
equiv-acct_partition: $(PARTITION_EQUIV).proved

$(PARTITION_EQUIV).stamp: FORCE $(PARTITION_SYNTH)/netlist.v
	@$(PYTHON) scripts/stamp.py $@ $(RTL) $(PARTITION_SYNTH)/netlist.v $(EQUIV_SCRIPTS) \
	  --text "$(EQUIV_VERSION) $(EQUIV_BUDGET) $(SYNTH_LIBS)"

$(PARTITION_EQUIV).proved: $(PARTITION_EQUIV).stamp
	rm -f $@
	$(call prove_equivalence,acct_partition,$(PARTITION_SYNTH)/netlist.v,$(PARTITION_SYNTH)/stages,$(PARTITION_EQUIV),clk,,)
	touch $@
