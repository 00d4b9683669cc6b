# Release 1.2's top (FIX=1), an ECO on the revision's released routed top
# The Makefile includes this file after its top section and release 1.2's
# synthesis. Each stage starts from the database of the one before, and the
# first from the released final database, which no rule here writes.

.PHONY: fix-netlist fix-placement fix-repair fix-route fix-finish fix-gds fix-top fix-picture signoff-top

FIX_RELEASE_TOP := $(TOP)
FIX_RELEASE_DB := $(FIX_RELEASE_TOP)/final.odb
FIX_KIT := $(FLOW_HOME)/platforms/asap7
FIX_CELL_LEFS := $(wildcard $(FIX_KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef)
FIX_CELL_FUNCTIONS := $(wildcard $(FIX_KIT)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib.gz)
FIX_MODES := $(TOP_MODES) $(call with_sourced,$(FIX_SDC))

# One ECO stage of release 1.2's top, in its own folder, with the lane's
# views by corner as the released top's stages from the clock tree on.
# $(call fix_layout,STAGE)
define fix_layout
	mkdir -p $(FIX_TOP)/reports
	env LEVEL=trfe BUILD=$(FIX_TOP) SDC=$(FIX_SDC) EXTRA_LIBS= EXTRA_LEFS= THREADS=$(THREADS) \
	  LANE_VIEWS=$(TOP_LANE_VIEWS) $(2) \
	  $(PNR) -exit flow/$(1).tcl > $(FIX_TOP)/reports/$(1).log 2>&1 \
	  || { tail -20 $(FIX_TOP)/reports/$(1).log; exit 1; }
	! grep -E '$(UNMATCHED)' $(FIX_TOP)/reports/$(1).log
endef

# The changed cones, found against the released synthesis, and the edit
# that copies them into the released database.
$(FIX_STAMPS)/trfe.netlist: $(FIX_RELEASE_DB) $(FIX_RELEASE_TOP)/synth.v $(FIX_TOP)/synth.v scripts/eco_cones.py \
  flow/fix_netlist.tcl $(FIX_MODES) FORCE
	$(call stamp,$(PNR_VERSION) $(TOP_LANE_VIEWS) $(FIX_CELL_LEFS) $(FIX_CELL_FUNCTIONS))
$(FIX_TOP)/netlist.odb $(FIX_TOP)/netlist.def $(FIX_TOP)/netlist_edit.tcl &: $(FIX_STAMPS)/trfe.netlist
	mkdir -p $(FIX_TOP)/reports
	test -n "$(FIX_CELL_LEFS)" && test -n "$(FIX_CELL_FUNCTIONS)"
	python3 scripts/eco_cones.py --old $(FIX_RELEASE_TOP)/synth.v --new $(FIX_TOP)/synth.v \
	  --lef $(FIX_CELL_LEFS) --liberty $(FIX_CELL_FUNCTIONS) --macro-lef $(TOP_LANE_VIEWS)/trfe_lane.lef \
	  --tcl $(FIX_TOP)/netlist_edit.tcl --report $(FIX_TOP)/reports/fix_cones.txt
	$(call fix_layout,fix_netlist,RELEASE_DB=$(FIX_RELEASE_DB) FIX_EDIT=$(FIX_TOP)/netlist_edit.tcl)

$(FIX_STAMPS)/trfe.placement: $(FIX_TOP)/netlist.odb flow/fix_placement.tcl $(FIX_MODES) FORCE
	$(call stamp,$(PNR_VERSION) $(TOP_LANE_VIEWS))
$(FIX_TOP)/placement.odb $(FIX_TOP)/placement.def &: $(FIX_STAMPS)/trfe.placement
	$(call fix_layout,fix_placement)

$(FIX_STAMPS)/trfe.repair: $(FIX_TOP)/placement.odb flow/fix_repair.tcl tools/fix_hooks.tcl $(FIX_MODES) FORCE
	$(call stamp,$(PNR_VERSION) $(TOP_LANE_VIEWS))
$(FIX_TOP)/repair.odb $(FIX_TOP)/repair.def &: export PNR_HOOKS := tools/fix_hooks.tcl
$(FIX_TOP)/repair.odb $(FIX_TOP)/repair.def &: $(FIX_STAMPS)/trfe.repair
	$(call fix_layout,fix_repair)

$(FIX_STAMPS)/trfe.route: $(FIX_TOP)/repair.odb flow/fix_route.tcl $(FIX_MODES) FORCE
	$(call stamp,$(PNR_VERSION) $(TOP_LANE_VIEWS))
$(FIX_TOP)/route.odb $(FIX_TOP)/route.def &: $(FIX_STAMPS)/trfe.route
	$(call fix_layout,fix_route)

# The released top's own finish, and its GDS merge with the lane's layout.
$(FIX_STAMPS)/trfe.finish: $(FIX_TOP)/route.odb flow/finish.tcl $(FIX_MODES) $(TOP_LANE_GDS) FORCE
	$(call stamp,$(PNR_VERSION) $(TOP_LANE_VIEWS) $(TOP_LANE_GDS))
$(FIX_TOP)/final.odb $(FIX_TOP)/final.def $(FIX_TOP)/final.v $(FIX_TOP)/final_views.txt &: $(FIX_STAMPS)/trfe.finish
	$(call fix_layout,finish,ROUTED_STAGE=route LANE_GDS=$(TOP_LANE_GDS))

$(FIX_STAMPS)/trfe.gds: $(FIX_TOP)/final.def $(FIX_TOP)/final_views.txt flow/merge_gds.py $(TOP_LANE_GDS) FORCE
	$(call stamp,$(KLAYOUT_VERSION))
$(FIX_TOP)/final.gds: $(FIX_STAMPS)/trfe.gds
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd views=$(FIX_TOP)/final_views.txt -rd layout=$(FIX_TOP)/final.def \
	  -rd top=trfe -rd out=$@ > $(FIX_TOP)/reports/merge_gds.log 2>&1 \
	  || { tail -20 $(FIX_TOP)/reports/merge_gds.log; exit 1; }

fix-netlist: $(FIX_TOP)/netlist.odb
fix-placement: $(FIX_TOP)/placement.odb
fix-repair: $(FIX_TOP)/repair.odb
fix-route: $(FIX_TOP)/route.odb
fix-finish: $(FIX_TOP)/final.odb $(FIX_TOP)/final.v
fix-gds: $(FIX_TOP)/final.gds
fix-top: fix-gds

# Picture of the ECO'd top, as the released top's.
$(FIX_STAMPS)/trfe.route_picture: $(FIX_TOP)/final.def flow/picture.tcl flow/asap7.tcl $(TOP_LANE_FILES) FORCE
	$(call stamp,$(OPENROAD_VERSION))
$(FIX_TOP)/final.png: $(FIX_STAMPS)/trfe.route_picture
	$(call picture,$(FIX_TOP)/final.def,$@,0.12,$(TOP_LANE_VIEWS)/trfe_lane.lef)

fix-picture: $(FIX_TOP)/final.png

# Whole sign-off run of the ECO'd top; it empties its own folder.
signoff-top: $(FIX_TOP)/final.def $(FIX_TOP)/final.gds
	mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run signoff/trfe$(CONFIG_SUFFIX)$(FIX_SUFFIX).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/trfe$(FIX_SUFFIX).full \
	  2>&1 | tee $(BUILD)/signoff/trfe$(FIX_SUFFIX).full.log; test $${PIPESTATUS[0]} -eq 0
