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
PARTITION_RTL := rtl/acct_pkg.sv rtl/acct_clock_gate.sv rtl/acct_ecc_encode.sv rtl/acct_ecc_decode.sv \
  rtl/acct_counter_ram.sv rtl/acct_lane_input.sv rtl/acct_bank_queue.sv rtl/acct_bank_sched.sv \
  rtl/acct_bank_rmw.sv rtl/acct_part_response.sv rtl/acct_partition.sv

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

# equivalence reads every flavor, since repair after placement uses SLVT cells
EQUIV_LIBS := $(KIT_LIBS)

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
	@$(PYTHON) scripts/stamp.py $@ $(PARTITION_RTL) tools/synth.tcl constraints/acct_partition.flow.sdc \
	  $(CELLS)/dont_use.txt --text "$(SYNTH_SETTINGS)"

$(PARTITION_SYNTH)/netlist.v: $(PARTITION_SYNTH)/inputs.stamp
	$(call synthesize,acct_partition,$(PARTITION_SYNTH),constraints/acct_partition.flow.sdc,$(PARTITION_RTL),)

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
	@$(PYTHON) scripts/stamp.py $@ $(PARTITION_RTL) $(PARTITION_SYNTH)/netlist.v $(EQUIV_SCRIPTS) \
	  --text "$(EQUIV_VERSION) $(EQUIV_BUDGET) $(EQUIV_LIBS)"

# The stitched netlist after the first global placement, in functional mode:
# scan_en is held low and the scan outputs, which the RTL ties low, are left out.
PARTITION_STITCHED := $(BUILD)/acct_partition/scan_stitch.v
PARTITION_EQUIV_SCAN := $(BUILD)/equiv/acct_partition/scan_stitch
SCAN_OUTPUTS := scan_out

.PHONY: equiv-acct_partition-scan
equiv-acct_partition-scan: $(PARTITION_EQUIV_SCAN).proved

$(PARTITION_STITCHED): $(BUILD)/acct_partition/scan_stitch.odb

$(PARTITION_EQUIV_SCAN).stamp: FORCE $(PARTITION_STITCHED)
	@$(PYTHON) scripts/stamp.py $@ $(PARTITION_RTL) $(PARTITION_STITCHED) $(EQUIV_SCRIPTS) \
	  --text "$(EQUIV_VERSION) $(EQUIV_BUDGET) $(EQUIV_LIBS)"

$(PARTITION_EQUIV_SCAN).proved: $(PARTITION_EQUIV_SCAN).stamp
	rm -f $@
	$(call prove_equivalence,acct_partition,$(PARTITION_STITCHED),$(PARTITION_SYNTH)/stages,$(PARTITION_EQUIV_SCAN),clk,scan_en=0,$(SCAN_OUTPUTS),$(PARTITION_RTL))
	touch $@

$(PARTITION_EQUIV).proved: $(PARTITION_EQUIV).stamp
	rm -f $@
	$(call prove_equivalence,acct_partition,$(PARTITION_SYNTH)/netlist.v,$(PARTITION_SYNTH)/stages,$(PARTITION_EQUIV),clk,,,$(PARTITION_RTL))
	touch $@


# ---------------------------------------------------------------- layout

# Each stage reads the database of the one before it and writes its own. A
# stage is redone when its script, the shared set-up, the plan, the
# constraints or the database before it change in content.
FLOW_SHARED := flow/setup.tcl constraints/checks.tcl rtl/acct_pkg.sv $(CELLS)/dont_use.txt
PLAN_SCRIPTS := flow/floorplan.py flow/pins.py flow/planlib.py
PARTITION_VIEWS := $(BUILD)/acct_partition/acct_partition.lef \
  $(BUILD)/acct_partition/acct_partition_ss.lib $(BUILD)/acct_partition/acct_partition_ff.lib \
  $(BUILD)/acct_partition/acct_partition_tt.lib
