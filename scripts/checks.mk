# Own sign-off checks: flat timing, scan shift, four-state reset and outline

.PHONY: report-leakage checks check-flat-timing check-scan-shift check-xcheck check-outline check-spares checks-selftest spares-selftest \
  check-flat-timing-rect check-scan-shift-rect check-spares-rect check-floorplan-rect

CHECKS := $(BUILD)/checks
comma := ,
RUN_CHECK := $(PYTHON) scripts/run_check.py

# Each level's layout, without its extension. These point at the placed
# databases until the routed ones exist.
PARTITION_LAYOUT ?= $(BUILD)/acct_partition/place
TOP_LAYOUT ?= $(BUILD)/ambleside_acct/place
PARTITION_CHAINS ?= $(BUILD)/acct_partition/reports/scan_chains.rpt
TOP_CHAINS ?= $(BUILD)/ambleside_acct/reports/scan_chains.rpt
RECT_LAYOUT ?= $(BUILD)/ambleside_acct_rect/place
RECT_CHAINS ?= $(BUILD)/ambleside_acct_rect/reports/scan_chains.rpt
FROZEN_PARTITION ?= signoff/frozen/acct_partition.def
FROZEN_TOP ?= signoff/frozen/ambleside_acct.def

checks: check-flat-timing check-scan-shift check-xcheck check-outline check-spares report-leakage \
  check-flat-timing-rect check-scan-shift-rect check-spares-rect check-floorplan-rect


# ---------------------------------------------------------------- netlists and parasitics

# $(1) level, $(2) layout
define level_views
$(CHECKS)/$(1)/views.stamp: FORCE $(2).odb
	@$$(PYTHON) scripts/stamp.py $$@ $(2).odb scripts/flat_parasitics.tcl --text "$(2) $$(PNR_VERSION)"

$(CHECKS)/$(1)/state.txt $(CHECKS)/$(1)/netlist.v &: $(CHECKS)/$(1)/views.stamp
	rm -f $(CHECKS)/$(1)/state.txt
	DATABASE=$(2).odb OUT=$(CHECKS)/$(1) $$(PNR) scripts/flat_parasitics.tcl > $(CHECKS)/$(1)/views.log 2>&1 \
	  || { tail -20 $(CHECKS)/$(1)/views.log; exit 1; }
endef

$(eval $(call level_views,acct_partition,$(PARTITION_LAYOUT)))
$(eval $(call level_views,ambleside_acct,$(TOP_LAYOUT)))
$(eval $(call level_views,ambleside_acct_rect,$(RECT_LAYOUT)))
LEVEL_VIEWS := $(CHECKS)/acct_partition/state.txt $(CHECKS)/ambleside_acct/state.txt
RECT_VIEWS := $(CHECKS)/acct_partition/state.txt $(CHECKS)/ambleside_acct_rect/state.txt


# ---------------------------------------------------------------- flat timing

FLAT_MODES := func shift
FLAT_CORNERS := ss tt ff

# $(1) folder, $(2) constraints (empty for each mode's own), $(3) top (the L unless given)
define flat_timing
status=0; \
for mode in $(FLAT_MODES); do \
  for corner in $(FLAT_CORNERS); do \
    $(RUN_CHECK) --name "flat_timing $(if $(3),$(3) )$$mode $$corner" --log $(1)/$$mode.$$corner.log --timeout 900 --items 3 -- \
      env MODE=$$mode CORNER=$$corner SDC=$(2) TOP_DIR=$(CHECKS)/$(or $(3),ambleside_acct) PARTITION_DIR=$(CHECKS)/acct_partition \
      REPORT=$(1)/$$mode.$$corner.rpt $(PNR) scripts/flat_timing.tcl || status=1; \
  done; \
done; \
exit $$status
endef

check-flat-timing: $(LEVEL_VIEWS)
	@mkdir -p $(CHECKS)/flat
	@cat $(LEVEL_VIEWS)
	@$(call flat_timing,$(CHECKS)/flat,)

