# Sign-off checks of the project's own

.PHONY: checks check-clocks flat-timing check-vt check-overflow check-latency check-liberty check-liberty-bad check-liberty-shift-bad \
  check-handoff-sdc check-handoff-sdc-bad pin-report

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

# Global-route overflow: the full route's report in the stage's log, and the report of the reroute after its repair
check-overflow:
	@python3 scripts/check_overflow.py $(ORFS_LOGS)/5_1_grt.log --level $(LEVEL) --since $(ORFS_RESULTS)/4_cts.odb \
	  --report $(ORFS_REPORTS)/congestion_post_repair.rpt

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

# Hand-off views of the tile, and of the block too when the checks run at the top
VIEW_LEVELS ?= $(TILE) $(filter-out $(TILE),$(LEVEL))
VIEW_DIR ?= $(HANDOFF_OUT)

# Liberty of each level at each corner and mode against the level as routed: its ports and clock insertion timed in the
# layout, then through the view. The functional view is named without its mode.
liberty_name = $(if $(filter-out func,$(2)),$(2)_)$(1)
liberty_view = $(VIEW_DIR)/$(1)/$(1)_$(call liberty_name,$(2),$(3)).lib
liberty_libs = $(foreach vt,LVT RVT SLVT,$(filter-out %250407.lib.gz,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(2)_nldm_2*.lib*))) \
  $(foreach macro,$(MACROS_$(1)),$(LIB_DIR)/$(macro).lib)
liberty_results = $(HANDOFF_SRC)/$(1)/orfs/results/asap7/$(1)/base
liberty_layout = $(if $(BLOCKS_$(1)),\
  CHECK_TOP=$(1) CHECK_NETLISTS="$(call liberty_results,$(1))/6_final.v $(foreach block,$(BLOCKS_$(1)),$(call liberty_results,$(block))/6_final.v)" \
    CHECK_BLOCK_SPEF="$(foreach block,$(BLOCKS_$(1)),$(block) $(call liberty_results,$(block))/6_final.spef)",\
  CHECK_TOP=$(1) CHECK_DEF=$(HANDOFF_SRC)/$(1)/final/$(1).def \
    CHECK_LEFS="$(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)") \
  CHECK_SPEF=$(call liberty_results,$(1))/6_final.spef

# One step of the check: $(1) level, $(2) corner, $(3) step, $(4) inputs, $(5) mode. It shows the script's own lines.
define liberty_session
{ mkdir -p $(CHECKS_OUT)/logs; \
  CHECK_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_MODE=$(5) CHECK_STEP=$(3) CHECK_OUT=$(CHECKS_OUT) CHECK_ARC_LIMIT=$(ARC_LIMIT) \
  CHECK_SDC=$(CONSTRAINTS)/$(1)_$(5).sdc $(4) \
  $(PNR_TOOL) -no_init -threads $(THREADS) -exit scripts/check_liberty.tcl > $(CHECKS_OUT)/logs/check_liberty_$(1)_$(5)_$(3)_$(2).log 2>&1; \
  status=$$?; \
  grep -E "^(ok |FAIL|[a-z_]+: |Error|\[ERROR)" $(CHECKS_OUT)/logs/check_liberty_$(1)_$(5)_$(3)_$(2).log; \
  test $$status -eq 0; }
endef

# Both steps at one corner and mode, on a view that must be as new as the layout it was written from:
# $(1) level, $(2) corner, $(3) view, $(4) mode
define liberty_check
{ test -f $(3) || { echo "FAIL  $(1)/liberty_arcs/$(call liberty_name,$(2),$(4))/view  cannot read $(3) (make handoff writes it)"; false; }; } && \
{ test ! $(3) -ot $(HANDOFF_SRC)/$(1)/final/$(1).def || { echo "FAIL  $(1)/liberty_arcs/$(call liberty_name,$(2),$(4))/view  $(3) is older than the layout"; false; }; } && \
start=$$SECONDS && \
$(call liberty_session,$(1),$(2),layout,CHECK_LIBS="$(call liberty_libs,$(1),$(2))" $(call liberty_layout,$(1)),$(4)) && \
$(call liberty_session,$(1),$(2),view,CHECK_TOP=$(1)_view CHECK_NETLISTS=$(CHECKS_OUT)/$(1)_view.v \
  CHECK_LIBS="$(call liberty_libs,$(1),$(2)) $(3)",$(4)) && \
echo "liberty_arcs: $(1) $(4) $(2) checked in $$((SECONDS - start)) s"
endef

check-liberty:
	@failed=0; \
	$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	  $(call liberty_check,$(level),$(corner),$(call liberty_view,$(level),$(corner),$(mode)),$(mode)) || failed=1;))) \
	exit $$failed

# The same check on a copy of the tile's SS view with one setup arc moved by 25 ps, which it must fail
LIBERTY_BAD := $(CHECKS_OUT)/liberty_bad/$(TILE)_SS.lib
check-liberty-bad: override CHECKS_OUT := $(CHECKS_OUT)/liberty_bad
check-liberty-bad:
	@mkdir -p $(dir $(LIBERTY_BAD))
	@python3 scripts/handoff_shift_arc.py $(call liberty_view,$(TILE),SS) --pin first_slot --arc setup_rising \
	  --by 25 -o $(LIBERTY_BAD)
	@$(call liberty_check,$(TILE),SS,$(LIBERTY_BAD),func)