TOP_VIEW_ENV := PARTITION_LEF=$(word 1,$(PARTITION_VIEWS)) PARTITION_LIB_SS=$(word 2,$(PARTITION_VIEWS)) \
  PARTITION_LIB_FF=$(word 3,$(PARTITION_VIEWS))

# $(1) level, $(2) netlist, $(3) extra inputs, $(4) extra environment, $(5) extra plan arguments
define layout_level
$(BUILD)/$(1)/plan.stamp: FORCE $(2) $(3)
	@$$(PYTHON) scripts/stamp.py $$@ $(PLAN_SCRIPTS) flow/$(1).json $(2) $(3)

$(BUILD)/$(1)/plan.tcl: $(BUILD)/$(1)/plan.stamp
	$$(PYTHON) flow/floorplan.py --settings flow/$(1).json --netlist $(2) $(5) --out $(BUILD)/$(1)
	$$(PYTHON) flow/pins.py --settings flow/$(1).json --netlist $(2) --plan $(BUILD)/$(1)/plan.json --out $(BUILD)/$(1)

$(BUILD)/$(1)/floorplan.stamp: FORCE $(BUILD)/$(1)/plan.tcl
	@$$(PYTHON) scripts/stamp.py $$@ flow/floorplan.tcl $(FLOW_SHARED) $(BUILD)/$(1)/plan.tcl $(2) \
	  constraints/$(1).flow.sdc $(3) --text "$$(PNR_VERSION)"

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	LEVEL=$(1) NETLIST=$(2) $(4) $$(PNR) flow/floorplan.tcl > $(BUILD)/$(1)/floorplan.log 2>&1 || { tail -30 $(BUILD)/$(1)/floorplan.log; exit 1; }

.PHONY: place-$(1)
place-$(1): $(BUILD)/$(1)/place.odb
endef

# $(1) level, $(2) stage, $(3) stage before, $(4) extra inputs, $(5) extra environment,
# $(6) extra settings
define layout_stage
$(BUILD)/$(1)/$(2).stamp: FORCE $(BUILD)/$(1)/$(3).odb
	@$$(PYTHON) scripts/stamp.py $$@ flow/$(2).tcl $(FLOW_SHARED) $(BUILD)/$(1)/plan.tcl $(BUILD)/$(1)/$(3).odb \
	  constraints/$(1).flow.sdc $(4) --text "$$(PNR_VERSION) $(6)"

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	LEVEL=$(1) $(5) $$(PNR) flow/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }
endef

$(eval $(call layout_level,acct_partition,$(PARTITION_SYNTH)/netlist.v,,,))
# Stage and the stage before it. The grid goes ahead of the pins, which keep
# clear of its straps.
STAGE_PAIRS := scan_swap:floorplan macros:scan_swap taps:macros pdn:taps pins:pdn \
  global_place:pins scan_stitch:global_place place:scan_stitch
$(foreach pair,$(STAGE_PAIRS),$(eval $(call layout_stage,acct_partition,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))),,)))

# Clock tree, routing, the last repairs, fill and GDS
# $(1) level, $(2) extra inputs, $(3) extra environment, $(4) extra LEF and GDS arguments of the stream
define layout_back
$(call layout_stage,$(1),cts,place,$(2),$(3) CTS_ARGS="$$(PNR_CTS_ARGS)",$$(PNR_CTS_ARGS))
$(call layout_stage,$(1),route,cts,$(2),$(3))
$(call layout_stage,$(1),eco,route,$(2),$(3))

$(BUILD)/$(1)/finish.stamp: FORCE $(BUILD)/$(1)/eco.odb
	@$$(PYTHON) scripts/stamp.py $$@ flow/finish.tcl $(FLOW_SHARED) $(BUILD)/$(1)/plan.tcl $(BUILD)/$(1)/eco.odb \
	  constraints/$(1).flow.sdc $(2) --text "$$(PNR_VERSION)"

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef &: $(BUILD)/$(1)/finish.stamp
	LEVEL=$(1) $(3) $$(PNR) flow/finish.tcl > $(BUILD)/$(1)/finish.log 2>&1 || { tail -30 $(BUILD)/$(1)/finish.log; exit 1; }