# the same across the partition and the rectangular top
check-flat-timing-rect: $(RECT_VIEWS)
	@mkdir -p $(CHECKS)/flat_rect
	@cat $(RECT_VIEWS)
	@$(call flat_timing,$(CHECKS)/flat_rect,,ambleside_acct_rect)


# ---------------------------------------------------------------- scan shift

# Clock gates come from the kit's sequential models, which exist for RVT only.
# A gate works the same in every flavor, so the LVT and SLVT names that repair
# brings in are made from the RVT file at run time.
KIT_SEQUENTIAL_MODELS := $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_CLOCK_GATE_MODELS := $(KIT_SEQUENTIAL_MODELS) $(CHECKS)/models/sequential_L.v $(CHECKS)/models/sequential_SL.v
CELL_MODEL_FILE := $(CHECKS)/models/cells.v

$(CHECKS)/models/sequential_%.v: $(KIT_SEQUENTIAL_MODELS)
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@
SCAN_SOURCES = rtl/acct_pkg.sv $(CELL_MODEL_FILE) models/fakeram_backdoor_pkg.sv models/fakeram_256x128.sv \
  models/fakeregfile_64x64.sv $(CHECKS)/acct_partition/netlist.v $(CHECKS)/ambleside_acct/netlist.v tb/scan_shift_tb.sv
RECT_SCAN_SOURCES = $(subst $(CHECKS)/ambleside_acct/,$(CHECKS)/ambleside_acct_rect/,$(SCAN_SOURCES))

$(CHECKS)/models/inputs.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(KIT_LIBS) --text "$(SYNTH_VERSION)"

$(CELL_MODEL_FILE): $(CHECKS)/models/inputs.stamp
	$(call cell_models,$(KIT_LIBS),$@) > $(CHECKS)/models/models.log 2>&1 || { tail -20 $(CHECKS)/models/models.log; exit 1; }

# $(1) folder, $(2) sources, $(3) partition chain report, $(4) top chain report
define scan_shift
mkdir -p $(1) && printf '%s\n' $(2) > $(1)/sources.f && \
$(RUN_CHECK) --name scan_shift --log $(1)/scan_shift.log --timeout 1800 --items 35 --verdict "SCAN SHIFT (PASS|FAIL)" -- \
  $(call simulate,scan_shift_tb,$(1)/sources.f,$(KIT_CLOCK_GATE_MODELS),+partition_chains=$(3) +top_chains=$(4))
endef

check-scan-shift: $(LEVEL_VIEWS) $(CELL_MODEL_FILE) $(KIT_CLOCK_GATE_MODELS) $(PARTITION_CHAINS) $(TOP_CHAINS)
	@cat $(LEVEL_VIEWS)
	@$(call scan_shift,$(CHECKS)/scan,$(SCAN_SOURCES),$(PARTITION_CHAINS),$(TOP_CHAINS))

# every chain of the partitions and of the rectangular top
check-scan-shift-rect: $(RECT_VIEWS) $(CELL_MODEL_FILE) $(KIT_CLOCK_GATE_MODELS) $(PARTITION_CHAINS) $(RECT_CHAINS)
	@cat $(RECT_VIEWS)
	@$(call scan_shift,$(CHECKS)/scan_rect,$(RECT_SCAN_SOURCES),$(PARTITION_CHAINS),$(RECT_CHAINS))


# ---------------------------------------------------------------- four-state reset

# XCHECK_RTL points the check at a patched copy of the RTL.
XCHECK_RTL ?= $(RTL)
XCHECK_SOURCES := $(filter %/acct_pkg.sv,$(XCHECK_RTL)) $(filter-out %/acct_pkg.sv,$(XCHECK_RTL)) models/fakeram_backdoor_pkg.sv \
  models/fakeram_256x128.sv models/fakeregfile_64x64.sv tb/xcheck_tb.sv

