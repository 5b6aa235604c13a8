# RELEASE 2.1
# Release 2.1 is a metal-only ECO of release 2.0's routed layouts. The patch
# holds the RTL and bench changes and is applied to a copy of the tree, whose
# own build folder holds the ECO levels, so that this tree still builds
# release 2.0 exactly.
ifeq ($(wildcard .patched),)
ECO_TREE := build/eco/tree
ECO_PATCH := eco/release_2_1.patch
ECO_SOURCES := Makefile design.json $(sort $(shell find designs rtl tb constraints flow scripts tools tests eco signoff -type f))
ECO_LEVEL = $(MAKE) --no-print-directory -C $(ECO_TREE) -f flow/eco_level.mk RELEASE=$(CURDIR)

$(eval $(call content_stamp,build/eco/stamps/tree,$(ECO_SOURCES)))

# A patch that no longer applies fails here.
$(ECO_TREE)/.patched: build/eco/stamps/tree
	@mkdir -p $(ECO_TREE)
	@echo "eco: patched tree in $(ECO_TREE)"
	@rsync -a --delete --exclude /build --exclude /.git --exclude /.patched ./ $(ECO_TREE)/
	@patch -d $(ECO_TREE) -p1 --fuzz=0 --forward --no-backup-if-mismatch < $(ECO_PATCH)
	@touch $@

# BASE LAYERS
# Each level's rebuilt release 2.0 must have the committed base layers before
# any edit: a difference stops the ECO. Sign-off's rebuilt check compares the
# same files.
define base_layers_rules
$(eval $(call content_stamp,build/$1/stamps/base_layers,build/$1/final.def scripts/base_layers.py))

build/$1/base_layers.txt: build/$1/stamps/base_layers
	@python3 scripts/base_layers.py build/$1/final.def --level $1 --out $$@

.PHONY: base-layers-$1
base-layers-$1: build/$1/base_layers.txt
	@diff eco/$1.base_layers.txt build/$1/base_layers.txt \
	  || { echo "FAIL: the rebuilt release 2.0 $1 differs from its committed base layers"; exit 1; }
	@echo "base layers $1: as committed"
endef

$(foreach level,mgb_slice hollow_mgb,$(eval $(call base_layers_rules,$(level))))

.PHONY: eco-tree eco-slice eco-top eco eco-checks
eco-tree: $(ECO_TREE)/.patched

eco-slice: $(ECO_TREE)/.patched build/mgb_slice/final.def build/mgb_slice/final.gds base-layers-mgb_slice
	$(ECO_LEVEL) slice

eco-top: eco-slice build/hollow_mgb/final.def build/hollow_mgb/final.gds base-layers-hollow_mgb
	$(ECO_LEVEL) top

eco: eco-top

# The own checks of the ECO levels run in the patched tree, on its layouts,
# and so do the failing cases of the count and of the spare items.
eco-checks: eco-top
	$(MAKE) --no-print-directory -C $(ECO_TREE) checks CHECK_STAGE=final
	$(ECO_LEVEL) cases

# HAND-OFF VIEWS
# Release 2.1's views come from the patched tree, with its bench's power-virus
# activity and the ECO levels' sign-off runs.
.PHONY: views
views: eco-top
	$(MAKE) --no-print-directory -C $(ECO_TREE) activity
	$(MAKE) --no-print-directory -C $(ECO_TREE) views \
	  VIEWS_SIGNOFF_mgb_slice=$(CURDIR)/build/signoff/mgb_slice_eco \
	  VIEWS_SIGNOFF_hollow_mgb=$(CURDIR)/build/signoff/hollow_mgb_eco VIEWS_NAMED_AS=$(ECO_TREE)/
	@rm -rf build/views/release_2_1
	@mkdir -p build/views
	cp -r $(ECO_TREE)/build/views build/views/release_2_1
	@echo "views: release 2.1 in build/views/release_2_1"

# The ECO levels' layout pictures, with the used spare cells marked.
.PHONY: picture-eco
picture-eco: eco-top
	@mkdir -p doc/images
	@for level in mgb_slice hollow_mgb; do \
	  (cd $(ECO_TREE) && LEVEL=$$level PICTURE=$(CURDIR)/doc/images/$${level}_eco.png \
	    MARK=build/$$level/eco_spares.txt QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > build/$$level/reports/picture.log 2>&1) \
	    || { tail -20 $(ECO_TREE)/build/$$level/reports/picture.log; exit 1; }; \
	done
endif
