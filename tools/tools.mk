# Commands of the team's tools, included by the top Makefile and run from the repository root.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOLS_BUILD ?= build
TOOLS_THREADS ?= 4

# Commands the rest of the build calls
SYNTH_CMD = $(GATESYN) tools/synth.tcl
PNR_CMD = $(LAYPNR) -exit -no_init
SIM_CMD = $(POPPY) sim
SIM_VERILATE_CMD = $(POPPY) verilate
EQUIV_CMD = EQCHECK="$(EQCHECK)" GATESYN="$(GATESYN)" tclsh tools/equiv.tcl
FLOW_HOOKS = tools/hooks

TOOLS_LEVELS := hje_lane hje_join hje_top

# Sources of each level
# The top reads the partitions' files too, but keeps hje_lane and hje_join as black boxes.
TOOLS_COMMON_RTL = $(sort $(wildcard rtl/common/*.v))
SYNTH_RTL_hje_lane ?= $(TOOLS_COMMON_RTL) $(sort $(wildcard rtl/lane/*.v))
SYNTH_RTL_hje_join ?= $(TOOLS_COMMON_RTL) $(sort $(wildcard rtl/join/*.v))
SYNTH_RTL_hje_top ?= $(TOOLS_COMMON_RTL) $(sort $(wildcard rtl/top/*.v)) \
  $(sort $(wildcard rtl/lane/*.v)) $(sort $(wildcard rtl/join/*.v))

.PHONY: tools-force
tools-force:

# Synthesis of one level
# The file list is rewritten only when it changes, so that a new or removed source reruns synthesis.
define tools_synth
$(TOOLS_BUILD)/$(1)/synth.f: tools-force
	@mkdir -p $(TOOLS_BUILD)/$(1)/logs
	@printf '%s\n' $$(SYNTH_RTL_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# Synthesis reruns when the content of its sources changes (stamp writer of the flow include)
$(TOOLS_BUILD)/$(1)/.synth.sha256: tools-force $(TOOLS_BUILD)/$(1)/synth.f
	@$$(call flow_stamp_write,$$@,$(TOOLS_BUILD)/$(1)/synth.f $$(SYNTH_RTL_$(1)) constraints/$(1).func.sdc tools/synth.tcl,$(1) synthesis)

$(TOOLS_BUILD)/$(1)/synth.v: $(TOOLS_BUILD)/$(1)/.synth.sha256
	$(SYNTH_CMD) $(1) $(TOOLS_BUILD)/$(1) $(TOOLS_BUILD)/$(1)/synth.f $(TOOLS_THREADS) > $(TOOLS_BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { tail -20 $(TOOLS_BUILD)/$(1)/logs/synth.log; exit 1; }
	@cat $(TOOLS_BUILD)/$(1)/synth_summary.txt

$(TOOLS_BUILD)/$(1)/synth.sdc: $(TOOLS_BUILD)/$(1)/synth.v

.PHONY: synth-$(1) equiv-$(1)
synth-$(1): $(TOOLS_BUILD)/$(1)/synth.v

# Equivalence of a netlist of this level with its RTL; EQUIV_NETLIST names another netlist,
# such as the placed one, and EQUIV_DIR its work folder.
equiv-$(1): $(TOOLS_BUILD)/$(1)/synth.v
	$(EQUIV_CMD) $(1) $$(or $$(EQUIV_NETLIST),$(TOOLS_BUILD)/$(1)/synth.v) \
	  $$(or $$(EQUIV_DIR),$(TOOLS_BUILD)/$(1)/equiv) $(TOOLS_BUILD)/$(1)/synth.f $(TOOLS_THREADS)

# Equivalence of the level's final netlist with its RTL, a step of the whole build; its work
# folder is build/LEVEL/equiv_final
.PHONY: equiv-final-$(1)
equiv-final-$(1): $(TOOLS_BUILD)/$(1)/synth.v $(TOOLS_BUILD)/$(1)/6_final.v
	$(EQUIV_CMD) $(1) $(TOOLS_BUILD)/$(1)/6_final.v $(TOOLS_BUILD)/$(1)/equiv_final $(TOOLS_BUILD)/$(1)/synth.f $(TOOLS_THREADS)
endef

$(foreach level,$(TOOLS_LEVELS),$(eval $(call tools_synth,$(level))))

.PHONY: synth
synth: $(foreach level,$(TOOLS_LEVELS),synth-$(level))

# The equivalence script must find a gate changed in the netlist: the checker's exit 1, not 2 (no answer)
.PHONY: test-equiv
test-equiv: $(TOOLS_BUILD)/hje_lane/synth.v
	tclsh tools/equiv_fault.tcl $(TOOLS_BUILD)/hje_lane/synth.v $(TOOLS_BUILD)/hje_lane/equiv_fault/net/faulty.v
	@status=0; $(EQUIV_CMD) hje_lane $(TOOLS_BUILD)/hje_lane/equiv_fault/net/faulty.v \
	  $(TOOLS_BUILD)/hje_lane/equiv_fault $(TOOLS_BUILD)/hje_lane/synth.f $(TOOLS_THREADS) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "test-equiv: the changed gate was found, as it must be"; \
	else \
	  echo "test-equiv: the check gave exit $$status on a netlist with a changed gate"; exit 1; \
	fi