# $(1) folder, $(2) plusargs
define xcheck
mkdir -p $(1) && printf '%s\n' $(XCHECK_SOURCES) > $(1)/sources.f && \
$(RUN_CHECK) --name xcheck --log $(1)/xcheck.log --timeout 600 --items 49 --verdict "XCHECK (PASS|FAIL)" -- \
  $(call simulate,xcheck_tb,$(1)/sources.f,$(KIT_CLOCK_GATE_MODELS) $(CELL_MODEL_FILE),$(2))
endef

# The reset synchronizers draw their bypass with kit cells, so the RTL needs
# the cell models as a library too.
check-xcheck: $(KIT_CLOCK_GATE_MODELS) $(CELL_MODEL_FILE)
	@$(call xcheck,$(CHECKS)/xcheck,)


# ---------------------------------------------------------------- outline

# The ports, pins, pin order and outline of both levels are those of release
# 1.2, held against the extracts in signoff/frozen/.
check-outline: $(PARTITION_LAYOUT).def $(TOP_LAYOUT).def $(FROZEN_PARTITION) $(FROZEN_TOP)
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_outline.py --partition-def $(PARTITION_LAYOUT).def --top-def $(TOP_LAYOUT).def \
	  --frozen-partition $(FROZEN_PARTITION) --frozen-top $(FROZEN_TOP) | tee $(CHECKS)/outline.txt


# ---------------------------------------------------------------- leakage

# The sign-off's power is at TT, so leakage at SS and TT is reported apart,
# the partition alone and the whole block with each top.
report-leakage: $(LEVEL_VIEWS) $(RECT_VIEWS)
	@rm -f $(CHECKS)/leakage.txt
	for corner in ss tt; do for level in acct_partition ambleside_acct ambleside_acct_rect; do \
	  CORNER=$$corner LEVEL=$$level TOP_DIR=$(CHECKS)/$${level/acct_partition/ambleside_acct} PARTITION_DIR=$(CHECKS)/acct_partition \
	    sta -no_init -no_splash -exit scripts/leakage.tcl > $(CHECKS)/leakage_$$level.$$corner.log 2>&1 \
	    || { tail -5 $(CHECKS)/leakage_$$level.$$corner.log; exit 1; }; \
	  grep "^leakage " $(CHECKS)/leakage_$$level.$$corner.log >> $(CHECKS)/leakage.txt; \
	done; done
	@cat $(CHECKS)/leakage.txt


# ---------------------------------------------------------------- spare cells

SPARE_INVENTORY := $(PYTHON) scripts/spare_inventory.py

check-spares: $(PARTITION_LAYOUT).def $(TOP_LAYOUT).def
	@mkdir -p $(CHECKS)/spares
	$(SPARE_INVENTORY) acct_partition --build $(BUILD)/acct_partition --def $(PARTITION_LAYOUT).def \
	  | tee $(CHECKS)/spares/acct_partition.txt
	$(SPARE_INVENTORY) ambleside_acct --build $(BUILD)/ambleside_acct --def $(TOP_LAYOUT).def \
	  --partition-lef $(BUILD)/acct_partition/acct_partition.lef | tee $(CHECKS)/spares/ambleside_acct.txt

check-spares-rect: $(RECT_LAYOUT).def
	@mkdir -p $(CHECKS)/spares
	$(SPARE_INVENTORY) ambleside_acct_rect --build $(BUILD)/ambleside_acct_rect --def $(RECT_LAYOUT).def \
	  --partition-lef $(BUILD)/acct_partition/acct_partition.lef | tee $(CHECKS)/spares/ambleside_acct_rect.txt


# ---------------------------------------------------------------- floorplan of the rectangular top

# Outline, channels, partition places and orientations, pins by edge
check-floorplan-rect: $(RECT_LAYOUT).def
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_floorplan.py ambleside_acct_rect --build $(BUILD)/ambleside_acct_rect --def $(RECT_LAYOUT).def \
	  | tee $(CHECKS)/floorplan_rect.txt


# ---------------------------------------------------------------- self-test

# Each check must fail on its bad input, and for the expected reason.
SELFTEST := $(CHECKS)/selftest

