# Commands of the synthesis and equivalence tools, for the top-level Makefile

SYNTH_VERSION := $(shell gatesyn --version)
EQUIV_VERSION := $(shell eqcheck --version)
SYNTH_THREADS := 8
SYNTH_EFFORT := medium
EQUIV_THREADS := 4
EQUIV_BUDGET := 1800
EQUIV_SCRIPTS := tools/equiv/job.py tools/equiv/drop_ports.py

# synthesis of one level
# $(1) top, $(2) output folder, $(3) SDC, $(4) sources, $(5) black boxes
define synthesize
printf '%s\n' $(4) > $(2)/sources.f
gatesyn tools/synth.tcl top $(1) out $(2) sdc $(3) sources $(2)/sources.f blackboxes "$(5)" \
  cells $(CELLS)/dont_use.txt libs "$(SYNTH_LIBS)" macros "$(MACRO_LIBS)" \
  threads $(SYNTH_THREADS) effort $(SYNTH_EFFORT) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
grep -h "FLOW-040" $(2)/synth.log
endef

# equivalence of a netlist with the RTL, run in the real path of its folder
# with the inputs one folder below, since the checker refuses links
# $(1) top, $(2) netlist, $(3) stages, $(4) run folder, $(5) clocks,
# $(6) inputs held constant (PORT=VALUE), $(7) outputs the netlist lacks, $(8) RTL sources,
# $(9) modules that stay black boxes, as in synthesis
define prove_equivalence
rm -rf $(4)
mkdir -p $(4)/in
gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS) $(MACRO_LIBS)) --hierarchical \
  $(addprefix --blackbox ,$(9)) $(addprefix --remove-port ,$(7)) -o $(4)/in/ref.v --findings $(4)/in/ref.findings \
  $(8) > $(4)/ref.log 2>&1
$(PYTHON) tools/equiv/drop_ports.py $(2) $(4)/in/netlist.v --top $(1) $(addprefix --port ,$(7))
cp -r $(3) $(4)/in/stages
$(PYTHON) tools/equiv/job.py --top $(1) --reference in/ref.v --netlist in/netlist.v --stages in/stages \
  $(addprefix --lib ,$(EQUIV_LIBS) $(MACRO_LIBS)) $(addprefix --clock ,$(5)) $(addprefix --constant ,$(6)) \
  --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS) -o $(4)/job.yaml
cd $$(realpath $(4)) && { eqcheck --config job.yaml > run.txt 2>&1 || status=$$?; } && grep -h "Verdict" run.txt && exit $${status:-0}
endef

# the verdict on a netlist that differs, which the self-test expects in run.txt
EQUIV_DIFFERENCE := Verdict: NOT-EQUIVALENT (exit 1)

# place and route: one stage script of flow/ in a session of its own
PNR_VERSION := $(shell laypnr -version 2>&1 | head -1)
PNR_THREADS := 8
PNR := laypnr -exit -threads $(PNR_THREADS)

# Options of the router's own for the layout stages, passed by environment.
# The tree builder spends skew on timing unless -max_skew bounds it (ps). At
# the top a bound of 30 ps made it balance the long west-to-east trunk
# against the gated compactor branches with two more levels, about 30 ps of
# insertion and 40 buffers more, and the deeper tree cost hold buffers at the
# descriptor inputs and the clock crossing; 45 ps builds it shallower.
PNR_CTS_ARGS_acct_partition := -max_skew 30
PNR_CTS_ARGS_ambleside_acct := -max_skew 45
PNR_CTS_ARGS_ambleside_acct_rect := -max_skew 45

# Unless told otherwise, hold repair also pads ends that already meet the hold
# margin: at the route stage it added 667 hold buffers to the partition and 969
# to the top for 16 and 24 ends under the margin. With this option it repairs
# only the ends under the margin, which each level's settings give.
PNR_HOLD_ARGS_acct_partition := -hold_missed_only
PNR_HOLD_ARGS_ambleside_acct := -hold_missed_only
PNR_HOLD_ARGS_ambleside_acct_rect := -hold_missed_only


# ---------------------------------------------------------------- own sign-off checks

# simulation of a testbench in four states, with the cells' timing off
# $(1) top, $(2) file list, $(3) library files whose modules are taken only
# where nothing else defines them, $(4) plusargs
SIM_THREADS := 4
SIM := poppy sim -nospecify --threads $(SIM_THREADS)
simulate = $(SIM) -f $(2) $(addprefix -v ,$(3)) --top $(1) $(4)

# delay-free cell models from Liberty; clock gates get none
# $(1) Liberty files, $(2) output
cell_models = gatesyn models $(addprefix --lib ,$(1)) -o $(2)


# ---------------------------------------------------------------- installed tools

# The tools that the build needs and cannot install itself.
.PHONY: check-tools
check-tools:
	@for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "check-tools: every tool is installed"
