# The project's own sign-off scripts: the targets that the sign-off command doesn't measure.
# Included by the top Makefile after the tools include, from the repository root.

CHECKS_BUILD ?= build
CHECKS_SIGNOFF ?= $(CHECKS_BUILD)/signoff
CHECKS_WORK ?= $(CHECKS_BUILD)/checks
CHECKS_THREADS ?= 4
CHECKS_TCL ?= openroad -exit -no_init
CHECKS_STA ?= sta -exit -no_init

.PHONY: checks
checks: flat-timing clock-levels ir-split utilization scan-shift xcheck

.PHONY: test-checks
test-checks: test-flat-timing test-clock-levels test-ir-split test-utilization test-scan-shift test-xcheck

# A bad input must fail, with every failure it was made to cause: $(1) is the test's name,
# $(2) the command. The log stays in the work folder.
define checks_expect_failure
	@mkdir -p $(CHECKS_WORK)/test-$(1)
	@log=$(CHECKS_WORK)/test-$(1)/run.log; \
	if $(2) > $$log 2>&1; then \
	  cat $$log; echo "$@: the check passed a bad input"; exit 1; \
	fi; \
	grep "^FAIL" $$log || { cat $$log; echo "$@: the check failed without a FAIL line"; exit 1; }; \
	for item in $$(cat tests/cases/$(1)/expected_failures.txt); do \
	  grep -q "^FAIL $$item:" $$log || { echo "$@: no failure of $$item"; exit 1; }; \
	done; \
	echo "$@: the bad input failed as expected"
endef

# IR drop: each level's share and the sum per rail
.PHONY: ir-split test-ir-split
ir-split:
	python3 scripts/ir_split.py --report '$(CHECKS_SIGNOFF)/{level}/report.json'

test-ir-split:
	$(call checks_expect_failure,ir_split,python3 scripts/ir_split.py --report 'tests/cases/ir_split/{level}.report.json')

# Utilization of the partitions, channels and die aspect of the top
.PHONY: utilization test-utilization
utilization:
	CHECK_BUILD=$(CHECKS_BUILD) $(CHECKS_TCL) scripts/utilization.tcl

test-utilization:
	$(call checks_expect_failure,utilization,CHECK_BUILD=tests/cases/utilization $(CHECKS_TCL) scripts/utilization.tcl)

