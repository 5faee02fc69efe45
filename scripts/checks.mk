# The project's own sign-off scripts: the targets that the sign-off command doesn't measure.
# Included by the top Makefile after the tools include, from the repository root.

CHECKS_BUILD ?= build
CHECKS_SIGNOFF ?= $(CHECKS_BUILD)/signoff
CHECKS_WORK ?= $(CHECKS_BUILD)/checks
CHECKS_THREADS ?= 4
CHECKS_TCL ?= openroad -exit -no_init
CHECKS_STA ?= sta -exit -no_init

.PHONY: checks
checks: flat-timing clock-levels top-ir ir-split utilization $(addprefix slvt-share-,hje_lane hje_join hje_top) scan-shift xcheck \
  shift-clocks reset-fanout

.PHONY: test-checks
test-checks: test-flat-timing test-flat-timing-b test-clock-levels test-top-ir test-ir-split test-utilization test-scan-shift test-scan-shift-b \
  test-scan-shift-gate test-xcheck test-eco-patch test-shift-clocks test-reset-fanout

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

# Static drop of the top's grid, each partition drawing its current along its M5 pins as its own
# layout and sign-off power place it. It stands in for the sign-off ir check at the top, whose feed
# model puts a partition's whole current into the middle of each pin.
CHECKS_TOP_DROP ?= $(CHECKS_WORK)/top_ir/drop.json
top_ir_partition = --partition $(1) $(CHECKS_BUILD)/$(1)/$(1).lef $(CHECKS_BUILD)/$(1)/6_final.def \
  $(CHECKS_SIGNOFF)/$(1)/report.json $(CHECKS_SIGNOFF)/$(1)/power/instances.tsv signoff/$(1).limits.toml \
  $(foreach lef,$($(1)_MACRO_LEFS),--partition-lef $(1)=$(lef))
top_ir_run = python3 scripts/top_ir.py --def $(1) --top-power $(2) --top-limits $(3) $(4) --work $(5) --out $(5)/drop.json \
  --lef $(FLOW_KIT_LEF)/asap7_tech_1x_201209.lef $(FLOW_KIT_CELL_LEFS) --threads $(CHECKS_THREADS)
top_ir_case := $(CHECKS_WORK)/cases/top_ir
top_ir_case_run = $(call top_ir_run,$(top_ir_case)/$(1).def,$(top_ir_case)/top.instances.tsv,$(top_ir_case)/limits.toml,\
  --partition ir_test_part $(top_ir_case)/part.lef $(top_ir_case)/part.def $(top_ir_case)/part.report.json \
  $(top_ir_case)/part.instances.tsv $(top_ir_case)/limits.toml,$(CHECKS_WORK)/test-top_ir/$(1))

.PHONY: top-ir test-top-ir
top-ir:
	$(call top_ir_run,$(CHECKS_BUILD)/hje_top/6_final.def,$(CHECKS_SIGNOFF)/hje_top/power/instances.tsv,signoff/hje_top.limits.toml,\
	  $(call top_ir_partition,hje_lane) $(call top_ir_partition,hje_join) --top-lef $(filter $(FLOW_KIT_LEF)/%,$(hje_top_MACRO_LEFS)),\
	  $(dir $(CHECKS_TOP_DROP)))

# The good case has a via stack every 10 um along each partition pin, the bad one only the lower.
# Both layouts and the partition's are written at test time, beside a copy of the case.
test-top-ir:
	python3 scripts/bad_case_def.py --case tests/cases/top_ir --out $(top_ir_case)
	@mkdir -p $(CHECKS_WORK)/test-top_ir/top
	@$(call top_ir_case_run,top) > $(CHECKS_WORK)/test-top_ir/top/run.log 2>&1 || \
	  { cat $(CHECKS_WORK)/test-top_ir/top/run.log; echo "$@: the check failed the good case"; exit 1; }
	$(call checks_expect_failure,top_ir,$(call top_ir_case_run,top_bad))

