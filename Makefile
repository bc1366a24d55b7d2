# ambleside-acct build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all cells synth audit equiv audit-selftest FORCE

ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set; it names the installed flow with the ASAP7 platform)
endif

BUILD := build
# the rectangular top, beside the L
RECT := ambleside_acct_rect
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
RECT_NETLIST ?= $(BUILD)/$(RECT)/final.v
AUDIT := $(PYTHON) scripts/audit_netlist.py --approved $(CELLS)/approved.txt --physical $(CELLS)/physical.txt
SLVT_LIMIT := 35

audit: audit-acct_partition audit-ambleside_acct

# The rectangular top, once it is laid out; make signoff runs it.
.PHONY: audit-acct_partition audit-ambleside_acct audit-ambleside_acct_rect
audit-ambleside_acct_rect: $(RECT_NETLIST) $(CELLS)/approved.txt
	$(AUDIT) --level ambleside_acct --macro fakeregfile_64x64 --macro acct_partition --max-slvt $(SLVT_LIMIT) $< \
	  | tee $(dir $<)audit.txt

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
TOP_EQUIV := $(BUILD)/equiv/ambleside_acct/synth

equiv: equiv-acct_partition equiv-ambleside_acct

.PHONY: equiv-acct_partition equiv-ambleside_acct
equiv-acct_partition: $(PARTITION_EQUIV).proved
equiv-ambleside_acct: $(TOP_EQUIV).proved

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

# The top with its partitions as black boxes, as synthesis saw them, so the
# partitions and the FIFO macros are compared at their pins. The proof takes
# seconds, and the budget stops a run that hangs within the quarter hour.
TOP_EQUIV_BUDGET := 900
top_equivalence = $(call prove_equivalence,ambleside_acct,$(1),$(TOP_SYNTH)/stages,$(2),clk ctl_clk,,,$(RTL),acct_partition)

$(TOP_EQUIV).stamp $(TOP_EQUIV).proved equiv-selftest-run: EQUIV_BUDGET := $(TOP_EQUIV_BUDGET)

$(TOP_EQUIV).stamp: FORCE $(TOP_SYNTH)/netlist.v
	@$(PYTHON) scripts/stamp.py $@ $(RTL) $(TOP_SYNTH)/netlist.v $(EQUIV_SCRIPTS) \
	  --text "$(EQUIV_VERSION) $(EQUIV_BUDGET) $(EQUIV_LIBS)"

$(TOP_EQUIV).proved: $(TOP_EQUIV).stamp
	rm -f $@
	$(call top_equivalence,$(TOP_SYNTH)/netlist.v,$(TOP_EQUIV))
	touch $@

# The proof must refuse a copy of the top's netlist in which the first AND2 of
# the compactor is an OR2, and refuse it with a difference, not for another
# reason. The run goes through a make of its own, so that its exit is caught.
EQUIV_SELFTEST := $(BUILD)/equiv/selftest

.PHONY: equiv-selftest equiv-selftest-run
equiv-selftest: $(TOP_SYNTH)/netlist.v
	@rm -rf $(EQUIV_SELFTEST)
	@mkdir -p $(EQUIV_SELFTEST)
	@awk '/^module acct_compactor\(/ { inside = 1 } \
	  inside && !swapped && /^ +AND2x2_ASAP7_75t_/ { \
	    sub(/AND2x2_/, "OR2x2_"); swapped = 1; print "equiv-selftest: changed to " $$1 " " $$2 > "/dev/stderr" } \
	  /^endmodule/ { inside = 0 } { print } END { exit !swapped }' $< > $(EQUIV_SELFTEST)/netlist.v
	@if $(MAKE) --no-print-directory equiv-selftest-run > $(EQUIV_SELFTEST)/make.txt 2>&1; then \
	  echo "equiv-selftest: FAIL, the proof passed a netlist with one gate changed"; exit 1; fi
	@grep -qF "$(EQUIV_DIFFERENCE)" $(EQUIV_SELFTEST)/run/run.txt 2>/dev/null || { tail -20 $(EQUIV_SELFTEST)/make.txt; \
	  echo "equiv-selftest: FAIL, the proof failed for another reason"; exit 1; }
	@grep -hF "$(EQUIV_DIFFERENCE)" $(EQUIV_SELFTEST)/run/run.txt
	@echo "equiv-selftest: PASS, the proof refused the changed gate as expected"

equiv-selftest-run:
	$(call top_equivalence,$(EQUIV_SELFTEST)/netlist.v,$(EQUIV_SELFTEST)/run)


# ---------------------------------------------------------------- layout

