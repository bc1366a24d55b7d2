# Power at the idle, quarter and full loads, and the macro power check

.PHONY: power power-baseline macro-power-check macro-power-selftest power-gatesim

POWER := $(BUILD)/power
POWER_LOADS := idle quarter full
POWER_CORES := 4
POWER_CLASSES := $(PYTHON) scripts/power_classes.py
MACRO_POWER_CHECK := $(PYTHON) scripts/check_macro_power.py

# Layouts of the current build
POWER_PARTITION_VARS := -D build=$(BUILD)
POWER_TOP_VARS = -D build=$(BUILD) -D top_layout=$(BUILD)/ambleside_acct -D top_synth=$(BUILD)/ambleside_acct/synth \
  -D power_runs=$(POWER)/$(1)
POWER_RECT_VARS = -D build=$(BUILD) -D top_layout=$(BUILD)/ambleside_acct_rect -D top_synth=$(BUILD)/ambleside_acct/synth \
  -D power_runs=$(POWER)/$(1)


# ---------------------------------------------------------------- runs

# $(1) tag, $(2) level, $(3) load, $(4) vars
power_run = mkdir -p $(POWER)/$(1) && \
  SECONDS=0 && signoff run signoff/power/$(2)_$(3).toml --only power -j $(POWER_CORES) $(4) \
    --out $(POWER)/$(1)/$(2)_$(3) 2>&1 | tee $(POWER)/$(1)/$(2)_$(3).log && \
  echo "$(2)_$(3): $$SECONDS s" | tee -a $(POWER)/$(1)/times.txt

# The top charges each partition with the partition's own figure at the same
# load. The run's out folder is emptied by every run, so the charge is written
# beside it.
# $(1) tag, $(2) load
power_charge = report=$(POWER)/$(1)/acct_partition_$(2)/report.json && \
  jq -e '.checks.power.status == "pass"' $$report > /dev/null && \
  mw=$$(jq -e '.figures.power_mw' $$report) && \
  printf '\# power_mw of %s\n[power]\nmacro_mw.acct_partition = %s\n' $$report $$mw \
    > $(POWER)/$(1)/acct_partition_$(2).charge.toml && \
  cat $(POWER)/$(1)/acct_partition_$(2).charge.toml

# A charge older than the partition's layout is from another build.
# $(1) tag, $(2) load, $(3) partition's build folder
power_charge_fresh = test $(POWER)/$(1)/acct_partition_$(2).charge.toml -nt $(3)/acct_partition/final.def || { \
  echo "power: no charge of acct_partition at the $(2) load newer than $(3)/acct_partition/final.def;" \
    "run the partition at that load first"; exit 1; }

# The charge of an earlier run goes first, so that a failed run leaves none.
# $(1) tag, $(2) load, $(3) vars
power_partition = rm -f $(POWER)/$(1)/acct_partition_$(2).charge.toml && \
  $(call power_run,$(1),acct_partition,$(2),$(3)) && $(call power_charge,$(1),$(2))

# $(1) tag, $(2) load, $(3) partition vars, $(4) top vars, $(5) partition's build folder,
# $(6) the rectangular top's vars, when it is measured too
power_load = $(call power_partition,$(1),$(2),$(3)) && \
  $(call power_charge_fresh,$(1),$(2),$(5)) && $(call power_run,$(1),ambleside_acct,$(2),$(4)) \
  $(if $(6),&& $(call power_run,$(1),ambleside_acct_rect,$(2),$(6)))

# Class tables of the runs of a tag, also kept in classes.txt
# $(1) tag, $(2) partition vars, $(3) top vars, $(4) the rectangular top's vars, when measured
power_tables = tables=0; { for load in $(POWER_LOADS); do \
    $(POWER_CLASSES) $(POWER)/$(1)/acct_partition_$$load --config signoff/power/acct_partition_$$load.toml $(2) \
      || tables=1; echo; \
    $(POWER_CLASSES) $(POWER)/$(1)/ambleside_acct_$$load --config signoff/power/ambleside_acct_$$load.toml $(3) \
      || tables=1; echo; \
    $(if $(4),$(POWER_CLASSES) $(POWER)/$(1)/ambleside_acct_rect_$$load --config signoff/power/ambleside_acct_rect_$$load.toml $(4) \
      || tables=1; echo;) \
  done; } > $(POWER)/$(1)/classes.txt 2>&1; cat $(POWER)/$(1)/classes.txt; test $$tables = 0

POWER_PARTITION_TARGETS := $(addprefix power-acct_partition-,$(POWER_LOADS))
POWER_TOP_TARGETS := $(addprefix power-ambleside_acct-,$(POWER_LOADS))
POWER_RECT_TARGETS := $(addprefix power-ambleside_acct_rect-,$(POWER_LOADS))
.PHONY: $(POWER_PARTITION_TARGETS) $(POWER_TOP_TARGETS) $(POWER_RECT_TARGETS)

$(POWER_PARTITION_TARGETS): power-acct_partition-%:
	$(call power_partition,release,$*,$(POWER_PARTITION_VARS))

$(POWER_TOP_TARGETS): power-ambleside_acct-%:
	@$(call power_charge_fresh,release,$*,$(BUILD))
	$(call power_run,release,ambleside_acct,$*,$(call POWER_TOP_VARS,release))

$(POWER_RECT_TARGETS): power-ambleside_acct_rect-%:
	@$(call power_charge_fresh,release,$*,$(BUILD))
	$(call power_run,release,ambleside_acct_rect,$*,$(call POWER_RECT_VARS,release))

