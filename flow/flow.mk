# Layout stages of every level, included by the top Makefile and run from the repository root.
# The router's command, PNR_CMD, and the tool hooks folder, FLOW_HOOKS, come from the tools include,
# which is included first; FLOW_HOME is the kit's flow folder from the environment.

FLOW_LEVELS := hje_lane hje_join hje_top
FLOW_PARTITIONS := hje_lane hje_join
FLOW_BUILD ?= build
# Results do not depend on the thread count: both partitions at 4 and 8 threads, and the top at 2
# and 4 to detailed route, came out byte for byte the same.
FLOW_THREADS ?= 4
OPENROAD_CMD ?= openroad -exit -no_init
FLOW_KIT := $(FLOW_HOME)/platforms/asap7
FLOW_KIT_LEF := $(FLOW_KIT)/lef
FLOW_KIT_CELL_LEFS := $(foreach tag,R L SL,$(FLOW_KIT_LEF)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
FLOW_KIT_GDS := $(foreach tag,R L SL,$(FLOW_KIT)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
FLOW_GDS_ALLOW_EMPTY := fake.*
PYTHON_EXE ?= python3

# Inputs of a level: the synthesized netlist and the functional constraints, unless overridden
$(foreach level,$(FLOW_LEVELS),$(eval $(level)_NETLIST ?= $(FLOW_BUILD)/$(level)/synth.v))
$(foreach level,$(FLOW_LEVELS),$(eval $(level)_SDC ?= constraints/$(level).func.sdc))

hje_lane_MACRO_LEFS := $(FLOW_KIT_LEF)/fakeregfile_128x64.lef
hje_join_MACRO_LEFS := $(FLOW_KIT_LEF)/fakeram_256x128.lef
hje_top_MACRO_LEFS := $(FLOW_KIT_LEF)/fakeram7_256x34.lef $(FLOW_KIT_LEF)/fakeram7_256x32.lef \
  $(foreach partition,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(partition)/$(partition).lef)
hje_top_VIEWS := $(foreach partition,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(partition)/$(partition).lef \
  $(foreach corner,ss tt ff,$(FLOW_BUILD)/$(partition)/$(partition).$(corner).lib))
# Width of the layout pictures in pixels
PICTURE_WIDTH ?= 800
# Layers drawn over the cells in the final pictures: the top's signal layers over the partitions
hje_top_PICTURE_LAYERS := M6 M7
hje_top_PICTURE_DENSITY := 1
hje_top_GDS := $(foreach partition,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(partition)/6_final.gds)
# The top's tree stage reads the insertion delay that each partition's final stage recorded, and
# without it takes a default. Two builds of one checkout then differed from the tree on, so these
# reports are inputs of the stage and must be present.
hje_top_CLOCK_INPUTS := $(foreach partition,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(partition)/reports/6_final.clk.insertion.rpt)

FLOW_COMMON := flow/lib/setup.tcl flow/lib/plan.tcl flow/lib/reports.tcl \
  $(if $(FLOW_HOOKS),$(sort $(wildcard $(FLOW_HOOKS)/*.tcl)))
flow_level_files = $(wildcard flow/$(1)/setup.tcl flow/$(1)/reports.tcl)

.PHONY: flow-force
flow-force:

# A stage reruns when the content of its inputs changes, not their dates: each stage keeps
# the hashes of its inputs and rewrites them only when they differ.
# A stamp written for the first time takes the date of its newest input. A stamp that was lost,
# or is new to a build, then reruns its stage only where an input is newer than the outputs.
# Arguments: the stamp, its inputs (shell words) and the stage's name for the message.
flow_stamp_write = new=$(1).$$$$; sha256sum $(2) > $$new || { rm -f $$new; echo "flow: an input of $(3) is missing"; exit 1; }; \
  if cmp -s $$new $(1); then rm $$new; \
  elif [ -f $(1) ]; then mv $$new $(1); \
  else mv $$new $(1) && touch -r "$$(ls -td $(2) | head -1)" $(1); fi

define flow_stamp
$(FLOW_BUILD)/$(1)/.$(2).sha256: flow-force
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	@$$(call flow_stamp_write,$$@,$(3),$(1) $(2))
endef

flow_run = FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD)/$(1) FLOW_THREADS=$(FLOW_THREADS) \
  FLOW_NETLIST=$($(1)_NETLIST) FLOW_SDC=$($(1)_SDC) FLOW_HOOKS=$(FLOW_HOOKS) \
  $(PNR_CMD) flow/lib/$(2).tcl > $(FLOW_BUILD)/$(1)/logs/$(or $(3),$(2)).log 2>&1 \
  || { tail -20 $(FLOW_BUILD)/$(1)/logs/$(or $(3),$(2)).log; exit 1; }

flow_need_router = $(if $(PNR_CMD),,$(error PNR_CMD is not set: include the tools make file))

# Flow check of a database: PASS and FAIL lines on the screen, the whole output in the log
flow_check = CHECK_DB=$(2) CHECK_SDC=$(3) FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD)/$(1) FLOW_THREADS=$(FLOW_THREADS) \
  FLOW_HOOKS=$(FLOW_HOOKS) $(PNR_CMD) scripts/check_flow.tcl > $(4) 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|check-flow)' $(4) || tail -20 $(4); [ $$status -eq 0 ]

define flow_level
# The partitions' views reach the top's floorplan through its stamp alone, so that views written
# again with the same content rerun nothing.
$(FLOW_BUILD)/$(1)/.floorplan.sha256: $($(1)_NETLIST) $($(1)_VIEWS)
$(call flow_stamp,$(1),floorplan,$($(1)_NETLIST) $($(1)_SDC) $(FLOW_COMMON) flow/lib/floorplan.tcl \
  flow/lib/scan.tcl flow/$(1)/floorplan.tcl $(call flow_level_files,$(1)) $($(1)_VIEWS))
$(call flow_stamp,$(1),pdn,$(FLOW_COMMON) flow/lib/pdn.tcl $(call flow_level_files,$(1)) \
  $(wildcard flow/$(1)/memory_straps.tcl))
$(call flow_stamp,$(1),place,$($(1)_SDC) $(FLOW_COMMON) flow/lib/place.tcl flow/lib/scan.tcl \
  flow/lib/spares.tcl $(call flow_level_files,$(1)))
$(FLOW_BUILD)/$(1)/.cts.sha256: $($(1)_VIEWS)
$(call flow_stamp,$(1),cts,$($(1)_SDC) $(FLOW_COMMON) flow/lib/cts.tcl flow/lib/scan.tcl flow/$(1)/clock.tcl \
  $(call flow_level_files,$(1)) $($(1)_CLOCK_INPUTS))

$(FLOW_BUILD)/$(1)/1_floorplan.odb: $(FLOW_BUILD)/$(1)/.floorplan.sha256
	$$(call flow_need_router)
	$$(call flow_run,$(1),floorplan)

$(FLOW_BUILD)/$(1)/2_pdn.odb: $(FLOW_BUILD)/$(1)/1_floorplan.odb $(FLOW_BUILD)/$(1)/.pdn.sha256
	$$(call flow_run,$(1),pdn)

# A placed database that fails the flow check is set aside, so that it never counts as built.
# Files that a stage writes beside its database are targets of its rule too: as targets of a rule
# without a recipe they were never taken as changed, and their users were not rebuilt.
$(FLOW_BUILD)/$(1)/3_place.odb $(FLOW_BUILD)/$(1)/3_place.def $(FLOW_BUILD)/$(1)/3_place.v &: \
  $(FLOW_BUILD)/$(1)/2_pdn.odb $(FLOW_BUILD)/$(1)/.place.sha256 scripts/check_flow.tcl
	$$(call flow_run,$(1),place)
	@$$(call flow_check,$(1),$(FLOW_BUILD)/$(1)/3_place.odb,$($(1)_SDC),$(FLOW_BUILD)/$(1)/logs/check_flow.log) \
	  || { mv $(FLOW_BUILD)/$(1)/3_place.odb $(FLOW_BUILD)/$(1)/3_place.rejected.odb; \
	       echo "flow: $(1) placement fails the flow check"; exit 1; }

$(FLOW_BUILD)/$(1)/4_cts.odb: $(FLOW_BUILD)/$(1)/3_place.odb $(FLOW_BUILD)/$(1)/.cts.sha256
	$$(call flow_run,$(1),cts)

$(call flow_stamp,$(1),grt,$($(1)_SDC) $(FLOW_COMMON) flow/lib/grt.tcl flow/$(1)/clock.tcl $(call flow_level_files,$(1)))
$(call flow_stamp,$(1),route,$($(1)_SDC) $(FLOW_COMMON) flow/lib/route.tcl $(call flow_level_files,$(1)))
$(call flow_stamp,$(1),final,$($(1)_SDC) $(FLOW_COMMON) flow/lib/final.tcl flow/$(1)/clock.tcl $(call flow_level_files,$(1)))

$(FLOW_BUILD)/$(1)/5_1_grt.odb: $(FLOW_BUILD)/$(1)/4_cts.odb $(FLOW_BUILD)/$(1)/.grt.sha256
	$$(call flow_run,$(1),grt)

$(FLOW_BUILD)/$(1)/5_2_route.odb: $(FLOW_BUILD)/$(1)/5_1_grt.odb $(FLOW_BUILD)/$(1)/.route.sha256
	$$(call flow_run,$(1),route)

$(FLOW_BUILD)/$(1)/6_final.odb $(FLOW_BUILD)/$(1)/6_final.def $(FLOW_BUILD)/$(1)/6_final.v \
  $(FLOW_BUILD)/$(1)/6_final.spef &: $(FLOW_BUILD)/$(1)/5_2_route.odb $(FLOW_BUILD)/$(1)/.final.sha256
	$$(call flow_run,$(1),final)

# GDS: the final DEF with the kit's cell layouts; the kit has no layout of its memories.
$(FLOW_BUILD)/$(1)/6_final.gds: $(FLOW_BUILD)/$(1)/6_final.def flow/lib/gds.py $($(1)_GDS)
	$(PYTHON_EXE) flow/lib/gds.py --def $$< --tech $(FLOW_KIT)/KLayout/asap7.lyt \
	  --lef $(FLOW_KIT_LEF)/asap7_tech_1x_201209.lef $(FLOW_KIT_CELL_LEFS) $($(1)_MACRO_LEFS) \
	  --gds $($(1)_GDS) $(FLOW_KIT_GDS) --allow-empty '$(FLOW_GDS_ALLOW_EMPTY)' --out $$@ \
	  > $(FLOW_BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/logs/gds.log; exit 1; }

$(FLOW_BUILD)/$(1)/final.png: $(FLOW_BUILD)/$(1)/6_final.def flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE_FILE=$$@ PICTURE_LEFS="$($(1)_MACRO_LEFS)" \
	  PICTURE_LAYERS="$($(1)_PICTURE_LAYERS)" PICTURE_DENSITY="$($(1)_PICTURE_DENSITY)" PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(OPENROAD_CMD) flow/lib/picture.tcl > $(FLOW_BUILD)/$(1)/logs/final_picture.log 2>&1

.PHONY: grt-$(1) route-$(1) final-$(1) gds-$(1) final-picture-$(1)
grt-$(1): $(FLOW_BUILD)/$(1)/5_1_grt.odb
route-$(1): $(FLOW_BUILD)/$(1)/5_2_route.odb
final-$(1): $(FLOW_BUILD)/$(1)/6_final.odb
gds-$(1): $(FLOW_BUILD)/$(1)/6_final.gds
final-picture-$(1): $(FLOW_BUILD)/$(1)/final.png

$(FLOW_BUILD)/$(1)/3_place.png: $(FLOW_BUILD)/$(1)/3_place.def flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE_FILE=$$@ PICTURE_LEFS="$($(1)_MACRO_LEFS)" \
	  $(OPENROAD_CMD) flow/lib/picture.tcl > $(FLOW_BUILD)/$(1)/logs/picture.log 2>&1

$(FLOW_BUILD)/$(1)/reports/3_place.congestion.rpt: $(FLOW_BUILD)/$(1)/3_place.odb flow/lib/congestion.tcl
	$$(call flow_run,$(1),congestion)

.PHONY: floorplan-$(1) pdn-$(1) place-$(1) cts-$(1) picture-$(1) congestion-$(1) check-floorplan-$(1)
floorplan-$(1): $(FLOW_BUILD)/$(1)/1_floorplan.odb
pdn-$(1): $(FLOW_BUILD)/$(1)/2_pdn.odb
place-$(1): $(FLOW_BUILD)/$(1)/3_place.odb
cts-$(1): $(FLOW_BUILD)/$(1)/4_cts.odb
picture-$(1): $(FLOW_BUILD)/$(1)/3_place.png
congestion-$(1): $(FLOW_BUILD)/$(1)/reports/3_place.congestion.rpt

.PHONY: check-flow-$(1)
check-flow-$(1): $(FLOW_BUILD)/$(1)/3_place.odb scripts/check_flow.tcl
	@$$(call flow_check,$(1),$(FLOW_BUILD)/$(1)/3_place.odb,$($(1)_SDC),$(FLOW_BUILD)/$(1)/logs/check_flow.log)

check-floorplan-$(1): $(FLOW_BUILD)/$(1)/3_place.def scripts/check_floorplan.tcl
	CHECK_LEVEL=$(1) CHECK_BUILD=$(FLOW_BUILD)/$(1) CHECK_SETTINGS=flow/$(1)/setup.tcl \
	  CHECK_MACRO_LEFS="$($(1)_MACRO_LEFS)" $(OPENROAD_CMD) scripts/check_floorplan.tcl
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# Views of every level from its final database, one session a corner: the abstract (with the
# slow corner), and each corner's parasitics and timing model. The top reads the partitions'
# models of the same corner, which reach its views through the stamp alone, as they reach its
# floorplan. The second argument is the folder under the build folder: empty for this revision,
# rev_b/ for the second, whose change stage writes rev_b/LEVEL/6_final.odb.
hje_top_PARTITIONS := $(FLOW_PARTITIONS)
flow_view_inputs = $(foreach partition,$($(1)_PARTITIONS),$(FLOW_BUILD)/$(2)$(partition)/$(partition).lef \
  $(foreach corner,ss tt ff,$(FLOW_BUILD)/$(2)$(partition)/$(partition).$(corner).lib))
flow_view_sdc = $(or $(flow_view_sdc_$(2)$(1)),$($(1)_SDC))
flow_view_run = FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD)/$(2)$(1) FLOW_THREADS=$(FLOW_THREADS) \
  FLOW_SDC=$(call flow_view_sdc,$(1),$(2)) FLOW_HOOKS=$(FLOW_HOOKS) VIEW_CORNER=$(3) $(PNR_CMD) flow/lib/views.tcl \
  > $(FLOW_BUILD)/$(2)$(1)/logs/views_$(4).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(2)$(1)/logs/views_$(4).log; exit 1; }

define flow_views
$(FLOW_BUILD)/$(2)$(1)/.views.sha256: $(call flow_view_inputs,$(1),$(2))
$(call flow_stamp,$(2)$(1),views,$(call flow_view_sdc,$(1),$(2)) flow/lib/views.tcl flow/$(1)/clock.tcl $(FLOW_COMMON) $(call flow_level_files,$(1)) \
  $(call flow_view_inputs,$(1),$(2)))
$(FLOW_BUILD)/$(2)$(1)/$(1).lef $(FLOW_BUILD)/$(2)$(1)/$(1).ss.lib $(FLOW_BUILD)/$(2)$(1)/$(1).ss.spef &: \
  $(FLOW_BUILD)/$(2)$(1)/6_final.odb $(FLOW_BUILD)/$(2)$(1)/.views.sha256
	$$(call flow_view_run,$(1),$(2),SS,ss)
$(FLOW_BUILD)/$(2)$(1)/$(1).tt.lib $(FLOW_BUILD)/$(2)$(1)/$(1).tt.spef &: \
  $(FLOW_BUILD)/$(2)$(1)/6_final.odb $(FLOW_BUILD)/$(2)$(1)/.views.sha256
	$$(call flow_view_run,$(1),$(2),TT,tt)
$(FLOW_BUILD)/$(2)$(1)/$(1).ff.lib $(FLOW_BUILD)/$(2)$(1)/$(1).ff.spef &: \
  $(FLOW_BUILD)/$(2)$(1)/6_final.odb $(FLOW_BUILD)/$(2)$(1)/.views.sha256
	$$(call flow_view_run,$(1),$(2),FF,ff)
endef

# Revision B's join unit is timed with its own constraints after revision A's, and its views
# take both: from A's alone, its timing model had no check at the new input, so the top left the
# path into it untimed.
flow_view_sdc_rev_b/hje_join := $(FLOW_BUILD)/rev_b/hje_join/views.func.sdc
$(flow_view_sdc_rev_b/hje_join): constraints/hje_join.func.sdc constraints/hje_join_b.func.sdc
	@mkdir -p $(dir $@)
	cat $(filter %.sdc,$^) > $@
$(FLOW_BUILD)/rev_b/hje_join/.views.sha256: $(flow_view_sdc_rev_b/hje_join)

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_views,$(level),)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_views,$(level),rev_b/)))

$(foreach level,$(FLOW_LEVELS),$(eval .PHONY: views-$(level)))
$(foreach level,$(FLOW_LEVELS),$(eval views-$(level): $(FLOW_BUILD)/$(level)/$(level).lef \
  $(foreach corner,ss tt ff,$(FLOW_BUILD)/$(level)/$(level).$(corner).lib $(FLOW_BUILD)/$(level)/$(level).$(corner).spef)))

# Each check must fail on a bad input: the floorplan check on a bad copy of the lane settings,
# with every failure that the copy was made to cause, and the SLVT count on an SLVT-heavy netlist.
.PHONY: test-check-floorplan
test-check-floorplan: $(FLOW_BUILD)/hje_lane/3_place.def
	@log=$(FLOW_BUILD)/hje_lane/logs/check_bad_settings.log; \
	if CHECK_LEVEL=hje_lane CHECK_BUILD=$(FLOW_BUILD)/hje_lane \
	    CHECK_SETTINGS=tests/cases/check_floorplan/bad_setup.tcl CHECK_MACRO_LEFS="$(hje_lane_MACRO_LEFS)" \
	    $(OPENROAD_CMD) scripts/check_floorplan.tcl > $$log 2>&1; then \
	  echo "test-check-floorplan: the check passed a bad settings file"; exit 1; \
	fi; \
	for item in $$(cat tests/cases/check_floorplan/expected_failures.txt); do \
	  grep -q "^FAIL $$item:" $$log || { echo "test-check-floorplan: no failure of $$item"; exit 1; }; \
	done; \
	grep "^FAIL" $$log; \
	echo "test-check-floorplan: the bad settings failed as expected"
	@if python3 scripts/slvt_share.py tests/cases/check_floorplan/slvt_heavy.v > $(FLOW_BUILD)/hje_lane/logs/slvt_bad.log 2>&1; then \
	  echo "test-check-floorplan: the SLVT count passed an SLVT-heavy netlist"; exit 1; \
	fi; \
	cat $(FLOW_BUILD)/hje_lane/logs/slvt_bad.log; \
	echo "test-check-floorplan: the SLVT-heavy netlist failed as expected"

# SLVT share of each level's cells in its final layout
$(foreach level,$(FLOW_LEVELS),$(eval .PHONY: slvt-share-$(level)))
$(foreach level,$(FLOW_LEVELS),$(eval slvt-share-$(level): $(FLOW_BUILD)/$(level)/6_final.def ; python3 scripts/slvt_share.py $$<))

# The flow check must fail on a bad copy of the placed lane and bad constraints, with every
# failure that the copy was made to cause.
.PHONY: test-check-flow
test-check-flow: $(FLOW_BUILD)/hje_lane/3_place.odb
	FLOW_LEVEL=hje_lane FLOW_BUILD=$(FLOW_BUILD)/hje_lane FLOW_HOOKS=$(FLOW_HOOKS) \
	  $(PNR_CMD) tests/cases/check_flow/break.tcl > $(FLOW_BUILD)/hje_lane/logs/check_flow_break.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/hje_lane/logs/check_flow_break.log; exit 1; }
	@log=$(FLOW_BUILD)/hje_lane/logs/check_flow_bad.log; \
	if $(call flow_check,hje_lane,$(FLOW_BUILD)/hje_lane/check_flow_bad.odb,tests/cases/check_flow/bad.sdc,$$log); then \
	  echo "test-check-flow: the check passed a bad database"; exit 1; \
	fi; \
	while read -r item pattern; do \
	  grep -q "^FAIL $$item: .*$$pattern" $$log || { echo "test-check-flow: no failure of $$item ($$pattern)"; exit 1; }; \
	done < tests/cases/check_flow/expected_failures.txt; \
	echo "test-check-flow: the bad database failed as expected"

# Revision B: the functional changes of eco/ on revision A's routed databases
# make rev-b patches a copy of the sources into REV_B. Each level's patched RTL is synthesized
# there as in revision A, the patch generator compares that netlist with revision A's final one
# and writes the edits, and the ECO stage applies them to A's final database.
REV_B ?= build/rev_b
ECO_THREADS ?= $(FLOW_THREADS)
eco_rtl_folders_hje_lane := common lane
eco_rtl_folders_hje_join := common join
eco_rtl_folders_hje_top := common top lane join
eco_macro_libs_hje_lane := $(FLOW_KIT)/lib/NLDM/fakeregfile_128x64.lib
eco_macro_libs_hje_join := $(FLOW_KIT)/lib/NLDM/fakeram_256x128.lib
eco_macro_libs_hje_top := $(FLOW_KIT)/lib/NLDM/fakeram7_256x34.lib $(FLOW_KIT)/lib/NLDM/fakeram7_256x32.lib \
  $(foreach partition,$(FLOW_PARTITIONS),$(REV_B)/$(partition)/$(partition).ss.lib)
hje_top_b_VIEWS := $(foreach partition,$(FLOW_PARTITIONS),$(REV_B)/$(partition)/$(partition).lef \
  $(foreach corner,ss tt ff,$(REV_B)/$(partition)/$(partition).$(corner).lib))
hje_top_b_GDS := $(foreach partition,$(FLOW_PARTITIONS),$(REV_B)/$(partition)/6_final.gds)
hje_top_b_MACRO_LEFS := $(FLOW_KIT_LEF)/fakeram7_256x34.lef $(FLOW_KIT_LEF)/fakeram7_256x32.lef \
  $(foreach partition,$(FLOW_PARTITIONS),$(REV_B)/$(partition)/$(partition).lef)

# The join unit's new input has the boundary's input budget and feeds registers of every bank,
# so its change is made at those registers' inputs, two gates behind the input.
# Its gates are placed among the cells they share nets with: the input's own net and any net that
# spreads over more than 30 um leave the mean, and placed cells count four times.
eco_patch_options_hje_join := --late-input job_null_key_drop --spread 30 --placed-weight 4

# The top starts from its DEF, since its database holds revision A's abstract of the join unit,
# which lacks the new input; the DEF takes revision B's abstracts.
eco_start_hje_lane := $(FLOW_BUILD)/hje_lane/6_final.odb
eco_start_hje_join := $(FLOW_BUILD)/hje_join/6_final.odb
eco_start_hje_top := $(FLOW_BUILD)/hje_top/6_final.def

eco_run = FLOW_LEVEL=$(1) FLOW_BUILD=$(REV_B)/$(1) FLOW_THREADS=$(ECO_THREADS) \
  FLOW_NETLIST=$(REV_B)/$(1)/synth.v FLOW_SDC=$($(1)_SDC) FLOW_HOOKS=$(FLOW_HOOKS) \
  ECO_START=$(eco_start_$(1)) ECO_EDITS=$(REV_B)/$(1)/eco_edits.tcl \
  $(PNR_CMD) flow/lib/$(2).tcl > $(REV_B)/$(1)/logs/$(or $(3),$(2)).log 2>&1 \
  || { tail -20 $(REV_B)/$(1)/logs/$(or $(3),$(2)).log; exit 1; }

# Stage inputs whose content, not date, reruns the stage. The databases, edits and views that
# the stage reads have a stamp of their own, so that the scripts' stamp reads as before.
eco_stage_inputs = $($(1)_SDC) $(wildcard constraints/$(1)_b.func.sdc) $(FLOW_COMMON) flow/lib/eco.tcl flow/lib/scan.tcl \
  flow/$(1)/eco.tcl flow/$(1)/clock.tcl $(call flow_level_files,$(1))
eco_stage_data = $(eco_start_$(1)) $(REV_B)/$(1)/eco_edits.tcl $($(1)_b_VIEWS)
eco_edits_inputs = $(FLOW_BUILD)/$(1)/6_final.v $(FLOW_BUILD)/$(1)/6_final.def $(REV_B)/$(1)/synth.v scripts/eco_patch.py \
  $(filter $(REV_B)/%,$(eco_macro_libs_$(1)))

define eco_level
# Synthesis of the patched RTL, with the file list taken from the patched copy
$(REV_B)/$(1)/synth.f: flow-force | $(REV_B)/patched
	@mkdir -p $(REV_B)/$(1)/logs
	@ls $(foreach folder,$(eco_rtl_folders_$(1)),$(REV_B)/rtl/$(folder)/*.v) | sort > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# The stamp reads the sources from the file list when it is written, since the copy may not exist
# yet when make reads this file.
$(REV_B)/$(1)/.synth.sha256: flow-force $(REV_B)/$(1)/synth.f
	@$$(call flow_stamp_write,$$@,$(REV_B)/$(1)/synth.f $$$$(cat $(REV_B)/$(1)/synth.f) \
	  constraints/$(1).func.sdc $(wildcard constraints/$(1)_b.func.sdc) tools/synth.tcl,$(1) synthesis)

# A level's revision B constraints, where it has them, are read after A's, so that a new input is
# timed with its own budget.
$(REV_B)/$(1)/synth.v: $(REV_B)/$(1)/.synth.sha256
	SYNTH_EXTRA_SDC="$(wildcard constraints/$(1)_b.func.sdc)" $(SYNTH_CMD) $(1) $(REV_B)/$(1) $(REV_B)/$(1)/synth.f $(TOOLS_THREADS) \
	  > $(REV_B)/$(1)/logs/synth.log 2>&1 || { tail -20 $(REV_B)/$(1)/logs/synth.log; exit 1; }
	@cat $(REV_B)/$(1)/synth_summary.txt

# Edits: new cells and nets, reconnected pins and dead gates, as stage commands
$(REV_B)/$(1)/.edits.sha256: flow-force $(call eco_edits_inputs,$(1))
	@$$(call flow_stamp_write,$$@,$(call eco_edits_inputs,$(1)),$(1) eco edits)

$(REV_B)/$(1)/eco_edits.tcl: $(REV_B)/$(1)/.edits.sha256
	$(PYTHON_EXE) scripts/eco_patch.py --level $(1) --old $(FLOW_BUILD)/$(1)/6_final.v \
	  --def $(FLOW_BUILD)/$(1)/6_final.def --new $(REV_B)/$(1)/synth.v \
	  --liberty $(FLOW_KIT)/lib/NLDM $(eco_macro_libs_$(1)) $(eco_patch_options_$(1)) --out $$@ \
	  > $(REV_B)/$(1)/logs/eco_patch.log 2>&1 || { tail -20 $(REV_B)/$(1)/logs/eco_patch.log; exit 1; }
	@grep '^eco:' $(REV_B)/$(1)/logs/eco_patch.log

$(REV_B)/$(1)/.eco.sha256: flow-force
	@mkdir -p $(REV_B)/$(1)/logs
	@$$(call flow_stamp_write,$$@,$(call eco_stage_inputs,$(1)),$(1) eco)

$(REV_B)/$(1)/.eco_data.sha256: flow-force $(call eco_stage_data,$(1))
	@$$(call flow_stamp_write,$$@,$(call eco_stage_data,$(1)),$(1) eco)

$(REV_B)/$(1)/6_final.odb $(REV_B)/$(1)/6_final.def $(REV_B)/$(1)/6_final.v $(REV_B)/$(1)/6_final.spef &: \
  $(REV_B)/$(1)/.eco.sha256 $(REV_B)/$(1)/.eco_data.sha256
	$$(call flow_need_router)
	$$(call eco_run,$(1),eco)

$(REV_B)/$(1)/6_final.gds: $(REV_B)/$(1)/6_final.def flow/lib/gds.py $($(1)_b_GDS)
	$(PYTHON_EXE) flow/lib/gds.py --def $$< --tech $(FLOW_KIT)/KLayout/asap7.lyt \
	  --lef $(FLOW_KIT_LEF)/asap7_tech_1x_201209.lef $(FLOW_KIT_CELL_LEFS) $(or $($(1)_b_MACRO_LEFS),$($(1)_MACRO_LEFS)) \
	  --gds $($(1)_b_GDS) $(FLOW_KIT_GDS) --allow-empty '$(FLOW_GDS_ALLOW_EMPTY)' --out $$@ \
	  > $(REV_B)/$(1)/logs/gds.log 2>&1 || { tail -20 $(REV_B)/$(1)/logs/gds.log; exit 1; }

# Equivalence of revision B's final netlist with the patched RTL
equiv-$(1)-b: $(REV_B)/$(1)/6_final.v
	$(EQUIV_CMD) $(1) $(REV_B)/$(1)/6_final.v $(REV_B)/$(1)/equiv $(REV_B)/$(1)/synth.f $(TOOLS_THREADS)

.PHONY: synth-$(1)-b eco-$(1) gds-$(1)-b equiv-$(1)-b
synth-$(1)-b: $(REV_B)/$(1)/synth.v
eco-$(1): $(REV_B)/$(1)/6_final.odb
gds-$(1)-b: $(REV_B)/$(1)/6_final.gds
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call eco_level,$(level))))

# Partition views of revision B for its top, made by the views rules above (rev_b/)
define eco_partition_views
.PHONY: views-$(1)-b
views-$(1)-b: $(REV_B)/$(1)/$(1).lef $(foreach corner,ss tt ff,$(REV_B)/$(1)/$(1).$(corner).lib)
endef

$(foreach partition,$(FLOW_PARTITIONS),$(eval $(call eco_partition_views,$(partition))))

# Revision B of every level: the partitions' layouts and views, then the top's
.PHONY: eco-layouts
eco-layouts: gds-hje_lane-b gds-hje_join-b views-hje_lane-b views-hje_join-b gds-hje_top-b

# Sign-off of revision B as for revision A: the partitions side by side, then the top, then the
# scan shift through B's chains
.PHONY: signoff-b $(foreach level,$(FLOW_LEVELS),signoff-$(level)-b)
signoff-b:
	$(MAKE) -j 2 eco-layouts
	status=0; \
	$(MAKE) -j 2 -k signoff-hje_lane-b signoff-hje_join-b || status=1; \
	$(MAKE) signoff-hje_top-b || status=1; \
	$(MAKE) -k scan-shift-b || status=1; \
	exit $$status

$(foreach level,$(FLOW_LEVELS),signoff-$(level)-b): signoff-%-b:
	$(SIGNOFF) run signoff/$*_b.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$*-b