# Each stage reads the database of the one before it and writes its own. A
# stage is redone when its script, the shared set-up, the plan, the
# constraints or the database before it change in content.
FLOW_SHARED := flow/setup.tcl flow/scan_restitch.tcl constraints/checks.tcl rtl/acct_pkg.sv $(CELLS)/dont_use.txt \
  $(wildcard signoff/frozen/*.def)
PLAN_SCRIPTS := flow/floorplan.py flow/pins.py flow/planlib.py signoff/frozen/acct_partition.def signoff/frozen/ambleside_acct.def
PARTITION_VIEWS := $(BUILD)/acct_partition/acct_partition.lef \
  $(BUILD)/acct_partition/acct_partition_ss.lib $(BUILD)/acct_partition/acct_partition_ff.lib \
  $(BUILD)/acct_partition/acct_partition_tt.lib
TOP_VIEW_ENV := PARTITION_LEF=$(word 1,$(PARTITION_VIEWS)) PARTITION_LIB_SS=$(word 2,$(PARTITION_VIEWS)) \
  PARTITION_LIB_FF=$(word 3,$(PARTITION_VIEWS))

# Each stage finds its level's folder and the cell list by environment, so
# that a build folder other than build/ stays apart.
level_env = BUILD_DIR=$(BUILD)/$(1) DONT_USE_FILE=$(CELLS)/dont_use.txt

# Both tops are the module ambleside_acct and share its constraints.
MODULE_ambleside_acct_rect := ambleside_acct
flow_sdc = constraints/$(or $(MODULE_$(1)),$(1)).flow.sdc

# $(1) level, $(2) netlist, $(3) extra inputs, $(4) extra environment, $(5) extra plan arguments
define layout_level
$(BUILD)/$(1)/plan.stamp: FORCE $(2) $(3)
	@$$(PYTHON) scripts/stamp.py $$@ $(PLAN_SCRIPTS) flow/$(1).json $(2) $(3)

$(BUILD)/$(1)/plan.tcl: $(BUILD)/$(1)/plan.stamp
	$$(PYTHON) flow/floorplan.py --settings flow/$(1).json --netlist $(2) $(5) --out $(BUILD)/$(1)
	$$(PYTHON) flow/pins.py --settings flow/$(1).json --netlist $(2) --plan $(BUILD)/$(1)/plan.json --out $(BUILD)/$(1)

$(BUILD)/$(1)/floorplan.stamp: FORCE $(BUILD)/$(1)/plan.tcl
	@$$(PYTHON) scripts/stamp.py $$@ flow/floorplan.tcl $(FLOW_SHARED) $(BUILD)/$(1)/plan.tcl $(2) \
	  $(call flow_sdc,$(1)) $(3) --text "$$(PNR_VERSION)"

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	LEVEL=$(1) $(call level_env,$(1)) NETLIST=$(2) $(4) $$(PNR) flow/floorplan.tcl > $(BUILD)/$(1)/floorplan.log 2>&1 || { tail -30 $(BUILD)/$(1)/floorplan.log; exit 1; }

.PHONY: place-$(1)
place-$(1): $(BUILD)/$(1)/place.odb
endef

# $(1) level, $(2) stage, $(3) stage before, $(4) extra inputs, $(5) extra environment,
# $(6) extra settings
define layout_stage
$(BUILD)/$(1)/$(2).stamp: FORCE $(BUILD)/$(1)/$(3).odb
	@$$(PYTHON) scripts/stamp.py $$@ flow/$(2).tcl $(FLOW_SHARED) $(BUILD)/$(1)/plan.tcl $(BUILD)/$(1)/$(3).odb \
	  $(call flow_sdc,$(1)) $(4) --text "$$(PNR_VERSION) $(6)"

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	LEVEL=$(1) $(call level_env,$(1)) $(5) $$(PNR) flow/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }
endef

$(eval $(call layout_level,acct_partition,$(PARTITION_SYNTH)/netlist.v,,,))
# Stage and the stage before it. The grid goes ahead of the pins, which keep
# clear of its straps.
STAGE_PAIRS := scan_swap:floorplan macros:scan_swap taps:macros pdn:taps pins:pdn \
  global_place:pins scan_stitch:global_place spares:scan_stitch place:spares
$(foreach pair,$(STAGE_PAIRS),$(eval $(call layout_stage,acct_partition,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))),,)))

# Clock tree, routing, the last repairs, the threshold swap by slack, fill and GDS
# $(1) level, $(2) extra inputs, $(3) extra environment, $(4) extra LEF and GDS arguments of the stream
define layout_back
$(call layout_stage,$(1),cts,place,$(2),$(3) CTS_ARGS="$$(PNR_CTS_ARGS_$(1))" HOLD_ARGS="$$(PNR_HOLD_ARGS_$(1))",$$(PNR_CTS_ARGS_$(1)) $$(PNR_HOLD_ARGS_$(1)))
$(call layout_stage,$(1),route,cts,$(2),$(3) HOLD_ARGS="$$(PNR_HOLD_ARGS_$(1))",$$(PNR_HOLD_ARGS_$(1)))
$(call layout_stage,$(1),eco,route,$(2),$(3) HOLD_ARGS="$$(PNR_HOLD_ARGS_$(1))",$$(PNR_HOLD_ARGS_$(1)))
$(call layout_stage,$(1),vt_swap,eco,$(2),$(3),)

$(BUILD)/$(1)/finish.stamp: FORCE $(BUILD)/$(1)/vt_swap.odb
	@$$(PYTHON) scripts/stamp.py $$@ flow/finish.tcl $(FLOW_SHARED) $(BUILD)/$(1)/plan.tcl $(BUILD)/$(1)/vt_swap.odb \
	  $(call flow_sdc,$(1)) $(2) --text "$$(PNR_VERSION)"

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef &: $(BUILD)/$(1)/finish.stamp
	LEVEL=$(1) $(call level_env,$(1)) $(3) $$(PNR) flow/finish.tcl > $(BUILD)/$(1)/finish.log 2>&1 || { tail -30 $(BUILD)/$(1)/finish.log; exit 1; }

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
	  LEVEL=acct_partition $(call level_env,acct_partition) CORNER=$$corner $(PNR) flow/abstract.tcl > $(BUILD)/acct_partition/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(BUILD)/acct_partition/abstract_$$corner.log; exit 1; }; \
	done

.PHONY: views-acct_partition
views-acct_partition: $(PARTITION_VIEWS)

$(eval $(call layout_level,ambleside_acct,$(TOP_SYNTH)/netlist.v,$(PARTITION_VIEWS),$(TOP_VIEW_ENV),--partition-plan $(BUILD)/acct_partition/plan.json))
$(foreach pair,$(STAGE_PAIRS),$(eval $(call layout_stage,ambleside_acct,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))),$(PARTITION_VIEWS),$(TOP_VIEW_ENV))))
# the partition is a cell of the top's GDS
$(eval $(call layout_back,ambleside_acct,$(PARTITION_VIEWS),$(TOP_VIEW_ENV),--lef $(word 1,$(PARTITION_VIEWS)) --cells $(BUILD)/acct_partition/final.gds))
$(BUILD)/ambleside_acct/gds.stamp: $(BUILD)/acct_partition/final.gds

# The rectangular derivative: the same netlist and partition views, its own
# floorplan and everything after it
$(eval $(call layout_level,$(RECT),$(TOP_SYNTH)/netlist.v,$(PARTITION_VIEWS),$(TOP_VIEW_ENV),--partition-plan $(BUILD)/acct_partition/plan.json))
$(foreach pair,$(STAGE_PAIRS),$(eval $(call layout_stage,$(RECT),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))),$(PARTITION_VIEWS),$(TOP_VIEW_ENV))))
$(eval $(call layout_back,$(RECT),$(PARTITION_VIEWS),$(TOP_VIEW_ENV),--lef $(word 1,$(PARTITION_VIEWS)) --cells $(BUILD)/acct_partition/final.gds))
$(BUILD)/$(RECT)/gds.stamp: $(BUILD)/acct_partition/final.gds

.PHONY: place layout
place: place-acct_partition place-ambleside_acct place-$(RECT)
layout: gds-acct_partition gds-ambleside_acct gds-$(RECT)


# ---------------------------------------------------------------- pictures

doc/images/%_routed.png: $(BUILD)/%/final.def flow/picture.tcl
	LEVEL=$* $(if $(filter ambleside_acct $(RECT),$*),$(TOP_VIEW_ENV)) DEF=$< IMAGE=$(BUILD)/$*/routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/$*/picture_routed.log 2>&1 || { tail -20 $(BUILD)/$*/picture_routed.log; exit 1; }
	convert $(BUILD)/$*/routed.png -resize $(PICTURE_WIDTH)x $@

doc/images/%.png: $(BUILD)/%/place.odb
	LEVEL=$* $(if $(filter ambleside_acct $(RECT),$*),$(TOP_VIEW_ENV)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 || { tail -20 $(BUILD)/$*/picture.log; exit 1; }
	convert $(BUILD)/$*/picture.png -resize $(PICTURE_WIDTH)x $@

# Both tops side by side at one scale, the L at the picture width
doc/images/tops_routed.png: doc/images/ambleside_acct_routed.png doc/images/$(RECT)_routed.png \
  $(BUILD)/ambleside_acct/plan.json $(BUILD)/$(RECT)/plan.json
	convert $< -size 12x1 xc:black \( $(word 2,$^) -resize $$(jq -n "100 * $$(jq .width $(word 4,$^)) / $$(jq .width $(word 3,$^))")% \) \
	  -background black -gravity south +append +repage -depth 8 $@

.PHONY: pictures congestion
pictures: doc/images/acct_partition.png doc/images/ambleside_acct.png doc/images/$(RECT).png \
  doc/images/acct_partition_routed.png doc/images/ambleside_acct_routed.png doc/images/$(RECT)_routed.png \
  doc/images/tops_routed.png
congestion: $(BUILD)/acct_partition/congestion.png $(BUILD)/ambleside_acct/congestion.png $(BUILD)/$(RECT)/congestion.png


# ---------------------------------------------------------------- continuous integration

# The sign-off command's checks that need only the sources (coverage since the
# RTL freeze), the power bench on RTL, the model's own tests, the partition's
# flow through placement with the equivalence proof of its stitched netlist,
# the early sign-off of both levels, the floorplan check on the legalized
# placement, and the rectangular top's floorplan check on its plan, which
# needs no layout. Each own check is also shown to fail on a bad input.
CI := $(BUILD)/ci

.PHONY: ci ci-signoff ci-model ci-flow ci-early ci-floorplan ci-power
ci: ci-signoff ci-power ci-model audit-selftest ci-flow equiv-acct_partition-scan ci-early ci-floorplan ci-floorplan-rect
	@echo "ci: all checks passed"

# The goals check is left to make signoff, because the die area goal needs a
# layout. The workload run fails by itself below the throughput goals.
ci-signoff:
	mkdir -p $(CI)
	signoff run signoff/ambleside_acct.toml --only lock,design,bench,coverage,mutants --out $(CI)/ambleside_acct
	signoff run signoff/acct_partition.toml --only lock,design,bench,coverage,mutants --out $(CI)/acct_partition

ci-model:
	cd model && $(PYTHON) -m pytest -q -p no:cacheprovider

# The power bench's runs on RTL, through the partition's configuration,
# whose bench holds the whole top
ci-power:
	mkdir -p $(CI)
	signoff run signoff/power/acct_partition_idle.toml --only design,bench --out $(CI)/power_bench

ci-flow: $(BUILD)/acct_partition/place.odb

ci-early: $(BUILD)/acct_partition/place.odb $(TOP_SYNTH)/netlist.v
	signoff run signoff/acct_partition.toml --early $(BUILD)/acct_partition/place.def --out $(CI)/acct_partition.early
	signoff run signoff/ambleside_acct.toml --early $(TOP_SYNTH)/netlist.v --out $(CI)/ambleside_acct.early

ci-floorplan: $(BUILD)/acct_partition/place.odb
	$(PYTHON) scripts/check_floorplan.py acct_partition --def $(BUILD)/acct_partition/place.def
	@if $(PYTHON) scripts/check_floorplan.py acct_partition --def $(BUILD)/acct_partition/place.def \
	  --settings tests/cases/floorplan_bad_orientation.json > $(CI)/floorplan_selftest.txt 2>&1; then \
	  echo "ci-floorplan: FAIL, the check passed a west column drawn R0"; exit 1; fi
	@grep -q "FAIL settings:west_orientation" $(CI)/floorplan_selftest.txt || { \
	  cat $(CI)/floorplan_selftest.txt; echo "ci-floorplan: FAIL, the check failed for another reason"; exit 1; }
	@echo "ci-floorplan: the check refused a west column drawn R0, as expected"

# The rectangular derivative's floorplan is checked on its plan alone, since
# CI routes no partition for its views.
# $(1) settings, $(2) folder
rect_plan = $(PYTHON) flow/floorplan.py --settings $(1) --netlist $(TOP_SYNTH)/netlist.v \
  --partition-plan $(BUILD)/acct_partition/plan.json --out $(2) > $(2).log && \
  $(PYTHON) flow/pins.py --settings $(1) --netlist $(TOP_SYNTH)/netlist.v --plan $(2)/plan.json --out $(2) >> $(2).log

.PHONY: ci-floorplan-rect
ci-floorplan-rect: $(TOP_SYNTH)/netlist.v $(BUILD)/acct_partition/plan.tcl
	mkdir -p $(CI)
	$(call rect_plan,flow/$(RECT).json,$(CI)/$(RECT))
	$(PYTHON) scripts/check_floorplan.py $(RECT) --plan-only --build $(CI)/$(RECT) --netlist $(TOP_SYNTH)/netlist.v
	@$(call rect_plan,tests/cases/floorplan_rect_upper_r0.json,$(CI)/$(RECT)_selftest)
	@if $(PYTHON) scripts/check_floorplan.py $(RECT) --plan-only --build $(CI)/$(RECT)_selftest --netlist $(TOP_SYNTH)/netlist.v \
	  --settings tests/cases/floorplan_rect_upper_r0.json > $(CI)/floorplan_rect_selftest.txt 2>&1; then \
	  echo "ci-floorplan-rect: FAIL, the check passed an upper row drawn R0"; exit 1; fi
	@grep -q "FAIL partitions:orientation:u_part2: R0 in the upper row" $(CI)/floorplan_rect_selftest.txt || { \
	  cat $(CI)/floorplan_rect_selftest.txt; echo "ci-floorplan-rect: FAIL, the check failed for another reason"; exit 1; }
	@grep "^FAIL partitions:" $(CI)/floorplan_rect_selftest.txt
	@echo "ci-floorplan-rect: the check refused an upper row drawn R0, as expected"


# ---------------------------------------------------------------- own sign-off checks

include scripts/checks.mk


# ---------------------------------------------------------------- power by load

include scripts/power.mk


# ---------------------------------------------------------------- sign-off

# The partition and both tops to GDS, the sign-off command on each (partition
# first, since a top reads its verdict), the equivalence proofs of both
# synthesized netlists (the two tops share one), the power of every level at
# the three loads, the macros' power in the
# sign-off runs against the IR rule, the power bench on the partition's
# netlists, the audit of the final netlists, the project's own checks on the
# routed layouts and the self-test of the checks that tell spare cells apart.
# Every step runs; the target fails at the end if any of them failed.
SIGNOFF_CORES := 6
SIGNOFF_FLAGS :=
SIGNOFF_LOG := $(BUILD)/signoff.log
SIGNED_TOP := $(BUILD)/ambleside_acct/final

.PHONY: signoff signoff-acct_partition signoff-ambleside_acct signoff-$(RECT) bumps-check
signoff: layout
	@rm -f $(SIGNOFF_LOG)
	@for step in signoff-acct_partition signoff-ambleside_acct signoff-$(RECT) bumps-check equiv-acct_partition \
	  equiv-ambleside_acct power macro-power-check macro-power-selftest power-gatesim; do \
	  $(MAKE) --no-print-directory $$step || echo "$$step FAIL" >> $(SIGNOFF_LOG); done
	@$(MAKE) --no-print-directory audit PARTITION_NETLIST=$(BUILD)/acct_partition/final.v \
	  TOP_NETLIST=$(SIGNED_TOP).v || echo "audit FAIL" >> $(SIGNOFF_LOG)
	@$(MAKE) --no-print-directory audit-$(RECT) || echo "audit-$(RECT) FAIL" >> $(SIGNOFF_LOG)
	@$(MAKE) --no-print-directory -k checks PARTITION_LAYOUT=$(BUILD)/acct_partition/final \
	  TOP_LAYOUT=$(SIGNED_TOP) RECT_LAYOUT=$(BUILD)/$(RECT)/final || echo "checks FAIL" >> $(SIGNOFF_LOG)
	@$(MAKE) --no-print-directory spares-selftest PARTITION_LAYOUT=$(BUILD)/acct_partition/final \
	  TOP_LAYOUT=$(BUILD)/ambleside_acct/final || echo "spares-selftest FAIL" >> $(SIGNOFF_LOG)
	@if [ -s $(SIGNOFF_LOG) ]; then cat $(SIGNOFF_LOG); exit 1; fi
	@echo "signoff: every level and check passed"

signoff-acct_partition:
	signoff run signoff/acct_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-ambleside_acct:
	signoff run signoff/ambleside_acct.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-$(RECT):
	signoff run signoff/$(RECT).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# A release applies the sign-off command's release bars to every level, then
# collects the hand-off from the same build. The hand-off is collected
# whatever the verdict, because a fault of the sign-off command itself
# (a 'tool:' row in signoff/pending, which the release bars don't accept)
# must not stop a release, and the target still fails when the sign-off did.
RELEASE_STATUS := $(BUILD)/release.status

.PHONY: release
release:
	@rm -f $(RELEASE_STATUS)
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release || echo "sign-off failed" > $(RELEASE_STATUS)
	$(MAKE) --no-print-directory handoff
	@if [ -s $(RELEASE_STATUS) ]; then cat $(SIGNOFF_LOG); \
	  echo "release: hand-off collected, but the sign-off with the release bars did not pass"; exit 1; fi
	@echo "release: the partition and both tops signed off with the release bars, hand-off collected"

# The committed bump sources of each top must match its final mesh.
bumps-check: $(SIGNED_TOP).def $(BUILD)/$(RECT)/final.def
	$(PYTHON) scripts/bump_sources.py $< $(BUILD)/ambleside_acct/bumps.toml
	diff -q signoff/ambleside_acct.bumps.toml $(BUILD)/ambleside_acct/bumps.toml
	$(PYTHON) scripts/bump_sources.py $(BUILD)/$(RECT)/final.def $(BUILD)/$(RECT)/bumps.toml
	diff -q signoff/$(RECT).bumps.toml $(BUILD)/$(RECT)/bumps.toml


# ---------------------------------------------------------------- hand-off

# Each level's views for chip integration, in build/handoff/LEVEL with a
# MANIFEST.txt: GDS, LEF and netlist, the parasitics and Liberty of every corner
# that sign-off timed, constraints of each mode and corner written by the timer
# and read back against the sign-off slack, the cell list, the audit and the
# figures of the sign-off run. Sessions and their logs stay in build/handoff/work.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
SIGNOFF_RUNS := $(BUILD)/signoff
SIGNOFF_HELPER := /opt/signoff/sdc.tcl
HANDOFF_THREADS := 4
HANDOFF_WRITER := openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_READER := sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_VERSIONS = $(shell openroad -version) $(shell sta -version)
HANDOFF_LAYOUT_acct_partition := $(BUILD)/acct_partition
TOP_LAYOUT_DIR := $(BUILD)/ambleside_acct
HANDOFF_LAYOUT_ambleside_acct := $(BUILD)/ambleside_acct
HANDOFF_RUN_acct_partition := acct_partition
HANDOFF_RUN_ambleside_acct := ambleside_acct
# The rectangular top keeps the module and cell name ambleside_acct, so its
# files carry that name; its folder and manifest say which top it is.
HANDOFF_LAYOUT_$(RECT) := $(BUILD)/$(RECT)
HANDOFF_RUN_$(RECT) := ambleside_acct-rect
HANDOFF_TOP_ambleside_acct := the L top of the router's first chip
HANDOFF_TOP_$(RECT) := the rectangular top of the router's second chip
hstem = $(or $(MODULE_$(1)),$(1))
TOP_HANDOFF_VIEWS := $(TOP_LAYOUT_DIR)/handoff/ambleside_acct.lef \
  $(foreach corner,ss tt ff,$(TOP_LAYOUT_DIR)/handoff/ambleside_acct_$(corner).lib)

# The top times each partition by its views. CORNER stands for ss, tt or ff.
HANDOFF_LEF_ambleside_acct := $(word 1,$(PARTITION_VIEWS))
HANDOFF_LIBERTY_ambleside_acct := $(BUILD)/acct_partition/acct_partition_CORNER.lib
HANDOFF_READBACK_LIBERTY_ambleside_acct := $(HANDOFF)/acct_partition/acct_partition_CORNER.lib
HANDOFF_READBACK_NEEDS_ambleside_acct := $(HANDOFF_WORK)/acct_partition/views.stamp
HANDOFF_LEF_$(RECT) := $(HANDOFF_LEF_ambleside_acct)
HANDOFF_LIBERTY_$(RECT) := $(HANDOFF_LIBERTY_ambleside_acct)
HANDOFF_READBACK_LIBERTY_$(RECT) := $(HANDOFF_READBACK_LIBERTY_ambleside_acct)
HANDOFF_READBACK_NEEDS_$(RECT) := $(HANDOFF_READBACK_NEEDS_ambleside_acct)

handoff_lower = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))
handoff_at = $(subst CORNER,$(call handoff_lower,$(2)),$(1))