$(BUILD)/$(1)/gds.stamp: FORCE $(BUILD)/$(1)/final.def
	@$$(PYTHON) scripts/stamp.py $$@ flow/gds.py $(BUILD)/$(1)/final.def $(GDS_KIT) $(filter-out --%,$(4))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.stamp
	$$(PYTHON) flow/gds.py --def $(BUILD)/$(1)/final.def --tech $(KIT)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) $(4) \
	  --allow-empty "$(GDS_EMPTY)" --out $$@ > $(BUILD)/$(1)/gds.log 2>&1 || { cat $(BUILD)/$(1)/gds.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/gds.log

# global routes redrawn with the stage's layers and adjustment
$(BUILD)/$(1)/congestion.png: $(BUILD)/$(1)/route.odb flow/picture.tcl
	LEVEL=$(1) $(3) DEF=$(BUILD)/$(1)/global_route.def IMAGE=$(BUILD)/$(1)/congestion_full.png \
	  CONGESTION_LAYERS=$$$$(jq -r '.routing.signal_layers' flow/$(1).json) \
	  CONGESTION_ADJUSTMENTS="$$$$(jq -r '.route.layer_adjustments | map(tostring) | join(" ")' flow/$(1).json)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads 4 -exit flow/picture.tcl > $(BUILD)/$(1)/congestion.log 2>&1 || { tail -20 $(BUILD)/$(1)/congestion.log; exit 1; }
	convert $(BUILD)/$(1)/congestion_full.png -resize $(PICTURE_WIDTH)x $$@

.PHONY: route-$(1) final-$(1) gds-$(1)
route-$(1): $(BUILD)/$(1)/route.odb
final-$(1): $(BUILD)/$(1)/final.odb
gds-$(1): $(BUILD)/$(1)/final.gds
endef

GDS_KIT_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeregfile_64x64.lef
GDS_LEFS = $(GDS_KIT_LEFS)
GDS_CELLS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_KIT := $(GDS_KIT_LEFS) $(GDS_CELLS)
# the kit's SRAM and register file have no layout, and stay black boxes
GDS_EMPTY := fakeram_256x128|fakeregfile_64x64

PICTURE_WIDTH := 360

$(eval $(call layout_back,acct_partition,,,))

# Partition views for the top from the routed partition, one corner a session
$(BUILD)/acct_partition/views.stamp: FORCE $(BUILD)/acct_partition/final.odb
	@$(PYTHON) scripts/stamp.py $@ flow/abstract.tcl $(FLOW_SHARED) $(BUILD)/acct_partition/final.odb \
	  constraints/acct_partition.flow.sdc --text "$(PNR_VERSION)"

$(PARTITION_VIEWS) &: $(BUILD)/acct_partition/views.stamp
	for corner in ss tt ff; do \
	  LEVEL=acct_partition CORNER=$$corner $(PNR) flow/abstract.tcl > $(BUILD)/acct_partition/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(BUILD)/acct_partition/abstract_$$corner.log; exit 1; }; \
	done

.PHONY: views-acct_partition
views-acct_partition: $(PARTITION_VIEWS)

$(eval $(call layout_level,ambleside_acct,$(TOP_SYNTH)/netlist.v,$(PARTITION_VIEWS),$(TOP_VIEW_ENV),--partition-plan $(BUILD)/acct_partition/plan.json))
$(foreach pair,$(STAGE_PAIRS),$(eval $(call layout_stage,ambleside_acct,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))),$(PARTITION_VIEWS),$(TOP_VIEW_ENV))))
# the partition is a cell of the top's GDS
$(eval $(call layout_back,ambleside_acct,$(PARTITION_VIEWS),$(TOP_VIEW_ENV),--lef $(word 1,$(PARTITION_VIEWS)) --cells $(BUILD)/acct_partition/final.gds))
$(BUILD)/ambleside_acct/gds.stamp: $(BUILD)/acct_partition/final.gds