# IR drop: each level's share and the sum per rail. The top's share comes from the own analysis
# above while the sign-off check's figure at the top is pending, so it waits for that analysis
# (under make -j it had read a missing figure and failed).
.PHONY: ir-split test-ir-split
ir-split: top-ir
	python3 scripts/ir_split.py --report '$(CHECKS_SIGNOFF)/{level}/report.json' --top-drop $(CHECKS_TOP_DROP)

test-ir-split:
	$(call checks_expect_failure,ir_split,python3 scripts/ir_split.py --report 'tests/cases/ir_split/{level}.report.json')
	$(call checks_expect_failure,ir_split_own,python3 scripts/ir_split.py --report 'tests/cases/ir_split/{level}.report.json' \
	  --top-drop tests/cases/ir_split_own/drop.json)

# Utilization of the partitions, channels and die aspect of the top
.PHONY: utilization test-utilization
utilization:
	CHECK_BUILD=$(CHECKS_BUILD) $(CHECKS_TCL) scripts/utilization.tcl

# The lane's and the top's floorplans are written at test time, beside a copy of the case.
test-utilization:
	python3 scripts/bad_case_def.py --case tests/cases/utilization --out $(CHECKS_WORK)/cases/utilization
	$(call checks_expect_failure,utilization,CHECK_BUILD=$(CHECKS_WORK)/cases/utilization $(CHECKS_TCL) scripts/utilization.tcl)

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
  $(addprefix --macro-model ,$(CHECKS_MACRO_MODELS)) --cells $(CHECKS_CELLS) --work $(or $(3),$(CHECKS_WORK)/scan_$(1)) --threads $(CHECKS_THREADS)

.PHONY: scan-shift test-scan-shift $(addprefix scan-shift-,$(CHECKS_LEVELS))
scan-shift: $(addprefix scan-shift-,$(CHECKS_LEVELS))
$(addprefix scan-shift-,$(CHECKS_LEVELS)): scan-shift-%: $(CHECKS_CELLS)
	$(call scan_shift_run,$*,$(checks_netlists_$*))

test-scan-shift: $(CHECKS_CELLS)
	$(call checks_expect_failure,scan_shift,$(call scan_shift_run,hje_lane,tests/cases/scan_shift/hje_lane.v))

# Behind a clock gate, a chain shifts only while the gate's test enable holds it open: the chain
# whose gate has it on scan_en must pass, and the one whose gate has it tied low must fail.
.PHONY: test-scan-shift-gate
test-scan-shift-gate: $(CHECKS_CELLS)
	$(call checks_expect_failure,scan_shift_gate,$(call scan_shift_run,hje_lane,tests/cases/scan_shift_gate/hje_lane.v,$(CHECKS_WORK)/test-scan_shift_gate/work))
	@grep "^PASS shift/1:" $(CHECKS_WORK)/test-scan_shift_gate/run.log \
	  || { echo "$@: the chain behind a gate held open by scan_en did not shift"; exit 1; }

# Clock edges in shift mode at every register and memory clock pin of a level, in the timer with
# the level's shift constraints
shift_clocks_run = CHECK_LEVEL=$(1) CHECK_NETLISTS="$(2)" CHECK_SDC="$(3)" $(CHECKS_STA) scripts/shift_clocks.tcl

.PHONY: shift-clocks test-shift-clocks $(addprefix shift-clocks-,$(CHECKS_LEVELS))
shift-clocks: $(addprefix shift-clocks-,$(CHECKS_LEVELS))
$(addprefix shift-clocks-,$(CHECKS_LEVELS)): shift-clocks-%:
	@mkdir -p $(CHECKS_WORK)/shift_clocks
	set -o pipefail; $(call shift_clocks_run,$*,$(checks_netlists_$*),constraints/$*.shift.sdc) 2>&1 \
	  | tee $(CHECKS_WORK)/shift_clocks/$*.log | grep -E "^(PASS|FAIL)|failures|rror"

