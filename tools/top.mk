# Tool recipes of the top level: the lane's views and the top's synthesis

# The lane's abstract and timing view of one corner, one session each, from
# the placed lane (WIRES estimated) or the routed one (extracted).
# $(call lane_views,CORNER,SOURCE,SDC,VIEWS,WIRES)
define lane_views
	mkdir -p $(4)
	env CORNER=$(1) SOURCE=$(2) SDC=$(3) VIEWS=$(4) WIRES=$(5) THREADS=$(THREADS) \
	  $(PNR) -exit flow/views.tcl > $(4)/views_$(1).log 2>&1 \
	  || { tail -20 $(4)/views_$(1).log; exit 1; }
endef

# Synthesis of the top, with the lanes as black boxes bound to their slow view,
# aiming at the late derate AIM_DERATE where it is given.
# $(call synthesize_top,OUT,RTL,SDC,LANE_LIB,LANE_LEF,AIM_DERATE)
define synthesize_top
	rm -rf $(1)/synth_stages
	mkdir -p $(1)/reports
	env OUT=$(1) RTL_FILES="$(2)" SDC=$(3) LANE_LIB=$(4) LANE_LEF=$(5) AIM_DERATE="$(6)" THREADS=$(THREADS) \
	  $(SYNTH) --run-record $(1)/reports/synth.run.json tools/synth_top.tcl \
	  > $(1)/reports/synth.log 2>&1 || { tail -20 $(1)/reports/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042' $(1)/reports/synth.log
endef