# The kit's Liberty of one corner as sign-off reads it, and the macros. The
# sign-off run reads the sequential cells from copies of its own, in which the
# clock gates' falling CLK to GCLK arc has no when condition: the timer turns
# that arc off while the test enable is held at one, and would then time no
# flop behind a gate in shift. Both sessions read the same copies.
# $(1) level, $(2) corner
handoff_liberty = $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
  $(SIGNOFF_RUNS)/$(HANDOFF_RUN_$(1))/liberty$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib) $(MACRO_LIBS)

# $(1) level, $(2) suffix after LEVEL_MODE_CORNER
handoff_sessions = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_WORK)/$(1)/$(call hstem,$(1))_$(mode)_$(call handoff_lower,$(corner))$(2)))

$(TOP_LAYOUT_DIR)/handoff.stamp: FORCE $(TOP_LAYOUT_DIR)/final.odb
	@$(PYTHON) scripts/stamp.py $@ flow/handoff.tcl $(FLOW_SHARED) $(TOP_LAYOUT_DIR)/final.odb \
	  constraints/ambleside_acct.flow.sdc $(PARTITION_VIEWS) --text "$(PNR_VERSION)"

$(TOP_HANDOFF_VIEWS) &: $(TOP_LAYOUT_DIR)/handoff.stamp
	for corner in ss tt ff; do \
	  LEVEL=ambleside_acct $(call level_env,ambleside_acct) $(TOP_VIEW_ENV) PARTITION_LIB_TT=$(BUILD)/acct_partition/acct_partition_tt.lib LAYOUT_DIR=$(TOP_LAYOUT_DIR) \
	    CORNER=$$corner $(PNR) flow/handoff.tcl > $(TOP_LAYOUT_DIR)/handoff_$$corner.log 2>&1 \
	    || { tail -30 $(TOP_LAYOUT_DIR)/handoff_$$corner.log; exit 1; }; \
	done