# With scan_en held at the port, the gated flop and both clocks of the register file must go
# without an edge. Held at the scan flops' enable pins alone, every clock pin must have one.
shift_clocks_case = $(call shift_clocks_run,hje_lane,tests/cases/shift_clocks/hje_lane.v,tests/cases/shift_clocks/$(1).shift.sdc)
test-shift-clocks:
	$(call checks_expect_failure,shift_clocks,$(call shift_clocks_case,bad))
	@grep -q "^FAIL clocked/hje_lane: 3 of 4 " $(CHECKS_WORK)/test-shift_clocks/run.log \
	  || { echo "$@: the bad case did not leave exactly the three clock pins behind the gate without an edge"; exit 1; }
	@$(call shift_clocks_case,hje_lane) > $(CHECKS_WORK)/test-shift_clocks/good.log 2>&1 \
	  || { cat $(CHECKS_WORK)/test-shift_clocks/good.log; echo "$@: the check failed the good case"; exit 1; }
	@grep "^PASS clocked/hje_lane:" $(CHECKS_WORK)/test-shift_clocks/good.log \
	  || { cat $(CHECKS_WORK)/test-shift_clocks/good.log; echo "$@: the good case gave no pass"; exit 1; }

# Registers that take a reset synchronizer's output as data: exactly the listed ones, in the top's
# netlist alone (the partitions are black boxes to it, and reaching one fails)
reset_fanout_run = CHECK_NETLISTS="$(1)" CHECK_TOP=hje_top $(CHECKS_STA) scripts/reset_fanout.tcl
reset_fanout_check = @mkdir -p $(dir $(2)); set -o pipefail; $(call reset_fanout_run,$(1)) 2>&1 | tee $(2) | grep -E "^(PASS|FAIL)|failures|rror"

.PHONY: reset-fanout reset-fanout-synth test-reset-fanout
reset-fanout:
	$(call reset_fanout_check,$(CHECKS_NETLIST_hje_top),$(CHECKS_WORK)/reset_fanout/hje_top.log)

reset-fanout-synth: $(CHECKS_BUILD)/hje_top/synth.v
	$(call reset_fanout_check,$<,$(CHECKS_WORK)/reset_fanout/synth.log)

# The bad case reaches two more registers of the write port and not its W valid register, and a
# request field of the ring node; the good case reaches the listed registers alone.
test-reset-fanout:
	python3 tests/cases/reset_fanout/cases.py --out $(CHECKS_WORK)/cases/reset_fanout
	$(call checks_expect_failure,reset_fanout,$(call reset_fanout_run,$(CHECKS_WORK)/cases/reset_fanout/bad.v))
	@$(call reset_fanout_run,$(CHECKS_WORK)/cases/reset_fanout/good.v) > $(CHECKS_WORK)/test-reset_fanout/good.log 2>&1 \
	  || { cat $(CHECKS_WORK)/test-reset_fanout/good.log; echo "$@: the check failed the good case"; exit 1; }
	@grep -q "^PASS u_reset.u_rst_sync.stage2/others:" $(CHECKS_WORK)/test-reset_fanout/good.log \
	  || { cat $(CHECKS_WORK)/test-reset_fanout/good.log; echo "$@: the good case gave no pass"; exit 1; }

# Revision B: every chain flushed on the change stage's netlists, and traced against revision A's,
# so that the chain which took the new register shows one flop more
CHECKS_REV_B ?= $(CHECKS_BUILD)/rev_b
checks_netlist_b = $(firstword $(wildcard $(CHECKS_SIGNOFF)/$(1)-b/layout/final.v) $(CHECKS_REV_B)/$(1)/6_final.v)
checks_netlists_b_hje_lane = $(call checks_netlist_b,hje_lane)
checks_netlists_b_hje_join = $(call checks_netlist_b,hje_join)
checks_netlists_b_hje_top = $(call checks_netlist_b,hje_top) $(checks_netlists_b_hje_lane) $(checks_netlists_b_hje_join)
scan_shift_run_b = $(call scan_shift_run,$(1),$(2),$(CHECKS_WORK)/scan_b_$(1)) $(addprefix --baseline ,$(3))

