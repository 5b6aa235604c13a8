# RELEASE 1.1
# Release 1.1 is an ECO of release 1.0's routed databases. The patch is applied
# to a copy of the tree, whose own build folder holds the ECO levels, so that
# the released RTL, bench and databases stay as they are.
ifeq ($(wildcard .patched),)
ECO_TREE := build/eco/tree
ECO_PATCH := eco/release_1_1.patch
ECO_SOURCES := Makefile design.json $(sort $(shell find designs rtl tb constraints flow scripts tools tests eco -type f))
ECO_LEVEL = $(MAKE) --no-print-directory -C $(ECO_TREE) -f flow/eco_level.mk RELEASE=$(CURDIR)

$(eval $(call content_stamp,build/eco/stamps/tree,$(ECO_SOURCES)))

# A patch that no longer applies fails here.
$(ECO_TREE)/.patched: build/eco/stamps/tree
	@mkdir -p $(ECO_TREE)
	@echo "eco: patched tree in $(ECO_TREE)"
	@rsync -a --delete --exclude /build --exclude /.git --exclude /.patched ./ $(ECO_TREE)/
	@patch -d $(ECO_TREE) -p1 --fuzz=0 --forward --no-backup-if-mismatch < $(ECO_PATCH)
	@touch $@

.PHONY: eco-tree eco-slice eco-top eco eco-checks
eco-tree: $(ECO_TREE)/.patched

eco-slice: $(ECO_TREE)/.patched build/mgb_slice/final.def build/mgb_slice/final.gds
	$(ECO_LEVEL) slice

eco-top: eco-slice build/hollow_mgb/final.def build/hollow_mgb/final.gds
	$(ECO_LEVEL) top

eco: eco-top

# The own checks of the ECO levels run in the patched tree, on its layouts.
eco-checks: eco-top
	$(MAKE) --no-print-directory -C $(ECO_TREE) checks CHECK_STAGE=final

# HAND-OFF VIEWS
# The ECO levels' views come from the patched tree, with its bench's
# power-virus activity and the ECO levels' sign-off runs.
.PHONY: views-eco
views-eco: eco-top
	$(MAKE) --no-print-directory -C $(ECO_TREE) activity
	$(MAKE) --no-print-directory -C $(ECO_TREE) views \
	  VIEWS_SIGNOFF_mgb_slice=$(CURDIR)/build/signoff/mgb_slice_eco \
	  VIEWS_SIGNOFF_hollow_mgb=$(CURDIR)/build/signoff/hollow_mgb_eco VIEWS_NAMED_AS=$(ECO_TREE)/
	@rm -rf build/views/release_1_1
	@mkdir -p build/views
	cp -r $(ECO_TREE)/build/views build/views/release_1_1
	@echo "views: release 1.1 in build/views/release_1_1"

views: views-eco

# The ECO slice's layout picture.
.PHONY: picture-eco
picture-eco: eco-slice
	@mkdir -p doc/images
	cd $(ECO_TREE) && LEVEL=mgb_slice PICTURE=$(CURDIR)/doc/images/mgb_slice_eco.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > build/mgb_slice/reports/picture.log 2>&1 \
	  || { tail -20 build/mgb_slice/reports/picture.log; exit 1; }
endif