# Every load, the partition ahead of the two tops. A load that fails leaves
# the others to run, and the target fails at the end.
power:
	@rm -f $(POWER)/release/times.txt
	@status=0; for load in $(POWER_LOADS); do \
	  ( $(call power_load,release,$$load,$(POWER_PARTITION_VARS),$(call POWER_TOP_VARS,release),$(BUILD),$(call POWER_RECT_VARS,release)) ) \
	    || { echo "power: the $$load load failed"; status=1; }; \
	done; \
	$(call power_tables,release,$(POWER_PARTITION_VARS),$(call POWER_TOP_VARS,release),$(call POWER_RECT_VARS,release)) || status=1; \
	cat $(POWER)/release/times.txt; exit $$status


# ---------------------------------------------------------------- release 2.1

# Release 2.1 is measured on the partition and the ECO'd top of a build of
# commit 689a1a9. Without a BASELINE_BUILD of its own the target makes one:
# the commit is exported and its layout and eco-gds targets run there on
# four threads, which takes about an hour. The release build ran on eight,
# so the rebuilt layouts may differ from it slightly, and the record names
# the build that it measured.
BASELINE_COMMIT := 689a1a9
BASELINE_DEFAULT := $(BUILD)/baseline_2_1
BASELINE_BUILD ?= $(BASELINE_DEFAULT)
BASELINE_TAG := baseline-2.1
BASELINE_TOP := $(BASELINE_BUILD)/eco/first_fail
BASELINE_PARTITION_VARS := -D build=$(BASELINE_BUILD)
BASELINE_TOP_VARS := -D build=$(BASELINE_BUILD) -D top_layout=$(BASELINE_TOP)/layout -D top_synth=$(BASELINE_TOP)/synth \
  -D power_runs=$(POWER)/$(BASELINE_TAG)
BASELINE_LAYOUTS := $(BASELINE_BUILD)/acct_partition/final.def $(BASELINE_TOP)/layout/final.def

$(BASELINE_LAYOUTS) &:
	@test "$(BASELINE_BUILD)" = "$(BASELINE_DEFAULT)" || { \
	  echo "power-baseline: $(BASELINE_BUILD) holds no layout of release 2.1"; exit 1; }
	rm -rf $(BASELINE_BUILD)/source
	mkdir -p $(BASELINE_BUILD)/source
	git archive $(BASELINE_COMMIT) | tar -x -C $(BASELINE_BUILD)/source
	$(MAKE) -j1 --no-print-directory -C $(BASELINE_BUILD)/source layout eco-gds BUILD=$(abspath $(BASELINE_BUILD)) \
	  SYNTH_THREADS=4 PNR_THREADS=4 > $(BASELINE_BUILD)/build.log 2>&1 || { tail -30 $(BASELINE_BUILD)/build.log; exit 1; }

power-baseline: $(BASELINE_LAYOUTS)
	@rm -f $(POWER)/$(BASELINE_TAG)/times.txt
	@status=0; for load in $(POWER_LOADS); do \
	  ( $(call power_load,$(BASELINE_TAG),$$load,$(BASELINE_PARTITION_VARS),$(BASELINE_TOP_VARS),$(BASELINE_BUILD)) ) \
	    || { echo "power-baseline: the $$load load failed"; status=1; }; \
	done; \
	$(call power_tables,$(BASELINE_TAG),$(BASELINE_PARTITION_VARS),$(BASELINE_TOP_VARS)) || status=1; \
	cat $(POWER)/$(BASELINE_TAG)/times.txt; exit $$status


# ---------------------------------------------------------------- macro power

# Each SRAM and register file of the sign-off runs, with what their
# configurations charge, against the specification's IR figures
macro-power-check:
	$(MACRO_POWER_CHECK) $(BUILD)/signoff/acct_partition/power/instances.tsv --config signoff/acct_partition.toml
	$(MACRO_POWER_CHECK) $(BUILD)/signoff/ambleside_acct/power/instances.tsv --config signoff/ambleside_acct.toml
	$(MACRO_POWER_CHECK) $(BUILD)/signoff/ambleside_acct-rect/power/instances.tsv --config signoff/ambleside_acct_rect.toml

# The check must refuse an SRAM at 2.9 mW, and refuse it for that reason.
macro-power-selftest:
	@mkdir -p $(POWER)
	@if $(MACRO_POWER_CHECK) tests/cases/macro_power_low.tsv > $(POWER)/selftest.txt 2>&1; then \
	  cat $(POWER)/selftest.txt; echo "macro-power-selftest: FAIL, the check passed an SRAM at 2.9 mW"; exit 1; fi
	@grep -q "^FAIL g_bank\[1\].u_ram/u_macro fakeram_256x128 2.900 mW" $(POWER)/selftest.txt || { \
	  cat $(POWER)/selftest.txt; echo "macro-power-selftest: FAIL, the check failed for another reason"; exit 1; }
	@cat $(POWER)/selftest.txt
	@echo "macro-power-selftest: PASS, the check refused the SRAM at 2.9 mW as expected"


# ---------------------------------------------------------------- power bench on netlists

# The power bench's runs, history_gap among them, on the partition's
# synthesized and final netlists from random starts, through the level above
power-gatesim:
	signoff run signoff/power/acct_partition_idle.toml --only gatesim -j $(POWER_CORES) --out $(POWER)/gatesim