.PHONY: place layout
place: place-acct_partition place-ambleside_acct
layout: gds-acct_partition gds-ambleside_acct


# ---------------------------------------------------------------- pictures

doc/images/%_routed.png: $(BUILD)/%/final.def flow/picture.tcl
	LEVEL=$* $(if $(filter ambleside_acct,$*),$(TOP_VIEW_ENV)) DEF=$< IMAGE=$(BUILD)/$*/routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/$*/picture_routed.log 2>&1 || { tail -20 $(BUILD)/$*/picture_routed.log; exit 1; }
	convert $(BUILD)/$*/routed.png -resize $(PICTURE_WIDTH)x $@

doc/images/%.png: $(BUILD)/%/place.odb
	LEVEL=$* $(if $(filter ambleside_acct,$*),$(TOP_VIEW_ENV)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 || { tail -20 $(BUILD)/$*/picture.log; exit 1; }
	convert $(BUILD)/$*/picture.png -resize $(PICTURE_WIDTH)x $@

.PHONY: pictures congestion
pictures: doc/images/acct_partition.png doc/images/ambleside_acct.png \
  doc/images/acct_partition_routed.png doc/images/ambleside_acct_routed.png
congestion: $(BUILD)/acct_partition/congestion.png $(BUILD)/ambleside_acct/congestion.png


# ---------------------------------------------------------------- continuous integration

# The sign-off command's checks that need only the sources (coverage since the
# RTL freeze), the model's own tests, the partition's flow through global
# placement and scan stitching with its equivalence proof, the early sign-off
# of both levels, and the floorplan check. Each own check is also shown to
# fail on a bad input.
CI := $(BUILD)/ci

.PHONY: ci ci-signoff ci-model ci-flow ci-early ci-floorplan
ci: ci-signoff ci-model audit-selftest ci-flow equiv-acct_partition-scan ci-early ci-floorplan
	@echo "ci: all checks passed"

ci-signoff:
	mkdir -p $(CI)
	signoff run signoff/ambleside_acct.toml --only lock,design,bench,coverage,mutants,goals --out $(CI)/ambleside_acct
	signoff run signoff/acct_partition.toml --only lock,design,bench,coverage,mutants --out $(CI)/acct_partition

ci-model:
	cd model && $(PYTHON) -m pytest -q -p no:cacheprovider

ci-flow: $(BUILD)/acct_partition/scan_stitch.odb

ci-early: $(BUILD)/acct_partition/scan_stitch.odb $(TOP_SYNTH)/netlist.v
	signoff run signoff/acct_partition.toml --early $(BUILD)/acct_partition/scan_stitch.def --out $(CI)/acct_partition.early
	signoff run signoff/ambleside_acct.toml --early $(TOP_SYNTH)/netlist.v --out $(CI)/ambleside_acct.early

ci-floorplan: $(BUILD)/acct_partition/scan_stitch.odb
	$(PYTHON) scripts/check_floorplan.py acct_partition --def $(BUILD)/acct_partition/scan_stitch.def
	@if $(PYTHON) scripts/check_floorplan.py acct_partition --def $(BUILD)/acct_partition/scan_stitch.def \
	  --settings tests/cases/floorplan_bad_orientation.json > $(CI)/floorplan_selftest.txt 2>&1; then \
	  echo "ci-floorplan: FAIL, the check passed a west column drawn R0"; exit 1; fi
	@grep -q "FAIL settings:west_orientation" $(CI)/floorplan_selftest.txt || { \
	  cat $(CI)/floorplan_selftest.txt; echo "ci-floorplan: FAIL, the check failed for another reason"; exit 1; }
	@echo "ci-floorplan: the check refused a west column drawn R0, as expected"


# ---------------------------------------------------------------- own sign-off checks

include scripts/checks.mk


# ---------------------------------------------------------------- sign-off

# Both levels to GDS, the sign-off command on each (partition first, since the
# top reads its verdict), the audit of the final netlists and the project's
# own checks on the routed layouts. Every step runs; the target fails at the
# end if any of them failed.
SIGNOFF_CORES := 6
SIGNOFF_FLAGS :=
SIGNOFF_LOG := $(BUILD)/signoff.log

.PHONY: signoff signoff-acct_partition signoff-ambleside_acct bumps-check
signoff: layout
	@rm -f $(SIGNOFF_LOG)
	@for step in signoff-acct_partition signoff-ambleside_acct bumps-check; do \
	  $(MAKE) --no-print-directory $$step || echo "$$step FAIL" >> $(SIGNOFF_LOG); done
	@$(MAKE) --no-print-directory audit PARTITION_NETLIST=$(BUILD)/acct_partition/final.v \
	  TOP_NETLIST=$(BUILD)/ambleside_acct/final.v || echo "audit FAIL" >> $(SIGNOFF_LOG)
	@$(MAKE) --no-print-directory -k checks PARTITION_LAYOUT=$(BUILD)/acct_partition/final \
	  TOP_LAYOUT=$(BUILD)/ambleside_acct/final || echo "checks FAIL" >> $(SIGNOFF_LOG)
	@if [ -s $(SIGNOFF_LOG) ]; then cat $(SIGNOFF_LOG); exit 1; fi
	@echo "signoff: every level and check passed"

signoff-acct_partition:
	signoff run signoff/acct_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-ambleside_acct:
	signoff run signoff/ambleside_acct.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# A release applies the sign-off command's release bars at both levels, then
# collects the hand-off from the same build.
.PHONY: release
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
	$(MAKE) --no-print-directory handoff
	@echo "release: both levels signed off with the release bars, hand-off collected"

# The committed bump sources must match the top's final mesh.
bumps-check: $(BUILD)/ambleside_acct/final.def
	$(PYTHON) scripts/bump_sources.py $< $(BUILD)/ambleside_acct/bumps.toml
	diff -q signoff/ambleside_acct.bumps.toml $(BUILD)/ambleside_acct/bumps.toml


# ---------------------------------------------------------------- hand-off

# GDS, netlist, parasitics, LEF, Liberty by corner and constraints by mode of
# each level, with the cell list and the audit of the final netlists.
HANDOFF := $(BUILD)/handoff
TOP_HANDOFF_VIEWS := $(BUILD)/ambleside_acct/handoff/ambleside_acct.lef \
  $(foreach corner,ss tt ff,$(BUILD)/ambleside_acct/handoff/ambleside_acct_$(corner).lib)

$(BUILD)/ambleside_acct/handoff.stamp: FORCE $(BUILD)/ambleside_acct/final.odb
	@$(PYTHON) scripts/stamp.py $@ flow/handoff.tcl $(FLOW_SHARED) $(BUILD)/ambleside_acct/final.odb \
	  constraints/ambleside_acct.flow.sdc $(PARTITION_VIEWS) --text "$(PNR_VERSION)"

$(TOP_HANDOFF_VIEWS) &: $(BUILD)/ambleside_acct/handoff.stamp
	for corner in ss tt ff; do \
	  LEVEL=ambleside_acct $(TOP_VIEW_ENV) PARTITION_LIB_TT=$(BUILD)/acct_partition/acct_partition_tt.lib \
	    CORNER=$$corner $(PNR) flow/handoff.tcl > $(BUILD)/ambleside_acct/handoff_$$corner.log 2>&1 \
	    || { tail -30 $(BUILD)/ambleside_acct/handoff_$$corner.log; exit 1; }; \
	done

.PHONY: handoff
handoff: layout $(PARTITION_VIEWS) $(TOP_HANDOFF_VIEWS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/acct_partition $(HANDOFF)/ambleside_acct $(HANDOFF)/cells
	for level in acct_partition ambleside_acct; do \
	  cp $(BUILD)/$$level/final.gds $(BUILD)/$$level/final.v $(BUILD)/$$level/final.spef $(HANDOFF)/$$level/; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc constraints/$$level.flow.sdc $(HANDOFF)/$$level/; \
	done
	cp $(PARTITION_VIEWS) $(HANDOFF)/acct_partition/
	cp $(TOP_HANDOFF_VIEWS) $(HANDOFF)/ambleside_acct/
	cp $(CELLS)/approved.txt $(HANDOFF)/cells/
	$(MAKE) --no-print-directory audit PARTITION_NETLIST=$(BUILD)/acct_partition/final.v \
	  TOP_NETLIST=$(BUILD)/ambleside_acct/final.v
	cp $(BUILD)/acct_partition/audit.txt $(HANDOFF)/acct_partition/
	cp $(BUILD)/ambleside_acct/audit.txt $(HANDOFF)/ambleside_acct/
	@ls -R $(HANDOFF)


# ---------------------------------------------------------------- added cells

# Cells that each level's layout adds to its synthesized netlist, by kind and
# cause, read from the final DEF. A level fails when one of its files is
# missing, when its counts do not add up to the synthesis report and the final
# netlist, or when the layout holds cells of another synthesis run.
# ADDED_CELLS_DEF_<level> points a level at another DEF.
ADDED_CELLS := $(BUILD)/added_cells
ADDED_CELLS_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ADDED_CELLS_RUN := openroad -python -no_splash -threads 2 -exit scripts/added_cells.py

# $(1) level, $(2) macro LEFs
define added_cells_level
ADDED_CELLS_DEF_$(1) ?= $(BUILD)/$(1)/final.def

.PHONY: added-cells-$(1)
added-cells-$(1):
	@mkdir -p $(ADDED_CELLS)
	@rm -f $(ADDED_CELLS)/$(1).txt
	@for file in $(ADDED_CELLS_LEFS) $(2) $$(ADDED_CELLS_DEF_$(1)) $(BUILD)/$(1)/final.v \
	  $(BUILD)/$(1)/synth/netlist.v $(BUILD)/$(1)/synth/results.txt flow/$(1).json; do \
	  [ -f $$$$file ] || { echo "added-cells: FAIL $(1), missing $$$$file"; exit 1; }; done
	$(ADDED_CELLS_RUN) --level $(1) --def $$(ADDED_CELLS_DEF_$(1)) --netlist $(BUILD)/$(1)/synth/netlist.v \
	  --synthesis-results $(BUILD)/$(1)/synth/results.txt --final-netlist $(BUILD)/$(1)/final.v \
	  --settings flow/$(1).json $(addprefix --lef ,$(ADDED_CELLS_LEFS) $(2)) --out $(ADDED_CELLS)/$(1).txt \
	  > $(ADDED_CELLS)/$(1).log 2>&1 || { grep "^added_cells:" $(ADDED_CELLS)/$(1).log || tail -20 $(ADDED_CELLS)/$(1).log; exit 1; }
	@grep -q "^added_cells: PASS $(1):" $(ADDED_CELLS)/$(1).txt || { echo "added-cells: FAIL $(1), no verdict in $(ADDED_CELLS)/$(1).txt"; exit 1; }
	@grep "^added_cells:" $(ADDED_CELLS)/$(1).txt
endef

$(eval $(call added_cells_level,acct_partition,$(LEF_DIR)/fakeram_256x128.lef))
$(eval $(call added_cells_level,ambleside_acct,$(LEF_DIR)/fakeregfile_64x64.lef $(BUILD)/acct_partition/acct_partition.lef))

.PHONY: added-cells
added-cells: added-cells-acct_partition added-cells-ambleside_acct