# Final netlists: sign-off's export of the routed layout where a whole run left one, else the flow's
checks_netlist = $(firstword $(wildcard $(CHECKS_SIGNOFF)/$(1)/layout/final.v) $(CHECKS_BUILD)/$(1)/6_final.v)
CHECKS_NETLIST_hje_lane ?= $(call checks_netlist,hje_lane)
CHECKS_NETLIST_hje_join ?= $(call checks_netlist,hje_join)
CHECKS_NETLIST_hje_top ?= $(call checks_netlist,hje_top)
checks_netlists_hje_lane = $(CHECKS_NETLIST_hje_lane)
checks_netlists_hje_join = $(CHECKS_NETLIST_hje_join)
checks_netlists_hje_top = $(CHECKS_NETLIST_hje_top) $(CHECKS_NETLIST_hje_lane) $(CHECKS_NETLIST_hje_join)
CHECKS_MACRO_MODELS := $(sort $(wildcard macros/*.v))
CHECKS_LEVELS := hje_lane hje_join hje_top

# Scan shift through every chain, in Verilator with cells made from the kit's Liberty
CHECKS_CELLS := $(CHECKS_WORK)/cells/cells.v
CHECKS_CELL_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*))

$(CHECKS_CELLS):
	@mkdir -p $(dir $@)
	@echo "checks: cell models from the kit's slow Liberty into $@"
	@TMPDIR=/tmp yosys -q -l $(dir $@)yosys.log -p "$(foreach lib,$(filter-out %SRAM%,$(CHECKS_CELL_LIBS)),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

scan_shift_run = python3 scripts/scan_shift.py --level $(1) $(addprefix --netlist ,$(2)) \
  $(addprefix --macro-model ,$(CHECKS_MACRO_MODELS)) --cells $(CHECKS_CELLS) --work $(CHECKS_WORK)/scan_$(1) --threads $(CHECKS_THREADS)

.PHONY: scan-shift test-scan-shift $(addprefix scan-shift-,$(CHECKS_LEVELS))
scan-shift: $(addprefix scan-shift-,$(CHECKS_LEVELS))
$(addprefix scan-shift-,$(CHECKS_LEVELS)): scan-shift-%: $(CHECKS_CELLS)
	$(call scan_shift_run,$*,$(checks_netlists_$*))

test-scan-shift: $(CHECKS_CELLS)
	$(call checks_expect_failure,scan_shift,$(call scan_shift_run,hje_lane,tests/cases/scan_shift/hje_lane.v))

# Unknown control outputs after reset, in the simulator from an unknown start with the kit's cell models
xcheck_run = python3 scripts/xcheck.py --level $(1) $(addprefix --netlist ,$(2)) \
  $(addprefix --macro-model ,$(CHECKS_MACRO_MODELS)) --kit-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
  --simulator "$(SIM_CMD)" --work $(CHECKS_WORK)/xcheck_$(1)

.PHONY: xcheck test-xcheck $(addprefix xcheck-,$(CHECKS_LEVELS))
xcheck: $(addprefix xcheck-,$(CHECKS_LEVELS))
$(addprefix xcheck-,$(CHECKS_LEVELS)): xcheck-%:
	$(call xcheck_run,$*,$(checks_netlists_$*))

test-xcheck:
	$(call checks_expect_failure,xcheck,$(call xcheck_run,hje_lane,tests/cases/xcheck/hje_lane.v))

# Flat timing across the levels, one mode and corner a session: setup at SS, hold at FF
CHECKS_MODES := func shift
CHECKS_FLAT := $(foreach mode,$(CHECKS_MODES),$(foreach corner,SS FF,$(mode).$(corner)))
checks_hierarchy = CHECK_BUILD=$(CHECKS_BUILD) CHECK_SIGNOFF=$(CHECKS_SIGNOFF) \
  $(foreach level,$(CHECKS_LEVELS),CHECK_NETLIST_$(level)=$(CHECKS_NETLIST_$(level)))

.PHONY: flat-timing test-flat-timing $(addprefix flat-timing-,$(CHECKS_FLAT))
flat-timing: $(addprefix flat-timing-,$(CHECKS_FLAT))
$(addprefix flat-timing-,$(CHECKS_FLAT)): flat-timing-%:
	@mkdir -p $(CHECKS_WORK)/flat_timing
	set -o pipefail; $(checks_hierarchy) CHECK_MODE=$(basename $*) CHECK_CORNER=$(subst .,,$(suffix $*)) \
	  $(CHECKS_STA) scripts/flat_timing.tcl 2>&1 | tee $(CHECKS_WORK)/flat_timing/$*.log | grep -E "^(PASS|FAIL)|failures|rror"

test-flat-timing:
	$(call checks_expect_failure,flat_timing,CHECK_SIGNOFF=tests/cases/flat_timing CHECK_SDC=tests/cases/flat_timing/hje_top.func.sdc \
	  CHECK_MODE=func CHECK_CORNER=SS $(CHECKS_STA) scripts/flat_timing.tcl)

# Clock insertion of each level and arrival on both sides of the partition boundaries, at every corner
.PHONY: clock-levels test-clock-levels $(addprefix clock-levels-,SS TT FF)
clock-levels: $(addprefix clock-levels-,SS TT FF)
$(addprefix clock-levels-,SS TT FF): clock-levels-%:
	@mkdir -p $(CHECKS_WORK)/clock_levels
	set -o pipefail; $(checks_hierarchy) CHECK_CORNER=$* $(CHECKS_STA) scripts/clock_levels.tcl 2>&1 \
	  | tee $(CHECKS_WORK)/clock_levels/$*.log | grep -E "^(PASS|FAIL|figure)|failures|rror"

test-clock-levels:
	$(call checks_expect_failure,clock_levels,CHECK_SIGNOFF=tests/cases/clock_levels CHECK_SDC=tests/cases/clock_levels/hje_top.func.sdc \
	  CHECK_CORNER=SS $(CHECKS_STA) scripts/clock_levels.tcl)
