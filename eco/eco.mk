ECO_NAME := b0_revision_id
ECO_LEVEL := cru_b0_eco
ECO_DIR := build/eco/$(ECO_NAME)
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCH := eco/$(ECO_NAME)/revision_id.patch

# ID as the frozen RTL and the patched copy give it
ECO_ID_FROZEN := 43525501
ECO_ID_PATCHED := 43525502

# the copy holds what the top's design description and bench name, the files
# that the patch changes, and the unit register bench's makefile
patched_files = $(shell awk '/^\+\+\+ b\// { print substr($$2, 3) }' $(1))
ECO_FILES := $(sort $(shell python3 eco/design_copy.py design.json) $(call patched_files,$(ECO_PATCH)) \
  tests/unit/top/Makefile tests/unit/top/lint.vlt)

.PHONY: eco-source eco-unit-registers test-eco-source

eco-source: $(ECO_SOURCE)/design.json

# copy_patched DIR,PATCH: a fresh copy of the sources in DIR with the patch
# applied; the patch is tried first, so that one that does not apply exactly
# (no fuzz, no rejected or reversed hunk) leaves no copy behind
copy_patched = rm -rf $(1) && mkdir -p $(1) && cp --parents $(ECO_FILES) $(1)/ && \
  { patch -d $(1) -p1 -F0 -N --dry-run < $(2) > $(1).patch.log 2>&1 \
    && patch -d $(1) -p1 -F0 -N --no-backup-if-mismatch < $(2) >> $(1).patch.log 2>&1; \
    status=$$?; cat $(1).patch.log; \
    if [ $$status -ne 0 ]; then echo "$(2) does not apply to the sources"; rm -rf $(1); exit 1; fi; }

# The copy is made again when the content of a source or of the patch
# changes, and not when only its date does.
$(ECO_DIR)/src.sums: $(ECO_PATCH) eco/design_copy.py design.json $(ECO_FILES) FORCE
	@$(call update_sums,$(filter-out FORCE,$^))

# The description is written last, and only when every file that it names is
# in the copy, so that it stands for a whole copy.
$(ECO_SOURCE)/design.json: $(ECO_DIR)/src.sums
	rm -f $@
	$(call copy_patched,$(ECO_SOURCE),$(ECO_PATCH))
	python3 eco/design_copy.py design.json --prefix $(ECO_SOURCE) > $@.new
	python3 eco/design_copy.py $@.new > /dev/null
	mv $@.new $@

# The unit register bench of the copy, in the copy's own folder, expects the
# patched ID.
eco-unit-registers: $(ECO_SOURCE)/design.json
	$(MAKE) -C $(ECO_SOURCE)/tests/unit/top registers BUILD=$(abspath $(ECO_DIR))/unit_registers

# The copy must not be made from a patch whose context no longer matches the
# sources, here the patch with its line of the ID register's address changed.
test-eco-source: $(ECO_PATCH) $(ECO_FILES)
	mkdir -p $(ECO_DIR)/cases
	sed "s/ ID = 10'h03F;/ ID = 10'h03E;/" $(ECO_PATCH) > $(ECO_DIR)/cases/stale.patch
	! cmp -s $(ECO_PATCH) $(ECO_DIR)/cases/stale.patch
	if ( $(call copy_patched,$(ECO_DIR)/cases/stale,$(ECO_DIR)/cases/stale.patch) ) > $(ECO_DIR)/cases/stale.log 2>&1; then \
	  echo "the copy was made from a stale patch"; exit 1; fi
	cat $(ECO_DIR)/cases/stale.log
	grep -q 'does not apply to the sources' $(ECO_DIR)/cases/stale.log
	test ! -e $(ECO_DIR)/cases/stale
	echo "the copy was refused for the stale patch, as it must be"