RECT_LAYOUT_DIR := $(BUILD)/$(RECT)
RECT_HANDOFF_VIEWS := $(RECT_LAYOUT_DIR)/handoff/ambleside_acct.lef \
  $(foreach corner,ss tt ff,$(RECT_LAYOUT_DIR)/handoff/ambleside_acct_$(corner).lib)

$(RECT_LAYOUT_DIR)/handoff.stamp: FORCE $(RECT_LAYOUT_DIR)/final.odb
	@$(PYTHON) scripts/stamp.py $@ flow/handoff.tcl $(FLOW_SHARED) $(RECT_LAYOUT_DIR)/final.odb \
	  constraints/ambleside_acct.flow.sdc $(PARTITION_VIEWS) --text "$(PNR_VERSION)"

$(RECT_HANDOFF_VIEWS) &: $(RECT_LAYOUT_DIR)/handoff.stamp
	for corner in ss tt ff; do \
	  LEVEL=$(RECT) $(call level_env,$(RECT)) $(TOP_VIEW_ENV) PARTITION_LIB_TT=$(BUILD)/acct_partition/acct_partition_tt.lib LAYOUT_DIR=$(RECT_LAYOUT_DIR) \
	    CORNER=$$corner $(PNR) flow/handoff.tcl > $(RECT_LAYOUT_DIR)/handoff_$$corner.log 2>&1 \
	    || { tail -30 $(RECT_LAYOUT_DIR)/handoff_$$corner.log; exit 1; }; \
	done