# $(1) name, $(2) log, $(3) expected line (extended pattern)
define expect_failure
@if [ "$$(cat $(2).status)" = 0 ]; then echo "checks-selftest: FAIL, $(1) passed its bad input"; exit 1; fi
@grep -Eq '$(3)' $(2) || { cat $(2); echo "checks-selftest: FAIL, $(1) failed for another reason"; exit 1; }
@grep -E '$(3)' $(2) | head -3
@echo "checks-selftest: $(1) failed on its bad input, as expected"
endef

# $(1) output, $(2) command that must fail
define run_bad
( $(2) ) > $(1) 2>&1 && echo 0 > $(1).status || echo $$? > $(1).status
endef

checks-selftest: $(LEVEL_VIEWS) $(CELL_MODEL_FILE) $(KIT_CLOCK_GATE_MODELS) $(PARTITION_CHAINS) $(TOP_CHAINS)
	@mkdir -p $(SELFTEST)/scan_broken
# flat timing against 600 ps of setup uncertainty on clk
	@$(call run_bad,$(SELFTEST)/flat.txt,$(call flat_timing,$(SELFTEST)/flat,tests/cases/flat_timing_uncertainty.sdc))
	$(call expect_failure,flat timing,$(SELFTEST)/flat.txt,^FAIL flat_timing func ss setup: worst slack -)
# flat timing with ctl_clk left out, which leaves the control domain's registers unclocked
	@$(call run_bad,$(SELFTEST)/flat_clocks.txt,$(call flat_timing,$(SELFTEST)/flat_clocks,tests/cases/flat_timing_no_ctl_clock.sdc))
	$(call expect_failure,flat timing (clocks),$(SELFTEST)/flat_clocks.txt,^FAIL flat_timing func ss clocks: [0-9]+ of [0-9]+ register clock pins clocked)
# scan shift against a partition report of 10-flop chains
	@$(call run_bad,$(SELFTEST)/scan_length.txt,$(call scan_shift,$(SELFTEST)/scan_length,$(SCAN_SOURCES),tests/cases/scan_chains_short.rpt,$(TOP_CHAINS)))
	$(call expect_failure,scan shift (length),$(SELFTEST)/scan_length.txt,^FAIL scan_shift acct_partition chain scan_in\[0\]: length [0-9]+$(comma) the report gives 10$$)
# scan shift on a partition netlist whose first scan input is tied low
	@sed '0,/\.SI(/s/\.SI([^)]*)/.SI(1'"'"'b0)/' $(CHECKS)/acct_partition/netlist.v > $(SELFTEST)/scan_broken/partition.v
	@$(call run_bad,$(SELFTEST)/scan_broken.txt,$(call scan_shift,$(SELFTEST)/scan_broken,$(subst $(CHECKS)/acct_partition/netlist.v,$(SELFTEST)/scan_broken/partition.v,$(SCAN_SOURCES)),$(PARTITION_CHAINS),$(TOP_CHAINS)))
	$(call expect_failure,scan shift (broken chain),$(SELFTEST)/scan_broken.txt,^FAIL scan_shift acct_partition chain scan_in\[[0-9]+\]: a one shifted in never came out)
# four-state reset with both resets held for two clk cycles only
	@$(call run_bad,$(SELFTEST)/xcheck.txt,$(call xcheck,$(SELFTEST)/xcheck,$$(cat tests/cases/xcheck_short_reset.args)))
	$(call expect_failure,four-state reset,$(SELFTEST)/xcheck.txt,^FAIL xcheck u_part0.credit: x+ at cycle 2$$)
# outline with a 20 um channel between u_part1 and u_part2
	@$(call run_bad,$(SELFTEST)/outline.txt,$(PYTHON) scripts/check_outline.py --partition-def $(PARTITION_LAYOUT).def --top-def tests/cases/outline_wide_channel.def)
	$(call expect_failure,outline,$(SELFTEST)/outline.txt,^FAIL outline ambleside_acct:channel u_part1-u_part2: 20.000 um)
