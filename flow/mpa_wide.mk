# TOP mpa_wide
# The wide outline is the same top module built by the L's stages in a folder of its own,
# from its own floorplan and bump plan, around the same partition views.
WIDE_BUILD ?= build/mpa_wide
WIDE_DIE := 502.848 185.22
wide_make = $(MAKE) --no-print-directory TOP_BUILD=$(WIDE_BUILD) TOP_FLOORPLAN=flow/mpa_wide/floorplan.tcl \
  TOP_BUMP_OPTIONS="--die $(WIDE_DIE) --rectangle" TOP_BUMPS_COMMITTED=signoff/mpa_wide.bumps.toml \
  TOP_README_IMAGE=doc/images/mpa_wide.png TOP_SIGNOFF_CONFIG=signoff/mpa_wide.toml TOP_SETTINGS=flow/mpa_wide/settings.tcl

# Every top-NAME target of the L has a wide-NAME twin.
.PHONY: wide
wide: wide-place wide-picture
wide-%: FORCE
	$(wide_make) top-$*