# One mode and corner: the timer writes the constraints in a session set up as
# sign-off's, and a fresh session reads them back on the hand-off's own files.
# $(1) level, $(2) mode, $(3) corner
define handoff_session
$(HANDOFF_WORK)/$(1)/$(call hstem,$(1))_$(2)_$(call handoff_lower,$(3)).sdc: $(HANDOFF_WORK)/$(1)/sdc.stamp
	LEVEL=$(call hstem,$(1)) MODE=$(2) CORNER=$(3) NETLIST=$(HANDOFF_LAYOUT_$(1))/final.v LEFS="$(GDS_KIT_LEFS) $(HANDOFF_LEF_$(1))" \
	  LIBERTY="$(call handoff_liberty,$(1),$(3)) $(call handoff_at,$(HANDOFF_LIBERTY_$(1)),$(3))" \
	  SPEF=$(SIGNOFF_RUNS)/$(HANDOFF_RUN_$(1))/parasitics/$(3).spef OUT=$$@ SLACKS=$$(basename $$@).tsv \
	  $(HANDOFF_WRITER) scripts/handoff_sdc.tcl > $$(basename $$@).log 2>&1 || { tail -30 $$(basename $$@).log; exit 1; }

$(HANDOFF_WORK)/$(1)/$(call hstem,$(1))_$(2)_$(call handoff_lower,$(3)).readback.tsv: $(HANDOFF_WORK)/$(1)/views.stamp \
  $(HANDOFF_READBACK_NEEDS_$(1)) scripts/handoff_check.tcl scripts/handoff_slacks.tcl
	LEVEL=$(call hstem,$(1)) NETLIST=$(HANDOFF)/$(1)/$(call hstem,$(1)).v \
	  LIBERTY="$(call handoff_liberty,$(1),$(3)) $(call handoff_at,$(HANDOFF_READBACK_LIBERTY_$(1)),$(3))" \
	  SPEF=$(HANDOFF)/$(1)/$(call hstem,$(1))_$(call handoff_lower,$(3)).spef SDC=$(HANDOFF)/$(1)/$(call hstem,$(1))_$(2)_$(call handoff_lower,$(3)).sdc \
	  SLACKS=$$@ PATHS=$$(basename $$(basename $$@)).paths.rpt $(HANDOFF_READER) scripts/handoff_check.tcl > $$(basename $$@).log 2>&1 || { tail -30 $$(basename $$@).log; exit 1; }
