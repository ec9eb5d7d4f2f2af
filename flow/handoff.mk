# Hand-off views of both levels

.PHONY: handoff handoff-lef-check-bad

# Final databases of each level, and where the views go. HANDOFF_SRC may name a copy of the build folder.
HANDOFF_SRC ?= build
HANDOFF_OUT := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_LEVELS ?= rxeq_tile rxeq
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Layers that hold only the supply grid, given as pins in the level's abstract
HANDOFF_SUPPLY_LAYERS_rxeq := M8 M9

handoff_results = $(HANDOFF_SRC)/$(1)/orfs/results/asap7/$(1)/base
handoff_inputs = $(HANDOFF_SRC)/$(1)/final/$(1).def $(HANDOFF_SRC)/$(1)/final/$(1).gds \
  $(call handoff_results,$(1))/6_final.v $(call handoff_results,$(1))/6_final.spef $(call handoff_results,$(1))/6_final.odb \
  $(foreach mode,$(HANDOFF_MODES),$(CONSTRAINTS)/$(1)_$(mode).sdc)

# Libraries of one corner, macros last, and the abstracts that a level's DEF needs
handoff_libs = $(foreach vt,$(VT_LIST),$(filter-out %250407.lib.gz,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(2)_nldm_2*.lib*))) \
  $(foreach macro,$(MACROS_$(1)),$(LIB_DIR)/$(macro).lib)
handoff_lefs = $(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
  $(foreach macro,$(MACROS_$(1)),$(LEF_DIR)/$(macro).lef) \
  $(foreach block,$(BLOCKS_$(1)),$(HANDOFF_OUT)/$(block)/$(block).lef)
HANDOFF_TECH := $(LEF_DIR)/asap7_tech_1x_201209.lef
# Standard cells of every threshold, which the merged GDS must hold unchanged
HANDOFF_CELL_GDS := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)

# Copy one file into the hand-off and note where it came from: $(1) source, $(2) file
define handoff_copy
cp $(1) $(2) && printf '%s\t%s\n' $(2) $(1) >> $(HANDOFF_WORK)/sources.tsv
endef

# Liberty of one level at one corner and mode, in a session of its own. A level with blocks is linked flat from the netlists.
# The functional view keeps the name without its mode.
handoff_view = $(1)_$(if $(filter-out func,$(3)),$(3)_)$(2)
HANDOFF_SCAN_PORTS := scan_en 'scan_in[*]' 'scan_out[*]'
handoff_timing_sources = $(if $(BLOCKS_$(1)),$(foreach level,$(1) $(BLOCKS_$(1)),$(call handoff_results,$(level))/6_final.v \
  $(call handoff_results,$(level))/6_final.spef),$(HANDOFF_SRC)/$(1)/final/$(1).def $(call handoff_results,$(1))/6_final.spef)
define handoff_timing
DESIGN=$(1) VIEW=$(2) VIEW_MODE=$(3) TECH_LEF=$(HANDOFF_TECH) VIEW_LEFS="$(call handoff_lefs,$(1))" \
  VIEW_DEF=$(HANDOFF_SRC)/$(1)/final/$(1).def VIEW_SPEF=$(call handoff_results,$(1))/6_final.spef \
  VIEW_SDC=$(CONSTRAINTS)/$(1)_$(3).sdc VIEW_SDC_COPY=$(HANDOFF_WORK)/$(call handoff_view,$(1),$(2),$(3)).sdc \
  VIEW_LIBS="$(call handoff_libs,$(1),$(2))" VIEW_CLOCKS=$(HANDOFF_WORK)/$(call handoff_view,$(1),$(2),$(3))_clocks.tsv \
  $(if $(BLOCKS_$(1)),VIEW_NETLISTS="$(call handoff_results,$(1))/6_final.v $(foreach block,$(BLOCKS_$(1)),$(call handoff_results,$(block))/6_final.v)" \
    VIEW_BLOCK_SPEF="$(foreach block,$(BLOCKS_$(1)),$(block) $(call handoff_results,$(block))/6_final.spef)") \
  VIEW_OUT=$(HANDOFF_OUT)/$(1)/$(call handoff_view,$(1),$(2),$(3)).lib \
  $(call layout_script,scripts/handoff_views.tcl,$(HANDOFF_WORK)/$(call handoff_view,$(1),$(2),$(3)).log) \
  && printf '%s\t%s\n' $(HANDOFF_OUT)/$(1)/$(call handoff_view,$(1),$(2),$(3)).lib "$(call handoff_timing_sources,$(1))" >> $(HANDOFF_WORK)/sources.tsv \
  && grep -h "^handoff:" $(HANDOFF_WORK)/$(call handoff_view,$(1),$(2),$(3)).log \
  $(if $(filter shift,$(3)),&& { python3 scripts/handoff_view_arcs.py $(HANDOFF_OUT)/$(1)/$(call handoff_view,$(1),$(2),$(3)).lib \
    --ports $(HANDOFF_SCAN_PORTS) || exit 1; });