.PHONY: scan-shift-b test-scan-shift-b $(addprefix scan-shift-b-,$(CHECKS_LEVELS))
scan-shift-b: $(addprefix scan-shift-b-,$(CHECKS_LEVELS))
$(addprefix scan-shift-b-,$(CHECKS_LEVELS)): scan-shift-b-%: $(CHECKS_CELLS)
	$(call scan_shift_run_b,$*,$(checks_netlists_b_$*),$(checks_netlists_$*))

# The bad pair is written here at test time: four chains of two flops before, and after the change
# chain 0 with three, chain 1 with one and a new scan flop left off every chain.
scan_growth_case = { echo 'module hje_lane (clk, scan_en, scan_in, scan_out);'; \
  echo ' input clk; input scan_en; input [3:0] scan_in; output [3:0] scan_out;'; \
  echo ' TIELOx1_ASAP7_75t_R tie_low (.L(low));'; \
  chain=0; for length in $(1); do previous="scan_in[$$chain]"; \
    for flop in $$(seq $$length); do \
      echo " SDFHx1_ASAP7_75t_R chain$${chain}_flop$$flop (.CLK(clk), .D(low), .SE(scan_en), .SI($$previous), .QN(chain$${chain}_q$$flop));"; \
      previous=chain$${chain}_q$$flop; \
    done; \
    echo " BUFx2_ASAP7_75t_R chain$${chain}_out (.A($$previous), .Y(scan_out[$$chain]));"; chain=$$((chain + 1)); \
  done; \
  for flop in $$(seq $(2)); do \
    echo " SDFHx1_ASAP7_75t_R loose_flop$$flop (.CLK(clk), .D(low), .SE(scan_en), .SI(low), .QN(loose_q$$flop));"; \
  done; \
  echo 'endmodule'; } > $(3)

test-scan-shift-b: $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_WORK)/test-scan_shift_growth
	@$(call scan_growth_case,2 2 2 2,0,$(CHECKS_WORK)/test-scan_shift_growth/before.v)
	@$(call scan_growth_case,3 1 2 2,1,$(CHECKS_WORK)/test-scan_shift_growth/after.v)
	$(call checks_expect_failure,scan_shift_growth,$(call scan_shift_run_b,hje_lane,$(CHECKS_WORK)/test-scan_shift_growth/after.v,\
	  $(CHECKS_WORK)/test-scan_shift_growth/before.v))

# Unknown control outputs after reset, in the simulator from an unknown start with the kit's cell models.
# Both resets are held low for the power-up reset that the integration notes require (section Resets),
# and every control output is judged from the first clk cycle after rst_n rises.
CHECKS_POWER_UP_RESET ?= 40
xcheck_run = python3 scripts/xcheck.py --level $(1) $(addprefix --netlist ,$(2)) \
  $(addprefix --macro-model ,$(CHECKS_MACRO_MODELS)) --kit-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
  --simulator "$(SIM_CMD)" --work $(or $(3),$(CHECKS_WORK)/xcheck_$(1)) --reset-cycles $(or $(4),$(CHECKS_POWER_UP_RESET))

.PHONY: xcheck test-xcheck $(addprefix xcheck-,$(CHECKS_LEVELS))
xcheck: $(addprefix xcheck-,$(CHECKS_LEVELS))
$(addprefix xcheck-,$(CHECKS_LEVELS)): xcheck-%:
	$(call xcheck_run,$*,$(checks_netlists_$*))

