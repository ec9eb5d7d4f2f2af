# Sign-off checks of the project's own

.PHONY: checks check-clocks flat-timing check-vt check-latency check-liberty pin-report

CHECKS_OUT ?= $(BUILD)/checks
CONSTRAINTS ?= constraints
CHECK_CORNERS := SS TT FF
CHECK_MODES := func shift
TILE := rxeq_tile
TAPS_SUFFIX := $(if $(TAPS),_taps$(TAPS))

# Limits from the plan
CLOCK_INSERTION_rxeq_tile := 350
CLOCK_SKEW_rxeq_tile := 80
CLOCK_INSERTION_rxeq := 595
CLOCK_SKEW_rxeq := 100
SLVT_LIMIT := 25
LATENCY_LIMIT := 15
ARC_LIMIT := 10
PAIR_LAYER := M4

# Final layout of a level from the back end. SIGNOFF_OUT_<level> takes the netlist and parasitics of a sign-off run instead.
level_results = build/$(1)$(TAPS_SUFFIX)/orfs/results/asap7/$(1)/base
level_def = build/$(1)$(TAPS_SUFFIX)/final/$(1).def
level_netlist = $(if $(SIGNOFF_OUT_$(1)),$(SIGNOFF_OUT_$(1))/layout/final.v,$(call level_results,$(1))/6_final.v)
level_spef = $(if $(SIGNOFF_OUT_$(1)),$(SIGNOFF_OUT_$(1))/parasitics/$(2).spef,$(call level_results,$(1))/6_final.spef)

# Libraries of one corner, every flavor, macros last since the first file sets the time unit
corner_libs = $(foreach vt,LVT RVT SLVT,$(filter-out %250407.lib.gz,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
CHECK_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# A level read alone from its DEF, or linked flat from its netlist and its blocks' netlists, each with the corner's parasitics
def_inputs = CHECK_TOP=$(LEVEL) CHECK_DEF=$(call level_def,$(LEVEL)) CHECK_LEFS="$(CHECK_LEFS)" CHECK_SPEF=$(call level_spef,$(LEVEL),$(1))
flat_inputs = CHECK_TOP=$(LEVEL) \
  CHECK_NETLISTS="$(call level_netlist,$(LEVEL)) $(foreach block,$(BLOCKS),$(call level_netlist,$(block)))" \
  CHECK_SPEF=$(call level_spef,$(LEVEL),$(1)) \
  CHECK_BLOCK_SPEF="$(foreach block,$(BLOCKS),$(block) $(call level_spef,$(block),$(1)))"

# One timing session: $(1) script, $(2) corner, $(3) mode, $(4) inputs and settings. It shows the script's own lines.
# SIGNOFF_MODE is set because the functional constraints hold scan_en at 0 only under it, as sign-off does.
define timing_session
{ mkdir -p $(CHECKS_OUT)/logs; \
  SIGNOFF_MODE=$(3) CHECK_LEVEL=$(LEVEL) CHECK_CORNER=$(2) CHECK_MODE=$(3) CHECK_OUT=$(CHECKS_OUT) \
  CHECK_LIBS="$(call corner_libs,$(2))" CHECK_SDC=$(CONSTRAINTS)/$(LEVEL)_$(3).sdc CHECK_MACROS="$(MACROS)" $(4) \
  $(PNR_TOOL) -no_init -threads $(THREADS) -exit $(1) > $(CHECKS_OUT)/logs/$(basename $(notdir $(1)))_$(3)_$(2).log 2>&1; \
  status=$$?; \
  grep -E "^(ok |FAIL|[a-z_]+: |Error|\[ERROR)" $(CHECKS_OUT)/logs/$(basename $(notdir $(1)))_$(3)_$(2).log; \
  test $$status -eq 0; }
endef

# Insertion and skew at every corner and mode, flat across the blocks at the top
check-clocks:
	@failed=0; \
	$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),\
	  $(call timing_session,scripts/check_clocks.tcl,$(corner),$(mode),\
	    $(if $(BLOCKS),$(call flat_inputs,$(corner)),$(call def_inputs,$(corner))) CHECK_CLOCK=clk \
	    CHECK_INSERTION=$(CLOCK_INSERTION_$(LEVEL)) CHECK_SKEW=$(CLOCK_SKEW_$(LEVEL))) || failed=1;)) \
	exit $$failed