endef

# $(1) level, $(2) its LEF and Liberty views, $(3) options that mark Liberty as an estimate
define handoff_level
# The sign-off run must be of this layout; its summary is rewritten only when it changes.
$(HANDOFF_WORK)/$(1)/signoff.txt: FORCE $(HANDOFF_LAYOUT_$(1))/final.def $(HANDOFF_LAYOUT_$(1))/final.gds
	$(PYTHON) scripts/handoff_manifest.py signoff --level $(1) --report $(SIGNOFF_RUNS)/$(HANDOFF_RUN_$(1))/report.json \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --out $$@

$(HANDOFF_WORK)/$(1)/sdc.stamp: FORCE $(HANDOFF_WORK)/$(1)/signoff.txt $(HANDOFF_LAYOUT_$(1))/final.v $(HANDOFF_LEF_$(1)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_at,$(HANDOFF_LIBERTY_$(1)),$(corner)))
	@$(PYTHON) scripts/stamp.py $$@ scripts/handoff_sdc.tcl scripts/handoff_slacks.tcl $(HANDOFF_LAYOUT_$(1))/final.v \
	  $(foreach mode,$(HANDOFF_MODES),constraints/$(call hstem,$(1)).$(mode).sdc) constraints/$(call hstem,$(1)).flow.sdc $(SIGNOFF_HELPER) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_RUNS)/$(HANDOFF_RUN_$(1))/parasitics/$(corner).spef \
	    $(call handoff_at,$(HANDOFF_LIBERTY_$(1)),$(corner)) $(filter $(SIGNOFF_RUNS)/%,$(call handoff_liberty,$(1),$(corner)))) \
	  $(HANDOFF_LEF_$(1)) --text "$$(HANDOFF_VERSIONS) $(GDS_KIT_LEFS) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(filter-out $(SIGNOFF_RUNS)/%,$(call handoff_liberty,$(1),$(corner))))"

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_session,$(1),$(mode),$(corner)))))

