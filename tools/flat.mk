# Flat timing of the top with the slice netlists in place, run by laypnr

# The rules read the kit's settings from flow/platform.mk, which exports them. They run in a make of their own,
# so that those settings stay out of the environment of every other rule.
.PHONY: flat-timing
flat-timing:
	$(MAKE) -f tools/flat_timing.mk PNR="$(PNR)" THREADS=$(THREADS) flat-timing
