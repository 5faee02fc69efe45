# Revision B: revision A's sources with the functional changes of eco/ applied to a copy.
# Included by the top Makefile. Revision A's files are never patched in place, so that make
# still rebuilds revision A's database from them.

REV_B ?= build/rev_b
REV_B_FOLDERS := rtl tb model macros

# Patches in the order they are applied
# Each is made against revision A and they apply in either order. A patch in eco/ that this
# list leaves out stops the target, so that none is skipped unseen.
ECO_ORDER := scatter_lane null_key
ECO_PATCHES := $(foreach name,$(ECO_ORDER),$(wildcard eco/$(name).patch))
ECO_UNLISTED := $(filter-out $(ECO_PATCHES),$(wildcard eco/*.patch))
REV_B_SOURCES := $(shell find $(REV_B_FOLDERS) -type f)

.PHONY: rev-b eco-force
rev-b: $(REV_B)/patched

# The list of patches is rewritten only when it changes, so that a patch taken out of eco/
# rebuilds the copy too.
$(REV_B).patches: eco-force
	@mkdir -p $(dir $@)
	@printf '%s\n' $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Sources of the copy, by content
$(REV_B).sources.sha256: eco-force
	@mkdir -p $(dir $@)
	@$(call flow_stamp_write,$@,$(ECO_PATCHES) $(REV_B_SOURCES) eco/eco.mk,the patched copy)

# The copy is built beside the old one and reaches it only when every patch applied.
# Fuzz is 0, so a hunk whose context has moved fails rather than landing in the wrong place.
# Only the files whose content changed are written into the copy, and the rest of the folder
# stays. Replacing the whole folder removed the stamps that other jobs of a parallel make had
# written meanwhile, so the change stages reran at the next make.
$(REV_B)/patched: $(REV_B).patches $(REV_B).sources.sha256
	@if [ -n "$(ECO_UNLISTED)" ]; then echo "rev-b: $(ECO_UNLISTED) not in ECO_ORDER"; exit 1; fi
	rm -rf $(REV_B).new
	mkdir -p $(REV_B).new
	cp -R $(REV_B_FOLDERS) $(REV_B).new/
	@for patch in $(ECO_PATCHES); do \
	  echo "rev-b: applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d $(REV_B).new < $$patch \
	    || { echo "rev-b: $$patch does not apply to revision A"; exit 1; }; \
	done
	printf '%s\n' $(ECO_PATCHES) > $(REV_B).new/patched
	@mkdir -p $(REV_B)
	for folder in $(REV_B_FOLDERS); do rsync -rc --delete $(REV_B).new/$$folder/ $(REV_B)/$$folder/ || exit 1; done
	cp $(REV_B).new/patched $@
	rm -rf $(REV_B).new
