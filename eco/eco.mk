# Metal-only ECO: first-failure capture and metal revision on the routed top of release 2.0.1

# The RTL, bench, model and design file stay as released. The patches of
# eco/first_fail are applied to a copy, which the ECO's synthesis, proofs and
# sign-off read.
ECO := $(BUILD)/eco/first_fail
ECO_SOURCE := $(ECO)/source
ECO_PATCHES := $(sort $(wildcard eco/first_fail/*.patch))
ECO_COPIED := rtl tb model models designs tests
ECO_DESIGN := $(ECO)/design.json
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL))
ECO_SYNTH := $(ECO)/synth
ECO_EQUIV := $(BUILD)/equiv/ambleside_acct/first_fail

.PHONY: eco-source eco-synth eco-equiv eco-equiv-selftest eco-equiv-selftest-run

eco-source: $(ECO_DESIGN)

$(ECO)/source.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_PATCHES) scripts/eco_design.py $(sort $(shell find $(ECO_COPIED) -type f))

$(ECO_DESIGN) $(ECO_RTL) &: $(ECO)/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) --no-backup-if-mismatch < $$patch; done
	$(PYTHON) scripts/eco_design.py $(ECO_SOURCE)/designs/ambleside_acct.json --copy $(ECO_SOURCE) --out $@

# the patched top with the same script, settings and cell list as the release
eco-synth: $(ECO_SYNTH)/netlist.v

$(ECO_SYNTH)/inputs.stamp: FORCE $(CELLS)/dont_use.txt $(ECO_DESIGN)
	@$(PYTHON) scripts/stamp.py $@ $(ECO_RTL) tools/synth.tcl constraints/ambleside_acct.flow.sdc \
	  $(CELLS)/dont_use.txt --text "$(SYNTH_SETTINGS)"

$(ECO_SYNTH)/netlist.v: $(ECO_SYNTH)/inputs.stamp
	$(call synthesize,ambleside_acct,$(ECO_SYNTH),constraints/ambleside_acct.flow.sdc,$(ECO_RTL),acct_partition)

# the resynthesized top against the patched RTL, partitions at their pins
eco-equiv: $(ECO_EQUIV).proved

eco_equivalence = $(call prove_equivalence,ambleside_acct,$(1),$(ECO_SYNTH)/stages,$(2),clk ctl_clk,,,$(ECO_RTL),acct_partition)

$(ECO_EQUIV).stamp $(ECO_EQUIV).proved eco-equiv-selftest-run: EQUIV_BUDGET := $(TOP_EQUIV_BUDGET)

$(ECO_EQUIV).stamp: FORCE $(ECO_SYNTH)/netlist.v
	@$(PYTHON) scripts/stamp.py $@ $(ECO_RTL) $(ECO_SYNTH)/netlist.v $(EQUIV_SCRIPTS) \
	  --text "$(EQUIV_VERSION) $(EQUIV_BUDGET) $(EQUIV_LIBS)"

$(ECO_EQUIV).proved: $(ECO_EQUIV).stamp
	rm -f $@
	$(call eco_equivalence,$(ECO_SYNTH)/netlist.v,$(ECO_EQUIV))
	touch $@

# The proof must refuse a copy of the resynthesized netlist in which the first
# AND2 of the control port is an OR2, and for that difference.
ECO_EQUIV_SELFTEST := $(BUILD)/equiv/eco_selftest

eco-equiv-selftest: $(ECO_SYNTH)/netlist.v
	@rm -rf $(ECO_EQUIV_SELFTEST)
	@mkdir -p $(ECO_EQUIV_SELFTEST)
	@awk '/^module acct_ctl_port\(/ { inside = 1 } \
	  inside && !swapped && /^ +AND2x2_ASAP7_75t_/ { \
	    sub(/AND2x2_/, "OR2x2_"); swapped = 1; print "eco-equiv-selftest: changed to " $$1 " " $$2 > "/dev/stderr" } \
	  /^endmodule/ { inside = 0 } { print } END { exit !swapped }' $< > $(ECO_EQUIV_SELFTEST)/netlist.v
	@if $(MAKE) --no-print-directory eco-equiv-selftest-run > $(ECO_EQUIV_SELFTEST)/make.txt 2>&1; then \
	  echo "eco-equiv-selftest: FAIL, the proof passed a netlist with one gate changed"; exit 1; fi
	@grep -qF "$(EQUIV_DIFFERENCE)" $(ECO_EQUIV_SELFTEST)/run/run.txt 2>/dev/null || { tail -20 $(ECO_EQUIV_SELFTEST)/make.txt; \
	  echo "eco-equiv-selftest: FAIL, the proof failed for another reason"; exit 1; }
	@grep -hF "$(EQUIV_DIFFERENCE)" $(ECO_EQUIV_SELFTEST)/run/run.txt
	@echo "eco-equiv-selftest: PASS, the proof refused the changed gate as expected"

eco-equiv-selftest-run:
	$(call eco_equivalence,$(ECO_EQUIV_SELFTEST)/netlist.v,$(ECO_EQUIV_SELFTEST)/run)


# ---------------------------------------------------------------- the ECO on the routed top

# The logic of the new registers comes from the resynthesized netlist; the
# stage adds it to the top's final database of the release, with the changed


# ---------------------------------------------------------------- the change in metal

# The stage maps the change onto spare cells of the top's final database of
# release 2.0.1, which make rebuilds from the unchanged scripts, and routes the
# changed nets alone with every other net held as fixed metal. The splice
# puts their wiring into the patched DEF, and the finish session checks,
# extracts and times the result.
ECO_LAYOUT := $(ECO)/layout
ECO_RELEASED := $(BUILD)/ambleside_acct
ECO_ENV := LEVEL=ambleside_acct BUILD_DIR=$(ECO_RELEASED) DONT_USE_FILE=$(CELLS)/dont_use.txt $(TOP_VIEW_ENV) ECO_DIR=$(ECO_LAYOUT)

.PHONY: eco-layout eco-gds eco-paths
eco-layout: $(ECO_LAYOUT)/final.odb
eco-gds: $(ECO_LAYOUT)/final.gds

$(ECO_LAYOUT)/route.stamp: FORCE $(ECO_RELEASED)/final.odb $(PARTITION_VIEWS)
	@$(PYTHON) scripts/stamp.py $@ flow/eco_first_fail.tcl $(FLOW_SHARED) $(ECO_RELEASED)/plan.tcl \
	  $(ECO_RELEASED)/final.odb constraints/ambleside_acct.flow.sdc $(PARTITION_VIEWS) --text "$(PNR_VERSION)"

$(ECO_LAYOUT)/patched.def $(ECO_LAYOUT)/routed_changed.def $(ECO_LAYOUT)/changed_nets.txt $(ECO_LAYOUT)/final.v &: $(ECO_LAYOUT)/route.stamp
	$(ECO_ENV) $(PNR) flow/eco_first_fail.tcl > $(ECO_LAYOUT)/eco.log 2>&1 || { tail -30 $(ECO_LAYOUT)/eco.log; exit 1; }
	@grep "^eco:" $(ECO_LAYOUT)/eco.log | tail -3

$(ECO_LAYOUT)/final.def: $(ECO_LAYOUT)/patched.def $(ECO_LAYOUT)/routed_changed.def $(ECO_LAYOUT)/changed_nets.txt \
  scripts/eco_splice.py $(ECO_RELEASED)/final.def
	$(PYTHON) scripts/eco_splice.py --released $(ECO_RELEASED)/final.def --patched $(ECO_LAYOUT)/patched.def \
	  --routed $(ECO_LAYOUT)/routed_changed.def --changed $(ECO_LAYOUT)/changed_nets.txt --out $@

$(ECO_LAYOUT)/finish.stamp: FORCE $(ECO_LAYOUT)/final.def
	@$(PYTHON) scripts/stamp.py $@ flow/eco_first_fail_finish.tcl $(FLOW_SHARED) $(ECO_LAYOUT)/final.def \
	  constraints/ambleside_acct.flow.sdc $(PARTITION_VIEWS) --text "$(PNR_VERSION)"

$(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.spef &: $(ECO_LAYOUT)/finish.stamp
	$(ECO_ENV) $(PNR) flow/eco_first_fail_finish.tcl > $(ECO_LAYOUT)/finish.log 2>&1 || { tail -30 $(ECO_LAYOUT)/finish.log; exit 1; }
	@grep "^stage eco_final" $(ECO_LAYOUT)/finish.log | head -4

$(ECO_LAYOUT)/gds.stamp: FORCE $(ECO_LAYOUT)/final.def
	@$(PYTHON) scripts/stamp.py $@ flow/gds.py $(ECO_LAYOUT)/final.def $(GDS_KIT) $(BUILD)/acct_partition/final.gds \
	  $(word 1,$(PARTITION_VIEWS))

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/gds.stamp
	$(PYTHON) flow/gds.py --def $(ECO_LAYOUT)/final.def --tech $(KIT)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) --lef $(word 1,$(PARTITION_VIEWS)) \
	  --cells $(BUILD)/acct_partition/final.gds --allow-empty "$(GDS_EMPTY)" --out $@ > $(ECO_LAYOUT)/gds.log 2>&1 \
	  || { cat $(ECO_LAYOUT)/gds.log; exit 1; }
	@tail -1 $(ECO_LAYOUT)/gds.log

# Slack through every changed net at SS (setup) and FF (hold), in both modes,
# on the release's layout and on the ECO's.
ECO_PATHS := $(ECO_LAYOUT)/paths

# The clear's crossing from the control port to the register, and the ID
# bit's path into the read data, are also read on their own.
ECO_PAIRS := u_ctl_port/uncorr_count_clear*/CLK u_core_ctl/last_fail_*/D \
  u_ctl_port/read_address*/CLK u_ctl_port/s_axi_rdata[0]*/D

# $(1) release or eco, $(2) its folder, $(3) mode, $(4) the mode's constraints
define eco_paths_run
$(ECO_ENV) FLOW_SDC=$(4) ECO_MODE=$(3) ECO_DEF=$(2)/final.def ECO_SPEF=$(2)/final.spef ECO_PAIRS="$(ECO_PAIRS)" \
  ECO_NETS=$(ECO_LAYOUT)/changed_nets.txt ECO_REPORT=$(ECO_PATHS)/$(1).$(3).rpt \
  $(PNR) flow/eco_paths.tcl > $(ECO_PATHS)/$(1).$(3).log 2>&1 || { tail -20 $(ECO_PATHS)/$(1).$(3).log; exit 1; }
endef

eco-paths: $(ECO_LAYOUT)/final.spef $(ECO_LAYOUT)/changed_nets.txt
	@mkdir -p $(ECO_PATHS)
	$(call eco_paths_run,release,$(ECO_RELEASED),func,constraints/ambleside_acct.flow.sdc)
	$(call eco_paths_run,eco,$(ECO_LAYOUT),func,constraints/ambleside_acct.flow.sdc)
	$(call eco_paths_run,release,$(ECO_RELEASED),shift,constraints/ambleside_acct.shift.sdc)
	$(call eco_paths_run,eco,$(ECO_LAYOUT),shift,constraints/ambleside_acct.shift.sdc)
	@cat $(ECO_PATHS)/release.func.rpt $(ECO_PATHS)/eco.func.rpt

# Pictures of the ECO'd top: the whole die, and the region between island
# spare_12 and the logic that it joins, with the used spares and the changed
# nets highlighted.
ECO_PICTURE_AREA := 74 180 116 232
ECO_PICTURE_CELLS := spare_12_3 spare_12_4 spare_12_5 spare_12_6 spare_12_7 spare_12_8 spare_12_14 spare_12_15 spare_12_16

.PHONY: eco-pictures
eco-pictures: doc/images/ambleside_acct_first_fail_routed.png doc/images/ambleside_acct_first_fail_region.png

doc/images/ambleside_acct_first_fail_routed.png: $(ECO_LAYOUT)/final.def flow/picture.tcl
	LEVEL=ambleside_acct $(TOP_VIEW_ENV) DEF=$< IMAGE=$(ECO_LAYOUT)/routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(ECO_LAYOUT)/picture_routed.log 2>&1 || { tail -20 $(ECO_LAYOUT)/picture_routed.log; exit 1; }
	convert $(ECO_LAYOUT)/routed.png -resize $(PICTURE_WIDTH)x $@

doc/images/ambleside_acct_first_fail_region.png: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/changed_nets.txt flow/picture.tcl
	LEVEL=ambleside_acct $(TOP_VIEW_ENV) DEF=$< IMAGE=$(ECO_LAYOUT)/region.png AREA="$(ECO_PICTURE_AREA)" RESOLUTION=0.03 \
	  HIGHLIGHT="$(ECO_PICTURE_CELLS)" HIGHLIGHT_NETS="$$(cat $(ECO_LAYOUT)/changed_nets.txt)" QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -exit flow/picture.tcl > $(ECO_LAYOUT)/picture_region.log 2>&1 || { tail -20 $(ECO_LAYOUT)/picture_region.log; exit 1; }
	convert $(ECO_LAYOUT)/region.png -resize 720x -colors 64 PNG8:$@