# Setup and hold on the final netlists, one corner and mode a session
flat-timing:
	@failed=0; \
	$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),\
	  $(call timing_session,scripts/flat_timing.tcl,$(corner),$(mode),$(call flat_inputs,$(corner))) || failed=1;)) \
	exit $$failed

# SLVT share of the level's cells
check-vt:
	@python3 scripts/check_vt.py $(call level_def,$(LEVEL)) --level $(LEVEL) --limit $(SLVT_LIMIT)

# Stages from the delay buffer's read address to the soft-value port, in the netlists of both levels
SYNTH_NETLIST_rxeq ?= build/rxeq$(TAPS_SUFFIX)/synth/rxeq.v
SYNTH_NETLIST_rxeq_tile ?= build/rxeq_tile$(TAPS_SUFFIX)/synth/rxeq_tile.v
LATENCY_JSON := $(foreach level,rxeq rxeq_tile,$(CHECKS_OUT)/latency/$(level).json)

$(CHECKS_OUT)/latency/%.json: FORCE
	@mkdir -p $(dir $@)
	@test -f $(SYNTH_NETLIST_$*) || { echo "FAIL  cannot read $(SYNTH_NETLIST_$*)"; exit 1; }
	$(call netlist_json,$(SYNTH_NETLIST_$*),$*,$@,$(foreach macro,$(MACROS_rxeq),$(LIB_DIR)/$(macro).lib))

check-latency: $(LATENCY_JSON) $(PACKAGE)
	@python3 scripts/check_latency.py $(LATENCY_JSON) --top rxeq --block $(TILE) --package $(PACKAGE) --limit $(LATENCY_LIMIT)

# Tile view at each corner against the routed tile: its ports timed in the layout, then through the view
VIEW_SS := slow
VIEW_TT := typical
VIEW_FF := fast
TILE_VIEWS_DIR := build/$(TILE)$(TAPS_SUFFIX)/views
check-liberty: override LEVEL := $(TILE)
check-liberty: MACROS :=
check-liberty: BLOCKS :=
check-liberty:
	@failed=0; \
	$(foreach corner,$(CHECK_CORNERS),\
	  $(call timing_session,scripts/check_liberty.tcl,$(corner),layout,CHECK_STEP=layout $(call def_inputs,$(corner)) \
	    CHECK_SDC=$(CONSTRAINTS)/$(TILE)_func.sdc) && \
	  $(call timing_session,scripts/check_liberty.tcl,$(corner),view,CHECK_STEP=view CHECK_TOP=$(TILE)_view \
	    CHECK_NETLISTS=$(CHECKS_OUT)/$(TILE)_view.v CHECK_SDC=$(CONSTRAINTS)/$(TILE)_func.sdc \
	    CHECK_LIBS="$(call corner_libs,$(corner)) $(TILE_VIEWS_DIR)/$(TILE)_$(VIEW_$(corner)).lib" CHECK_ARC_LIMIT=$(ARC_LIMIT)) \
	  || failed=1;) \
	exit $$failed

# East and west partners in the tile's abstract
pin-report:
	@python3 scripts/pin_report.py $(TILE_VIEWS_DIR)/$(TILE).lef --macro $(TILE) --layer $(PAIR_LAYER)

# Every check of the level, going on after a failure. Each item is named LEVEL/check/item, without a colon,
# so that a miss can stand in the pending list as a row of the project's own.
checks:
	@passed=0; failed=0; \
	for check in check-clocks flat-timing check-vt check-latency check-liberty pin-report; do \
	  echo "checks: $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