# The same on a copy of the tile's shift view at SS with the setup of a scan input moved by 25 ps
LIBERTY_SHIFT_BAD := $(CHECKS_OUT)/liberty_shift_bad/$(TILE)_shift_SS.lib
check-liberty-shift-bad: override CHECKS_OUT := $(CHECKS_OUT)/liberty_shift_bad
check-liberty-shift-bad:
	@mkdir -p $(dir $(LIBERTY_SHIFT_BAD))
	@python3 scripts/handoff_shift_arc.py $(call liberty_view,$(TILE),SS,shift) --pin 'scan_in[0]' --arc setup_rising \
	  --by 25 -o $(LIBERTY_SHIFT_BAD)
	@$(call liberty_check,$(TILE),SS,$(LIBERTY_SHIFT_BAD),shift)

# The hand-off's stand-alone constraints timed in a plain timer with the hand-off's files alone, at SS and FF in each mode,
# against the flow's final timing of the same layout, port group by port group
PLAIN_TIMER := sta
HANDOFF_SDC_CORNERS := SS FF
handoff_sdc_file = $(VIEW_DIR)/$(1)/$(1)_$(2)_$(3).sdc
define handoff_sdc_session
{ mkdir -p $(CHECKS_OUT)/logs; \
  CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC=$(4) CHECK_OUT=$(CHECKS_OUT)/$(1)_$(2)_$(3)_handoff_slacks.tsv \
  CHECK_LIBS="$(call handoff_libs,$(1),$(3)) $(foreach block,$(BLOCKS_$(1)),$(VIEW_DIR)/$(block)/$(block)_$(if $(filter shift,$(2)),shift_)$(3).lib)" \
  CHECK_NETLISTS=$(VIEW_DIR)/$(1)/$(1).v CHECK_SPEF=$(VIEW_DIR)/$(1)/$(1)_$(3).spef \
  $(PLAIN_TIMER) -no_init -exit scripts/handoff_sdc_check.tcl > $(CHECKS_OUT)/logs/handoff_sdc_$(1)_$(2)_$(3).log 2>&1; \
  status=$$?; \
  grep -E "^(FAIL|Error|sdc_check: )" $(CHECKS_OUT)/logs/handoff_sdc_$(1)_$(2)_$(3).log; \
  test $$status -eq 0; }
endef
define handoff_sdc_compare
python3 scripts/handoff_sdc_compare.py \
  --flow $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)_$(mode)_flow_slacks.tsv) \
  --flow-no-crpr $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)_$(mode)_flow_slacks_no_crpr.tsv) \
  --handoff $(2) -o $(CHECKS_OUT)/$(1)_handoff_sdc.tsv
endef

check-handoff-sdc:
	@rm -f $(CHECKS_OUT)/$(LEVEL)_*_handoff_slacks.tsv
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	  $(call handoff_sdc_session,$(LEVEL),$(mode),$(corner),$(call handoff_sdc_file,$(LEVEL),$(mode),$(corner))) || true;))
	@$(call handoff_sdc_compare,$(LEVEL),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	  $(CHECKS_OUT)/$(LEVEL)_$(mode)_$(corner)_handoff_slacks.tsv)))

# The same on the tile's functional constraints at SS with the north inputs' budget 10 ps later, which it must fail
HANDOFF_SDC_BAD := $(CHECKS_OUT)/handoff_sdc_bad/$(TILE)_func_SS.sdc
check-handoff-sdc-bad: override CHECKS_OUT := $(CHECKS_OUT)/handoff_sdc_bad
check-handoff-sdc-bad:
	@mkdir -p $(CHECKS_OUT)
	@sed 's/-max \[expr {250 + /-max [expr {260 + /' $(call handoff_sdc_file,$(TILE),func,SS) > $(HANDOFF_SDC_BAD)
	@diff $(call handoff_sdc_file,$(TILE),func,SS) $(HANDOFF_SDC_BAD) || true
	@$(call handoff_sdc_session,$(TILE),func,SS,$(HANDOFF_SDC_BAD))
	@$(call handoff_sdc_compare,$(TILE),$(CHECKS_OUT)/$(TILE)_func_SS_handoff_slacks.tsv)

# East and west partners in the tile's abstract, and the block's pins by edge and slot when the checks run at the top
pin-report:
	@python3 scripts/pin_report.py $(VIEW_DIR)/$(TILE)/$(TILE).lef --macro $(TILE) --layer $(PAIR_LAYER)
	$(if $(filter rxeq,$(VIEW_LEVELS)),@python3 scripts/pin_report.py $(VIEW_DIR)/rxeq/rxeq.lef --macro rxeq --sides)

# Every check of the level, going on after a failure. Each item is named LEVEL/check/item, without a colon,
# so that a miss can stand in the pending list as a row of the project's own. The latency runs from the top's
# delay buffer through the tile to the top's soft-value port, so it is checked with the top, whose netlist
# the tile's part of a clean make signoff has not yet built.
LEVEL_CHECKS := check-clocks flat-timing check-vt check-overflow $(if $(filter rxeq,$(LEVEL)),check-latency) check-liberty \
  check-handoff-sdc pin-report

checks:
	@$(if $(filter rxeq,$(LEVEL)),,echo "checks: check-latency is checked with the top, not at $(LEVEL)";) \
	passed=0; failed=0; \
	for check in $(LEVEL_CHECKS); do \
	  echo "checks: $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