# The folder is collected afresh and checked before the readback.
$(HANDOFF_WORK)/$(1)/views.stamp: $(call handoff_sessions,$(1),.sdc) $(HANDOFF_WORK)/$(1)/signoff.txt \
  $(HANDOFF_LAYOUT_$(1))/final.gds $(HANDOFF_LAYOUT_$(1))/final.v $(2) $(CELLS)/approved.txt $(SIGNOFF_RUNS)/$(HANDOFF_RUN_$(1))/report.json \
  scripts/handoff_manifest.py scripts/handoff_compare.py scripts/lef_outline.py
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)/source
	cp $(HANDOFF_LAYOUT_$(1))/final.gds $(HANDOFF)/$(1)/$(call hstem,$(1)).gds
	cp $(HANDOFF_LAYOUT_$(1))/final.v $(HANDOFF)/$(1)/$(call hstem,$(1)).v
	$(PYTHON) scripts/lef_outline.py --def $(HANDOFF_LAYOUT_$(1))/final.def --lef $(filter %.lef,$(2)) --out $(HANDOFF)/$(1)/$(call hstem,$(1)).lef
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(SIGNOFF_RUNS)/$(HANDOFF_RUN_$(1))/parasitics/$$$$corner.spef $(HANDOFF)/$(1)/$(call hstem,$(1))_$$$${corner,,}.spef; done
	$(PYTHON) scripts/handoff_manifest.py liberty --netlist $(HANDOFF_LAYOUT_$(1))/final.v $(3) --out $(HANDOFF)/$(1) \
	  $(filter %.lib,$(2))
	cp $(call handoff_sessions,$(1),.sdc) $(HANDOFF)/$(1)/
	cp $(foreach mode,$(HANDOFF_MODES),constraints/$(call hstem,$(1)).$(mode).sdc) constraints/$(call hstem,$(1)).flow.sdc $(HANDOFF)/$(1)/source/
	cp $(CELLS)/approved.txt $(HANDOFF_WORK)/$(1)/signoff.txt $(HANDOFF)/$(1)/
	$(MAKE) --no-print-directory audit-$(1) PARTITION_NETLIST=$(HANDOFF_LAYOUT_acct_partition)/final.v \
	  TOP_NETLIST=$(HANDOFF_LAYOUT_ambleside_acct)/final.v RECT_NETLIST=$(HANDOFF_LAYOUT_$(RECT))/final.v \
	  -o $(HANDOFF_LAYOUT_$(1))/final.v
	cp $(HANDOFF_LAYOUT_$(1))/audit.txt $(HANDOFF)/$(1)/
	$(PYTHON) scripts/handoff_compare.py sdc $(addprefix $(HANDOFF)/$(1)/,$(notdir $(call handoff_sessions,$(1),.sdc)))
	touch $$@

$(HANDOFF)/$(1)/MANIFEST.txt: $(call handoff_sessions,$(1),.readback.tsv)
	$(PYTHON) scripts/handoff_compare.py slack --level $(call hstem,$(1)) --report $(SIGNOFF_RUNS)/$(HANDOFF_RUN_$(1))/report.json \
	  --work $(HANDOFF_WORK)/$(1) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --out $(HANDOFF)/$(1)/timing.txt
	$(PYTHON) scripts/handoff_manifest.py manifest --level $(call hstem,$(1)) --dir $(HANDOFF)/$(1) \
	  --report $(SIGNOFF_RUNS)/$(HANDOFF_RUN_$(1))/report.json --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	  $(if $(HANDOFF_TOP_$(1)),--top "$(HANDOFF_TOP_$(1))")

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF)/$(1)/MANIFEST.txt
endef

$(eval $(call handoff_level,acct_partition,$(PARTITION_VIEWS),--typical-only fakeram_256x128 fakeregfile_64x64))
$(eval $(call handoff_level,ambleside_acct,$(TOP_HANDOFF_VIEWS),--typical-only fakeram_256x128 fakeregfile_64x64 --blocks acct_partition))
$(eval $(call handoff_level,$(RECT),$(RECT_HANDOFF_VIEWS),--typical-only fakeram_256x128 fakeregfile_64x64 --blocks acct_partition))

# The readback sessions also report the worst paths, which the run records
# quote in short.
.PHONY: handoff
handoff: handoff-acct_partition handoff-ambleside_acct handoff-$(RECT)
	$(PYTHON) scripts/worst_paths.py --work $(HANDOFF_WORK) --levels acct_partition ambleside_acct $(RECT)=ambleside_acct \
	  --modes $(HANDOFF_MODES) --out $(HANDOFF_WORK)/worst_paths.txt
	@echo "handoff: $(HANDOFF)/acct_partition, $(HANDOFF)/ambleside_acct and $(HANDOFF)/$(RECT), each with its MANIFEST.txt"


# ---------------------------------------------------------------- added cells

# Cells that each level's layout adds to its synthesized netlist, by kind and
# cause, read from the final DEF. A level fails when one of its files is
# missing, when its counts do not add up to the synthesis report and the final
# netlist, or when the layout holds cells of another synthesis run.
# ADDED_CELLS_DEF_<level> and ADDED_CELLS_NETLIST_<level> point a level at
# another layout.
ADDED_CELLS := $(BUILD)/added_cells
ADDED_CELLS_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ADDED_CELLS_RUN := openroad -python -no_splash -threads 2 -exit scripts/added_cells.py