# The drain case holds a valid that resets only after rst_n rises, which must fail, and one that resets
# inside a reset of four cycles or more, which must pass at the stated length and fail after two cycles.
test-xcheck:
	$(call checks_expect_failure,xcheck,$(call xcheck_run,hje_lane,tests/cases/xcheck/hje_lane.v))
	$(call checks_expect_failure,xcheck_drain,$(call xcheck_run,hje_top,tests/cases/xcheck_drain/hje_top.v,$(CHECKS_WORK)/test-xcheck_drain/work))
	@grep -q "^PASS unknown/wr_wvalid:" $(CHECKS_WORK)/test-xcheck_drain/run.log || \
	  { echo "$@: wr_wvalid, reset inside the power-up reset, did not pass"; exit 1; }
	$(call checks_expect_failure,xcheck_short_reset,$(call xcheck_run,hje_top,tests/cases/xcheck_drain/hje_top.v,\
	  $(CHECKS_WORK)/test-xcheck_short_reset/work,2))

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

# The bad inputs' parasitics are written at test time, beside a copy of the case
test-flat-timing:
	python3 scripts/bad_case_spef.py --case tests/cases/flat_timing --out $(CHECKS_WORK)/cases/flat_timing
	$(call checks_expect_failure,flat_timing,CHECK_SIGNOFF=$(CHECKS_WORK)/cases/flat_timing CHECK_SDC=tests/cases/flat_timing/hje_top.func.sdc \
	  CHECK_MODE=func CHECK_CORNER=SS $(CHECKS_STA) scripts/flat_timing.tcl)

# Clock insertion of each level and arrival on both sides of the partition boundaries, at every corner
.PHONY: clock-levels test-clock-levels $(addprefix clock-levels-,SS TT FF)
clock-levels: $(addprefix clock-levels-,SS TT FF)
$(addprefix clock-levels-,SS TT FF): clock-levels-%:
	@mkdir -p $(CHECKS_WORK)/clock_levels
	set -o pipefail; $(checks_hierarchy) CHECK_CORNER=$* $(CHECKS_STA) scripts/clock_levels.tcl 2>&1 \
	  | tee $(CHECKS_WORK)/clock_levels/$*.log | grep -E "^(PASS|FAIL|figure)|failures|rror"

test-clock-levels:
	python3 scripts/bad_case_spef.py --case tests/cases/clock_levels --out $(CHECKS_WORK)/cases/clock_levels
	$(call checks_expect_failure,clock_levels,CHECK_SIGNOFF=$(CHECKS_WORK)/cases/clock_levels CHECK_SDC=tests/cases/clock_levels/hje_top.func.sdc \
	  CHECK_CORNER=SS $(CHECKS_STA) scripts/clock_levels.tcl)

# Revision B: the same own checks on its final layouts and on its sign-off runs (LEVEL-b), in a
# work folder of its own. Utilization and channels are not repeated, since B keeps A's outlines,
# floorplans and macros (the frozen check of each B run holds them); scan shift on B is above.
CHECKS_WORK_B ?= $(CHECKS_WORK)/rev_b
CHECKS_TOP_DROP_B ?= $(CHECKS_WORK_B)/top_ir/drop.json
checks_hierarchy_b = CHECK_BUILD=$(CHECKS_REV_B) CHECK_SIGNOFF=$(CHECKS_SIGNOFF) CHECK_REVISION=-b \
  $(foreach level,$(CHECKS_LEVELS),CHECK_NETLIST_$(level)=$(call checks_netlist_b,$(level)))
top_ir_partition_b = --partition $(1) $(CHECKS_REV_B)/$(1)/$(1).lef $(CHECKS_REV_B)/$(1)/6_final.def \
  $(CHECKS_SIGNOFF)/$(1)-b/report.json $(CHECKS_SIGNOFF)/$(1)-b/power/instances.tsv signoff/$(1).limits.toml \
  $(foreach lef,$($(1)_MACRO_LEFS),--partition-lef $(1)=$(lef))

.PHONY: checks-b flat-timing-b clock-levels-b top-ir-b ir-split-b slvt-share-b xcheck-b shift-clocks-b \
  $(addprefix flat-timing-b-,$(CHECKS_FLAT)) $(addprefix clock-levels-b-,SS TT FF) \
  $(addprefix slvt-share-b-,$(CHECKS_LEVELS)) $(addprefix xcheck-b-,$(CHECKS_LEVELS)) $(addprefix shift-clocks-b-,$(CHECKS_LEVELS))
