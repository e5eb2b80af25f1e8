# COMPACT DERIVATIVE
# Release 3.0 is release 2.1's function, pins and memories on a smaller outline, laid out anew.
# Its RTL is the base's with ECO 1's patches applied to a copy in its own folder, and every stage
# runs with VARIANT = compact (flow/compact/config.mk). Release 2.1's inputs stay as they are.
COMPACT_MAKE = $(MAKE) --no-print-directory VARIANT=compact

.PHONY: compact compact-place compact-route signoff-compact views-compact

ifeq ($(VARIANT),compact)
BASE_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
COMPACT_PATCHES = $(sort $(wildcard eco/eco1/*.patch))

$(eval $(call stamp,rtl,design.json $(BASE_RTL_FILES) $(COMPACT_PATCHES),))
$(BUILD)/design.json: $(BUILD)/stamps/rtl
	rm -rf $(BUILD)/rtl
	mkdir -p $(BUILD)/rtl
	cp $(BASE_RTL_FILES) $(BUILD)/rtl/
	cd $(BUILD) && for patch in $(abspath $(COMPACT_PATCHES)); do patch -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = ["$(BUILD)/" + path for path in design["files"]]; json.dump(design, sys.stdout, indent=2)' > $@
else
compact-place:
	$(COMPACT_MAKE) place

compact-route:
	$(COMPACT_MAKE) route

compact:
	$(COMPACT_MAKE) final gds

signoff-compact:
	$(COMPACT_MAKE) final gds
	$(COMPACT_MAKE) signoff

views-compact:
	$(COMPACT_MAKE) views
endif
