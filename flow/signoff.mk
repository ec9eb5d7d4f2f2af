# Sign-off of both levels

SIGNOFF_OUT := build/signoff

.PHONY: signoff signoff-tile signoff-top

# Rebuild the tile to GDS and views, then judge it and run the project's own checks, each of them even after
# another has failed
signoff-tile:
	@$(MAKE) --no-print-directory LEVEL=rxeq_tile final views
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/rxeq_tile.toml -j $(THREADS) --out $(SIGNOFF_OUT)/rxeq_tile
	@$(MAKE) --no-print-directory HANDOFF_LEVELS=rxeq_tile handoff
	@$(MAKE) --no-print-directory --keep-going LEVEL=rxeq_tile SIGNOFF_OUT_rxeq_tile=$(SIGNOFF_OUT)/rxeq_tile \
	  checks scan-shift reset-x-tile

# Rebuild the top to GDS on the tile's views, then judge it and run the project's own checks
signoff-top: signoff-tile
	@$(MAKE) --no-print-directory LEVEL=rxeq final
	signoff run signoff/rxeq.toml -j $(THREADS) --out $(SIGNOFF_OUT)/rxeq
	@$(MAKE) --no-print-directory handoff
	@$(MAKE) --no-print-directory --keep-going LEVEL=rxeq SIGNOFF_OUT_rxeq=$(SIGNOFF_OUT)/rxeq \
	  SIGNOFF_OUT_rxeq_tile=$(SIGNOFF_OUT)/rxeq_tile checks scan-shift reset-x-top reset-x

# Both levels, one whole sign-off run at a time
signoff: signoff-top
