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