# outline against a partition extract with credit[1] moved 0.576 um east
	@$(call run_bad,$(SELFTEST)/outline_frozen.txt,$(PYTHON) scripts/check_outline.py --partition-def $(PARTITION_LAYOUT).def \
	  --top-def $(TOP_LAYOUT).def --frozen-partition tests/cases/frozen_partition_pin_moved.def)
	$(call expect_failure,outline (frozen pins),$(SELFTEST)/outline_frozen.txt,^FAIL outline acct_partition:frozen pins: .*credit\[1\] .was M5 66\.912 183\.516 66\.936 183\.600$(comma))
# outline against a top extract with u_part1 moved 1 um east
	@sed 's/^\(    - u_part1 acct_partition + FIXED ( \)112752 /\1113752 /' $(FROZEN_TOP) > $(SELFTEST)/frozen_top_macro_moved.def
	@$(call run_bad,$(SELFTEST)/outline_macro.txt,$(PYTHON) scripts/check_outline.py --partition-def $(PARTITION_LAYOUT).def \
	  --top-def $(TOP_LAYOUT).def --frozen-top $(SELFTEST)/frozen_top_macro_moved.def)
	$(call expect_failure,outline (frozen macros),$(SELFTEST)/outline_macro.txt,^FAIL outline ambleside_acct:frozen macros: 1 of 9 macros differ: u_part1 .was acct_partition at 113\.752 0\.000 N$(comma) is acct_partition at 112\.752 0\.000 N)
	@echo "checks-selftest: PASS, every check failed on its bad input for the expected reason"


# The spare inventory must fail where an island has moved away, and each
# check that leaves the spares out by name must fail on a spare flop that the
# name rule misses: the partition's spare_0_0 renamed extra_0_0, or a scan
# flop of that name with its inputs tied.
SPARES_SELFTEST := $(SELFTEST)/spares
SPARES_PARTITION_ENV := LEVEL=acct_partition DONT_USE_FILE=$(CELLS)/dont_use.txt
SPARES_TOP_ENV = LEVEL=ambleside_acct DONT_USE_FILE=$(CELLS)/dont_use.txt $(TOP_VIEW_ENV) CTS_ARGS="$(PNR_CTS_ARGS_ambleside_acct)"
SPARES_PARTITION_DEF := $(BUILD)/acct_partition/final.def

spares-selftest: $(LEVEL_VIEWS) $(BUILD)/acct_partition/global_place.odb $(BUILD)/acct_partition/spares.odb \
  $(BUILD)/ambleside_acct/place.odb $(SPARES_PARTITION_DEF) $(BUILD)/acct_partition/final.v
	@rm -rf $(SPARES_SELFTEST)
	@mkdir -p $(SPARES_SELFTEST)/stitch $(SPARES_SELFTEST)/place $(SPARES_SELFTEST)/restitch $(SPARES_SELFTEST)/flat
	@cp $(BUILD)/acct_partition/plan.tcl $(SPARES_SELFTEST)/stitch/
	@cp $(BUILD)/acct_partition/plan.tcl $(SPARES_SELFTEST)/place/
	@cp $(BUILD)/ambleside_acct/plan.tcl $(SPARES_SELFTEST)/restitch/
	@DATABASE=$(BUILD)/acct_partition/global_place.odb OUT=$(SPARES_SELFTEST)/stitch/global_place.odb \
	  $(PNR) tests/cases/spare_scan_flop.tcl > $(SPARES_SELFTEST)/stitch/edit.log 2>&1
	@DATABASE=$(BUILD)/acct_partition/spares.odb OUT=$(SPARES_SELFTEST)/place/spares.odb \
	  $(PNR) tests/cases/spare_flop_renamed.tcl > $(SPARES_SELFTEST)/place/edit.log 2>&1
	@DATABASE=$(BUILD)/ambleside_acct/place.odb OUT=$(SPARES_SELFTEST)/restitch/place.odb \
	  $(PNR) tests/cases/spare_scan_flop.tcl > $(SPARES_SELFTEST)/restitch/edit.log 2>&1
	@awk -f tests/cases/spare_island_moved.awk $(SPARES_PARTITION_DEF) > $(SPARES_SELFTEST)/island_moved.def
	@sed -f tests/cases/spare_flop_renamed.sed $(SPARES_PARTITION_DEF) > $(SPARES_SELFTEST)/renamed.def
	@for file in netlist.v ss.spef; do \
	  sed -f tests/cases/spare_flop_renamed.sed $(CHECKS)/acct_partition/$$file > $(SPARES_SELFTEST)/flat/$$file; done
	@cp $(CHECKS)/acct_partition/state.txt $(SPARES_SELFTEST)/flat/
