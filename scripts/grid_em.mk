# Branch currents of the top's grid for the hand electromigration check: our own drop analysis
# (the one make top-ir runs) with its branch currents written out, then the largest current per
# strap width and per via cut from it and from the sign-off command's own drop run. Figures only,
# since the kit gives no current-density limit to judge them by. Not part of make checks.
GRID_EM_WORK ?= $(CHECKS_WORK)/grid_em
GRID_EM_DEF ?= $(CHECKS_BUILD)/hje_top/6_final.def
GRID_EM_COMMAND ?= $(CHECKS_SIGNOFF)/hje_top/ir

.PHONY: grid-em
grid-em:
	$(call top_ir_run,$(GRID_EM_DEF),$(CHECKS_SIGNOFF)/hje_top/power/instances.tsv,signoff/hje_top.limits.toml,\
	  $(call top_ir_partition,hje_lane) $(call top_ir_partition,hje_join) --top-lef $(filter $(FLOW_KIT_LEF)/%,$(hje_top_MACRO_LEFS)),\
	  $(GRID_EM_WORK)) --openroad scripts/openroad_em.sh
	python3 scripts/grid_em.py --def $(GRID_EM_DEF) \
	  $(foreach partition,$(FLOW_PARTITIONS),--partition $(partition)=$(CHECKS_BUILD)/$(partition)/$(partition).lef) \
	  --currents own=$(GRID_EM_WORK) --currents command=$(GRID_EM_COMMAND) --out $(GRID_EM_WORK)/em.json \
	  > $(GRID_EM_WORK)/em.txt
	@cat $(GRID_EM_WORK)/em.txt