endef

# Reference timing of one level and mode in the flow's timer, with the flow's libraries and the blocks' flow views:
# $(1) level, $(2) mode, $(3) corners loaded together, $(4) name of the session
handoff_corner = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))
handoff_flow_libs = $(call handoff_libs,$(1),$(call handoff_corner,$(2))) \
  $(foreach block,$(BLOCKS_$(1)),$(HANDOFF_SRC)/$(block)/views/$(block)_$(2).lib)
define handoff_reference
REF_LEVEL=$(1) REF_MODE=$(2) REF_CORNERS="$(3)" $(foreach corner,$(3),REF_LIBS_$(corner)="$(call handoff_flow_libs,$(1),$(corner))") \
  REF_DB=$(call handoff_results,$(1))/6_final.odb REF_SPEF=$(call handoff_results,$(1))/6_final.spef \
  REF_SDC=$(CONSTRAINTS)/$(1)_$(2).sdc REF_OUT=$(HANDOFF_WORK)/$(1)_$(2)_$(4) \
  $(call layout_script,scripts/handoff_reference.tcl,$(HANDOFF_WORK)/$(1)_$(2)_$(4).log) \
  && grep -h "^reference:" $(HANDOFF_WORK)/$(1)_$(2)_$(4).log;
endef

# Stand-alone constraints of one level, mode and corner, with the budgets' reference as numbers
define handoff_sdc
python3 scripts/handoff_sdc.py $(CONSTRAINTS)/$(1)_$(2).sdc --clocks $(HANDOFF_WORK)/$(1)_$(2)_$(4)_clocks.tsv \
  --level $(1) --mode $(2) --corner $(3) -o $(HANDOFF_OUT)/$(1)/$(1)_$(2)_$(3).sdc \
  && printf '%s\t%s\n' $(HANDOFF_OUT)/$(1)/$(1)_$(2)_$(3).sdc \
    "$(CONSTRAINTS)/$(1)_$(2).sdc $(call handoff_results,$(1))/6_final.odb $(call handoff_results,$(1))/6_final.spef" \
    >> $(HANDOFF_WORK)/sources.tsv;
endef