# $(1) level, $(2) macro LEFs, $(3) synthesis folder, when not the level's own
define added_cells_level
ADDED_CELLS_DEF_$(1) ?= $(BUILD)/$(1)/final.def
ADDED_CELLS_NETLIST_$(1) ?= $(BUILD)/$(1)/final.v

.PHONY: added-cells-$(1)
added-cells-$(1):
	@mkdir -p $(ADDED_CELLS)
	@rm -f $(ADDED_CELLS)/$(1).txt
	@for file in $(ADDED_CELLS_LEFS) $(2) $$(ADDED_CELLS_DEF_$(1)) $$(ADDED_CELLS_NETLIST_$(1)) \
	  $(or $(3),$(BUILD)/$(1)/synth)/netlist.v $(or $(3),$(BUILD)/$(1)/synth)/results.txt flow/$(1).json; do \
	  [ -f $$$$file ] || { echo "added-cells: FAIL $(1), missing $$$$file"; exit 1; }; done
	$(ADDED_CELLS_RUN) --level $(1) --def $$(ADDED_CELLS_DEF_$(1)) --netlist $(or $(3),$(BUILD)/$(1)/synth)/netlist.v \
	  --synthesis-results $(or $(3),$(BUILD)/$(1)/synth)/results.txt --final-netlist $$(ADDED_CELLS_NETLIST_$(1)) \
	  --settings flow/$(1).json $(addprefix --lef ,$(ADDED_CELLS_LEFS) $(2)) --out $(ADDED_CELLS)/$(1).txt \
	  > $(ADDED_CELLS)/$(1).log 2>&1 || { grep "^added_cells:" $(ADDED_CELLS)/$(1).log || tail -20 $(ADDED_CELLS)/$(1).log; exit 1; }
	@grep -q "^added_cells: PASS $(1):" $(ADDED_CELLS)/$(1).txt || { echo "added-cells: FAIL $(1), no verdict in $(ADDED_CELLS)/$(1).txt"; exit 1; }
	@grep "^added_cells:" $(ADDED_CELLS)/$(1).txt
endef

$(eval $(call added_cells_level,acct_partition,$(LEF_DIR)/fakeram_256x128.lef))
$(eval $(call added_cells_level,ambleside_acct,$(LEF_DIR)/fakeregfile_64x64.lef $(BUILD)/acct_partition/acct_partition.lef))
$(eval $(call added_cells_level,$(RECT),$(LEF_DIR)/fakeregfile_64x64.lef $(BUILD)/acct_partition/acct_partition.lef,$(TOP_SYNTH)))

.PHONY: added-cells
added-cells: added-cells-acct_partition added-cells-ambleside_acct added-cells-$(RECT)


# ---------------------------------------------------------------- formal

# The proof that the core never answers a command with its own error, with
# every port free and both resets held for their minimum lengths. The same
# check with the core reset left free must fail. It runs outside CI.
FORMAL := $(BUILD)/formal
FORMAL_PROOF := $(FORMAL)/command_error_proof
FORMAL_BAD := $(FORMAL)/command_error_free_core_reset

.PHONY: formal-command-error
formal-command-error:
	mkdir -p $(FORMAL)
	cd formal && { sby -f -d $(CURDIR)/$(FORMAL_PROOF) command_error.sby proof > $(CURDIR)/$(FORMAL_PROOF).log 2>&1 || true; }
	@grep -q "^PASS" $(FORMAL_PROOF)/status 2>/dev/null || { tail -20 $(FORMAL_PROOF).log; \
	  echo "formal-command-error: FAIL, the proof did not pass"; exit 1; }
	cd formal && { sby -f -d $(CURDIR)/$(FORMAL_BAD) command_error.sby free_core_reset > $(CURDIR)/$(FORMAL_BAD).log 2>&1 || true; }
	@grep -q "^FAIL" $(FORMAL_BAD)/status 2>/dev/null || { tail -20 $(FORMAL_BAD).log; \
	  echo "formal-command-error: FAIL, the check did not fail with the core reset left free"; exit 1; }
	@grep "summary" $(FORMAL_PROOF).log
	@echo "formal-command-error: PASS, and the check failed with the core reset left free, as expected"


# ---------------------------------------------------------------- frozen interface

# Release 2.0 keeps the ports, pins, outline and macro places of release 1.2.
# The extracts in signoff/frozen/ are release 1.2's floorplan view, taken from
# its final DEFs: outline, pins and the macros as fixed components. Anyone with
# a build of that release (make release at 659f90d) can rewrite them:
# make frozen-extract RELEASE_BUILD=path/to/that/build
FROZEN_RELEASE := 1.2
FROZEN_COMMIT := 659f90d
FROZEN_EXTRACT := $(PYTHON) scripts/frozen_extract.py --release $(FROZEN_RELEASE) --commit $(FROZEN_COMMIT)

.PHONY: frozen-extract
frozen-extract:
	@[ -n "$(RELEASE_BUILD)" ] || { echo "frozen-extract: FAIL, set RELEASE_BUILD to a release $(FROZEN_RELEASE) build folder"; exit 1; }
	@mkdir -p signoff/frozen
	$(FROZEN_EXTRACT) --design acct_partition --out signoff/frozen/acct_partition.def \
	  --macro fakeram_256x128 $(RELEASE_BUILD)/acct_partition/final.def
	$(FROZEN_EXTRACT) --design ambleside_acct --out signoff/frozen/ambleside_acct.def \
	  --macro fakeregfile_64x64 --macro acct_partition \
	  $(RELEASE_BUILD)/eco/corr_limit/layout/final.def