# inventory with island 3 moved onto island 2
	@$(call run_bad,$(SPARES_SELFTEST)/inventory.txt,$(SPARE_INVENTORY) acct_partition --build $(BUILD)/acct_partition --def $(SPARES_SELFTEST)/island_moved.def)
	$(call expect_failure,spare inventory,$(SPARES_SELFTEST)/inventory.txt,^FAIL spares:reach: farthest cell [0-9.]+ um)
# the flow's stop on unclocked registers, at placement
	@$(call run_bad,$(SPARES_SELFTEST)/place.txt,$(SPARES_PARTITION_ENV) BUILD_DIR=$(SPARES_SELFTEST)/place $(PNR) flow/place.tcl)
	$(call expect_failure,unclocked-register stop,$(SPARES_SELFTEST)/place.txt,unconstrained endpoints or unclocked registers .extra_0_0/CLK)
# scan stitch, and the restitch after the top's tree
	@$(call run_bad,$(SPARES_SELFTEST)/stitch.txt,$(SPARES_PARTITION_ENV) BUILD_DIR=$(SPARES_SELFTEST)/stitch $(PNR) flow/scan_stitch.tcl)
	$(call expect_failure,scan stitch,$(SPARES_SELFTEST)/stitch.txt,scan flop extra_0_0 has no clock port)
	@$(call run_bad,$(SPARES_SELFTEST)/restitch.txt,$(SPARES_TOP_ENV) BUILD_DIR=$(SPARES_SELFTEST)/restitch $(PNR) flow/cts.tcl)
	$(call expect_failure,scan restitch,$(SPARES_SELFTEST)/restitch.txt,scan net [^ ]+ is driven from extra_0_0[^ ]* .TIELO)
# the floorplan check's scan coverage
	@$(call run_bad,$(SPARES_SELFTEST)/floorplan.txt,$(PYTHON) scripts/check_floorplan.py acct_partition --build $(BUILD)/acct_partition --def $(SPARES_SELFTEST)/renamed.def)
	$(call expect_failure,floorplan check,$(SPARES_SELFTEST)/floorplan.txt,^FAIL scan:coverage: .* extra_0_0 on none)
# the count of added cells
	@$(call run_bad,$(SPARES_SELFTEST)/added_cells.txt,$(MAKE) --no-print-directory added-cells-acct_partition ADDED_CELLS=$(SPARES_SELFTEST)/added_cells ADDED_CELLS_DEF_acct_partition=$(SPARES_SELFTEST)/renamed.def)
	$(call expect_failure,added cells,$(SPARES_SELFTEST)/added_cells.txt,^added_cells: FAIL 1 flops added by the layout outside the spare names: extra_0_0)
# flat timing, func at ss
	@$(call run_bad,$(SPARES_SELFTEST)/flat.txt,env MODE=func CORNER=ss SDC= TOP_DIR=$(CHECKS)/ambleside_acct PARTITION_DIR=$(SPARES_SELFTEST)/flat REPORT=$(SPARES_SELFTEST)/flat/func.ss.rpt $(PNR) scripts/flat_timing.tcl)
	$(call expect_failure,flat timing (spares),$(SPARES_SELFTEST)/flat.txt,^  no clock at u_part0/extra_0_0/CLK)
	@echo "spares-selftest: PASS, every check failed on a spare outside the name rule, and the inventory on the moved island"