# Every view of one level
define handoff_level
	@echo "handoff: $(1)"
	@mkdir -p $(HANDOFF_OUT)/$(1)
	@$(call handoff_copy,$(HANDOFF_SRC)/$(1)/final/$(1).gds,$(HANDOFF_OUT)/$(1)/$(1).gds)
	@$(call handoff_copy,$(call handoff_results,$(1))/6_final.v,$(HANDOFF_OUT)/$(1)/$(1).v)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(call handoff_results,$(1))/6_final.spef,$(HANDOFF_OUT)/$(1)/$(1)_$(corner).spef);)
	@$(foreach mode,$(HANDOFF_MODES),$(call handoff_reference,$(1),$(mode),slow fast,flow) \
	  $(call handoff_reference,$(1),$(mode),typical,typical) \
	  $(call handoff_sdc,$(1),$(mode),SS,flow) $(call handoff_sdc,$(1),$(mode),FF,flow) $(call handoff_sdc,$(1),$(mode),TT,typical))
	@DESIGN=$(1) VIEW=lef TECH_LEF=$(HANDOFF_TECH) VIEW_LEFS="$(call handoff_lefs,$(1))" VIEW_DEF=$(HANDOFF_SRC)/$(1)/final/$(1).def \
	  VIEW_OUT=$(HANDOFF_WORK)/$(1)_abstract.lef $(call layout_script,scripts/handoff_views.tcl,$(HANDOFF_WORK)/$(1)_lef.log)
	@$(if $(HANDOFF_SUPPLY_LAYERS_$(1)),\
	  python3 scripts/handoff_lef.py $(HANDOFF_WORK)/$(1)_abstract.lef --def $(HANDOFF_SRC)/$(1)/final/$(1).def \
	    --supply-layers $(HANDOFF_SUPPLY_LAYERS_$(1)) -o $(HANDOFF_OUT)/$(1)/$(1).lef,\
	  cp $(HANDOFF_WORK)/$(1)_abstract.lef $(HANDOFF_OUT)/$(1)/$(1).lef)
	@printf '%s\t%s\n' $(HANDOFF_OUT)/$(1)/$(1).lef $(HANDOFF_SRC)/$(1)/final/$(1).def >> $(HANDOFF_WORK)/sources.tsv
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_timing,$(1),$(corner),$(mode))))
	@{ head -1 $(HANDOFF_WORK)/$(1)_SS_clocks.tsv; $(foreach corner,$(HANDOFF_CORNERS),tail -n +2 $(HANDOFF_WORK)/$(1)_$(corner)_clocks.tsv;) } \
	  > $(HANDOFF_OUT)/$(1)/$(1)_clocks.tsv
	@printf '%s\t%s\n' $(HANDOFF_OUT)/$(1)/$(1)_clocks.tsv "$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/$(1)_$(corner).lib)" >> $(HANDOFF_WORK)/sources.tsv

endef

# Refuse to start on a missing input, then rebuild the whole folder so that no stale view stays behind
handoff:
	@echo "handoff: from $(HANDOFF_SRC) into $(HANDOFF_OUT)"
	@missing=0; \
	for file in $(foreach level,$(HANDOFF_LEVELS),$(call handoff_inputs,$(level))); do \
	  test -s $$file || { echo "FAIL  handoff: missing $$file"; missing=1; }; \
	done; \
	exit $$missing
	@rm -rf $(HANDOFF_OUT) $(HANDOFF_WORK) && mkdir -p $(HANDOFF_OUT) $(HANDOFF_WORK)
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level)))

	@$(if $(filter rxeq,$(HANDOFF_LEVELS)),python3 scripts/handoff_lef_check.py $(HANDOFF_OUT)/rxeq/rxeq.lef --macro rxeq,\
	  echo "handoff: the block's abstract is not built with HANDOFF_LEVELS = $(HANDOFF_LEVELS), so not checked")
	@$(if $(and $(filter rxeq,$(HANDOFF_LEVELS)),$(filter rxeq_tile,$(HANDOFF_LEVELS))),\
	  python3 scripts/handoff_gds_check.py $(HANDOFF_OUT)/rxeq/rxeq.gds --top rxeq \
	    --block rxeq_tile 8 $(HANDOFF_OUT)/rxeq_tile/rxeq_tile.gds --library $(HANDOFF_CELL_GDS),\
	  echo "handoff: the merged GDS needs both levels, HANDOFF_LEVELS = $(HANDOFF_LEVELS), so not checked")
	@python3 scripts/handoff_manifest.py $(HANDOFF_OUT) --sources $(HANDOFF_WORK)/sources.tsv \
	  --levels $(HANDOFF_LEVELS) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	  $(foreach level,$(HANDOFF_LEVELS),--signoff $(level) signoff/$(level).toml) --build $(HANDOFF_SRC) -o $(HANDOFF_OUT)/manifest.tsv

# The abstract's check on a copy with a pin on the wrong edge, two slots swapped and layers missing, which it must fail
handoff-lef-check-bad:
	@mkdir -p $(HANDOFF_WORK)
	@python3 scripts/handoff_break_lef.py $(HANDOFF_OUT)/rxeq/rxeq.lef -o $(HANDOFF_WORK)/rxeq_broken.lef
	@python3 scripts/handoff_lef_check.py $(HANDOFF_WORK)/rxeq_broken.lef --macro rxeq