checks-b: flat-timing-b clock-levels-b top-ir-b ir-split-b slvt-share-b scan-shift-b xcheck-b shift-clocks-b reset-fanout-b

flat-timing-b: $(addprefix flat-timing-b-,$(CHECKS_FLAT))
$(addprefix flat-timing-b-,$(CHECKS_FLAT)): flat-timing-b-%:
	@mkdir -p $(CHECKS_WORK_B)/flat_timing
	set -o pipefail; $(checks_hierarchy_b) CHECK_MODE=$(basename $*) CHECK_CORNER=$(subst .,,$(suffix $*)) \
	  $(CHECKS_STA) scripts/flat_timing.tcl 2>&1 | tee $(CHECKS_WORK_B)/flat_timing/$*.log | grep -E "^(PASS|FAIL)|failures|rror"

clock-levels-b: $(addprefix clock-levels-b-,SS TT FF)
$(addprefix clock-levels-b-,SS TT FF): clock-levels-b-%:
	@mkdir -p $(CHECKS_WORK_B)/clock_levels
	set -o pipefail; $(checks_hierarchy_b) CHECK_CORNER=$* $(CHECKS_STA) scripts/clock_levels.tcl 2>&1 \
	  | tee $(CHECKS_WORK_B)/clock_levels/$*.log | grep -E "^(PASS|FAIL|figure)|failures|rror"

top-ir-b:
	$(call top_ir_run,$(CHECKS_REV_B)/hje_top/6_final.def,$(CHECKS_SIGNOFF)/hje_top-b/power/instances.tsv,signoff/hje_top.limits.toml,\
	  $(call top_ir_partition_b,hje_lane) $(call top_ir_partition_b,hje_join) --top-lef $(filter $(FLOW_KIT_LEF)/%,$(hje_top_MACRO_LEFS)),\
	  $(dir $(CHECKS_TOP_DROP_B)))

ir-split-b: top-ir-b
	python3 scripts/ir_split.py --report '$(CHECKS_SIGNOFF)/{level}-b/report.json' --top-drop $(CHECKS_TOP_DROP_B)

slvt-share-b: $(addprefix slvt-share-b-,$(CHECKS_LEVELS))
$(addprefix slvt-share-b-,$(CHECKS_LEVELS)): slvt-share-b-%:
	python3 scripts/slvt_share.py $(CHECKS_REV_B)/$*/6_final.def

xcheck-b: $(addprefix xcheck-b-,$(CHECKS_LEVELS))
$(addprefix xcheck-b-,$(CHECKS_LEVELS)): xcheck-b-%:
	$(call xcheck_run,$*,$(checks_netlists_b_$*),$(CHECKS_WORK_B)/xcheck_$*)

# Revision B's join unit reads its own shift constraints after revision A's.
shift-clocks-b: $(addprefix shift-clocks-b-,$(CHECKS_LEVELS))
$(addprefix shift-clocks-b-,$(CHECKS_LEVELS)): shift-clocks-b-%:
	@mkdir -p $(CHECKS_WORK_B)/shift_clocks
	set -o pipefail; $(call shift_clocks_run,$*,$(checks_netlists_b_$*),constraints/$*.shift.sdc $(wildcard constraints/$*_b.shift.sdc)) 2>&1 \
	  | tee $(CHECKS_WORK_B)/shift_clocks/$*.log | grep -E "^(PASS|FAIL)|failures|rror"

.PHONY: reset-fanout-b
reset-fanout-b:
	$(call reset_fanout_check,$(call checks_netlist_b,hje_top),$(CHECKS_WORK_B)/reset_fanout/hje_top.log)

