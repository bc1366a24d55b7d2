# Functional ECO: the corrected-error limit on the routed top of release 1.1

# The RTL, bench, model and design file stay as released. The patches of
# eco/corr_limit are applied to a copy, which the ECO's synthesis, proofs and
# sign-off read.
ECO := $(BUILD)/eco/corr_limit
ECO_SOURCE := $(ECO)/source
ECO_PATCHES := $(sort $(wildcard eco/corr_limit/*.patch))
ECO_COPIED := rtl tb model models designs tests
ECO_DESIGN := $(ECO)/design.json
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL))
ECO_SYNTH := $(ECO)/synth
ECO_EQUIV := $(BUILD)/equiv/ambleside_acct/corr_limit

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
# registers' new cases at their D pins, and writes the final views here.
ECO_LAYOUT := $(ECO)/layout
ECO_RELEASED := $(BUILD)/ambleside_acct

.PHONY: eco-layout eco-gds
eco-layout: $(ECO_LAYOUT)/final.def
eco-gds: $(ECO_LAYOUT)/final.gds

$(ECO_LAYOUT)/patch.stamp: FORCE $(TOP_SYNTH)/netlist.v $(ECO_SYNTH)/netlist.v
	@$(PYTHON) scripts/stamp.py $@ scripts/eco_patch.py $(TOP_SYNTH)/netlist.v $(ECO_SYNTH)/netlist.v

$(ECO_LAYOUT)/patch.tcl: $(ECO_LAYOUT)/patch.stamp
	$(PYTHON) scripts/eco_patch.py --released $(TOP_SYNTH)/netlist.v --patched $(ECO_SYNTH)/netlist.v \
	  --module acct_ctl_port --instance u_ctl_port --top ambleside_acct --prefix eco_ \
	  --by-hand 'at_limit$$_SDFF_PP0_' --port-net corr_count --out $@

$(ECO_LAYOUT)/layout.stamp: FORCE $(ECO_LAYOUT)/patch.tcl $(ECO_RELEASED)/final.odb
	@$(PYTHON) scripts/stamp.py $@ flow/eco_corr_limit.tcl $(FLOW_SHARED) $(ECO_RELEASED)/plan.tcl \
	  $(ECO_RELEASED)/final.odb $(ECO_RELEASED)/reports/scan_chains.rpt $(ECO_LAYOUT)/patch.tcl \
	  constraints/ambleside_acct.flow.sdc $(PARTITION_VIEWS) --text "$(PNR_VERSION)"

$(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.spef &: $(ECO_LAYOUT)/layout.stamp
	LEVEL=ambleside_acct $(TOP_VIEW_ENV) ECO_DIR=$(ECO_LAYOUT) PATCH=$(ECO_LAYOUT)/patch.tcl \
	  $(PNR) flow/eco_corr_limit.tcl > $(ECO_LAYOUT)/eco.log 2>&1 || { tail -30 $(ECO_LAYOUT)/eco.log; exit 1; }

$(ECO_LAYOUT)/gds.stamp: FORCE $(ECO_LAYOUT)/final.def
	@$(PYTHON) scripts/stamp.py $@ flow/gds.py $(ECO_LAYOUT)/final.def $(GDS_KIT) $(BUILD)/acct_partition/final.gds \
	  $(word 1,$(PARTITION_VIEWS))

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/gds.stamp
	$(PYTHON) flow/gds.py --def $(ECO_LAYOUT)/final.def --tech $(KIT)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) --lef $(word 1,$(PARTITION_VIEWS)) \
	  --cells $(BUILD)/acct_partition/final.gds --allow-empty "$(GDS_EMPTY)" --out $@ > $(ECO_LAYOUT)/gds.log 2>&1 \
	  || { cat $(ECO_LAYOUT)/gds.log; exit 1; }
	@tail -1 $(ECO_LAYOUT)/gds.log

# Pictures of the top with the ECO: the whole die, and the channel above P1
# with the ECO's logic and flops highlighted.
ECO_PICTURE_AREA := 140 150 230 196
ECO_PICTURE_CELLS := u_ctl_port/eco_* u_ctl_port/corr_limit* u_ctl_port/at_limit* u_ctl_port/armed* u_ctl_port/limit_*

.PHONY: eco-pictures
eco-pictures: doc/images/ambleside_acct_corr_limit_routed.png doc/images/ambleside_acct_corr_limit_region.png

doc/images/ambleside_acct_corr_limit_routed.png: $(ECO_LAYOUT)/final.def flow/picture.tcl
	LEVEL=ambleside_acct $(TOP_VIEW_ENV) DEF=$< IMAGE=$(ECO_LAYOUT)/routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(ECO_LAYOUT)/picture_routed.log 2>&1 || { tail -20 $(ECO_LAYOUT)/picture_routed.log; exit 1; }
	convert $(ECO_LAYOUT)/routed.png -resize $(PICTURE_WIDTH)x $@

doc/images/ambleside_acct_corr_limit_region.png: $(ECO_LAYOUT)/final.def flow/picture.tcl
	LEVEL=ambleside_acct $(TOP_VIEW_ENV) DEF=$< IMAGE=$(ECO_LAYOUT)/region.png AREA="$(ECO_PICTURE_AREA)" RESOLUTION=0.03 \
	  HIGHLIGHT="$(ECO_PICTURE_CELLS)" QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -exit flow/picture.tcl > $(ECO_LAYOUT)/picture_region.log 2>&1 || { tail -20 $(ECO_LAYOUT)/picture_region.log; exit 1; }
	convert $(ECO_LAYOUT)/region.png -resize 720x $@