# The B flat timing reads the LEVEL-b runs: the bad case of the flat timing check, with every
# level's folder renamed LEVEL-b, must fail with the same failures.
flat_timing_case_b := $(CHECKS_WORK)/cases/flat_timing_b
test-flat-timing-b:
	rm -rf $(flat_timing_case_b) $(flat_timing_case_b).a && mkdir -p $(flat_timing_case_b)
	python3 scripts/bad_case_spef.py --case tests/cases/flat_timing --out $(flat_timing_case_b).a
	for level in $(CHECKS_LEVELS); do mv $(flat_timing_case_b).a/$$level $(flat_timing_case_b)/$$level-b; done
	$(call checks_expect_failure,flat_timing_b,CHECK_BUILD=$(flat_timing_case_b) CHECK_SIGNOFF=$(flat_timing_case_b) CHECK_REVISION=-b \
	  CHECK_SDC=tests/cases/flat_timing/hje_top.func.sdc CHECK_MODE=func CHECK_CORNER=SS $(CHECKS_STA) scripts/flat_timing.tcl)

# Revision B's change generator on a small netlist with a clock gate: a changed enable must be
# patched at the gate's enable pin, and a gate added, removed or renamed, or a gate's clock
# changed, must stop it with its own message. The placement of the small netlist's cells is
# written at test time, since no layout file is kept in the repository.
eco_patch_def = $(CHECKS_WORK)/test-eco_patch/old.def
eco_patch_def_lines = 'VERSION 5.8 ;' 'DESIGN hje_lane ;' 'UNITS DISTANCE MICRONS 1000 ;' 'DIEAREA ( 0 0 ) ( 20000 20000 ) ;' \
  'COMPONENTS 6 ;' '    - r0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;' '    - r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 2160 ) N ;' \
  '    - enable_gate NOR2x1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;' '    - u_gate.u_cell ICGx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;' \
  '    - r2 DFFHQNx1_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;' '    - out INVx1_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;' \
  'END COMPONENTS' 'END DESIGN'
eco_patch_case = python3 scripts/eco_patch.py --level hje_lane --old tests/cases/eco_patch/old.v \
  --def $(eco_patch_def) --new tests/cases/eco_patch/$(1).v --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM \
  --out $(CHECKS_WORK)/test-eco_patch/$(1).tcl > $(CHECKS_WORK)/test-eco_patch/$(1).log 2>&1

.PHONY: test-eco-patch
test-eco-patch:
	@mkdir -p $(CHECKS_WORK)/test-eco_patch
	@printf '%s\n' $(eco_patch_def_lines) > $(eco_patch_def)
	@$(call eco_patch_case,new_enable) || { cat $(CHECKS_WORK)/test-eco_patch/new_enable.log; echo "$@: the enable change failed"; exit 1; }
	@grep -q "^eco_connect {u_gate.u_cell} ENA " $(CHECKS_WORK)/test-eco_patch/new_enable.tcl \
	  || { echo "$@: the enable change left the gate's enable pin alone"; exit 1; }
	@! grep -E "^eco_connect \{[^}]*\} (CLK|GCLK) " $(CHECKS_WORK)/test-eco_patch/new_enable.tcl \
	  || { echo "$@: the enable change rewired a clock pin"; exit 1; }
	@for case in bad_renamed bad_added bad_removed bad_clock; do \
	  if $(call eco_patch_case,$$case); then echo "$@: $$case passed"; exit 1; fi; \
	done
	@while read -r case message; do \
	  grep -q "^eco: FAIL, $$message" $(CHECKS_WORK)/test-eco_patch/$$case.log \
	    || { cat $(CHECKS_WORK)/test-eco_patch/$$case.log; echo "$@: $$case did not fail with '$$message'"; exit 1; }; \
	  grep "^eco: FAIL, $$message" $(CHECKS_WORK)/test-eco_patch/$$case.log; \
	done < tests/cases/eco_patch/expected_failures.txt
	@echo "$@: the enable change was patched at the gate, and the bad inputs failed as expected"
