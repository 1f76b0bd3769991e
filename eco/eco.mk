eco_slice := build/blt_slice_prod
eco_top := build/zouk_blt_prod
eco_slice_views := $(eco_slice)/blt_slice.lef $(eco_slice)/blt_slice.gds \
  $(foreach c,$(CORNERS),$(eco_slice)/blt_slice_$(c).lib $(eco_slice)/blt_slice_$(c).min.lib)
eco_inputs = $(common) eco/extract.tcl eco/eco.tcl eco/hold_mend.tcl eco/route.tcl eco/port_budgets.tcl flow/common/reroute.tcl flow/common/detour.tcl flow/$(1)/setup.tcl $(call sdc,$(1)) constraints/$(1)_prod.sdc

.PHONY: eco

# the production stepping of both levels, and the slice's views for the top
eco: $(eco_slice)/final.gds $(eco_top)/final.gds $(eco_slice_views)


# the routed engineering database is extracted in a session of its own, since
# extraction drops the router's patches from the session's database; the
# repair and the detailed route are sessions of their own too, and the route
# runs again in a new session while it stops at pins without access points
# (exit code 3). Each round starts from the one before it on that round's
# own extraction, in a folder of its own; the last round's layout is the
# revision's. A second round repairs the pins that the first round's routes
# loaded anew: the slice of ceef46b had 21 pins over 90 ps at SS after one
# round, 20 of them on data nets that the round had routed again

# the detailed route of the nets that a repair changed, from the folder's
# eco_placed.odb, again while it stops at a pin without access point:
# $(1) level, $(2) folder (a shell word), $(3) settings
define eco_route
route_db=$(2)/eco_placed.odb; \
	  for attempt in 1 2 3 4 5; do \
	    LEVEL=$(1) THREADS=$(THREADS) ECO_OUT=$(2) ECO_ROUTE_START=$$route_db ECO_RETRY_DB=$(2)/eco_retry_$$attempt.odb $(3) \
	      $(OPENROAD) eco/route.tcl > $(2)/route_$$attempt.log 2>&1; status=$$?; \
	    cp $(2)/route_$$attempt.log $(2)/route.log; \
	    [ $$status -eq 3 ] || break; \
	    route_db=$(2)/eco_retry_$$attempt.odb; \
	  done; \
	  [ $$status -eq 0 ] || { tail -20 $(2)/route.log; exit 1; }
endef

# A round that ran to its end writes its key to its folder's done file: the
# content of its start database, of the scripts and constraints that it
# reads (and, at the top, of the slices' views) and its settings, thread
# count, round and origin. A build stopped during the rounds, started
# again, takes each finished round whose key is the same from its folder
# and runs the first one that is not; the top's four closure rounds took
# more than 95 minutes for the first alone on the build of 9fdade7.
# $(1) level, $(2) folder, $(3) settings, $(4) rounds, $(5) the routed
# database to start from (the level's final one unless given), $(6) how
# many more rounds may follow (eco_more_rounds), none unless given
eco_views = $(if $(filter zouk_blt,$(1)),$(wildcard build/blt_slice/blt_slice*.lib build/blt_slice/blt_slice.lef \
  $(eco_slice)/blt_slice*.lib $(eco_slice)/blt_slice.lef))
define run_eco
	@mkdir -p $(2)
	@echo "$(1) ECO in $(2) at $(THREADS) threads, $(4) rounds$(if $(6), and up to $(6) more)"
	@start=$$(date +%s); start_db=$(if $(5),$(5),build/$(1)/final.odb); origin=; round=0; last=$(4); mend_only=; \
	while [ $$round -lt $$last ]; do \
	  round=$$((round + 1)); \
	  dir=$(2)/round$$round; mkdir -p $$dir; \
	  key=$$( { sha256sum < $$start_db; cat eco/*.tcl flow/common/*.tcl flow/common/*.py flow/$(1)/*.tcl constraints/$(1)*.sdc $(call eco_views,$(1)) | sha256sum; \
	    echo "$(3) $(THREADS) $$round $$origin $$mend_only"; } | sha256sum | cut -c1-64 ); \
	  if [ -f $$dir/final.odb ] && [ -f $$dir/done ] && [ "$$(cat $$dir/done)" = "$$key" ]; then \
	    echo "round $$round: taken from the folder, whose done file holds this round's key"; \
	  else \
	    rm -f $$dir/done; \
	    LEVEL=$(1) THREADS=$(THREADS) DATABASE=$$start_db SPEF=$$dir/start.spef \
	      $(OPENROAD) eco/extract.tcl > $$dir/extract.log 2>&1 || { tail -20 $$dir/extract.log; exit 1; }; \
	    LEVEL=$(1) THREADS=$(THREADS) ECO_START=$$start_db ECO_SPEF=$$dir/start.spef ECO_OUT=$$dir ECO_ROUND=$$round ECO_ORIGIN_CELLS=$$origin ECO_MEND_ONLY=$$mend_only $(3) \
	      $(OPENROAD) eco/eco.tcl > $$dir/eco.log 2>&1 || { tail -20 $$dir/eco.log; exit 1; }; \
	    $(call eco_route,$(1),$$dir,$(3)); \
	    echo "$$key" > $$dir/done; \
	  fi; \
	  echo "round $$round: $$(grep -h '^eco: [0-9]* cells added' $$dir/eco.log)"; \
	  grep -h "^eco_start\|^eco_final\|router violations\|^hold_mend: [0-9]" $$dir/eco.log $$dir/route.log || true; \
	  start_db=$$dir/final.odb; origin=$(2)/round1/start_cells.txt; \
	  $(if $(6),$(call eco_more_rounds,$(4),$(6))) \
	done; \
	for file in final.odb final.def final.v final.spef; do cp $$dir/$$file $(2)/$$file; done; \
	echo "eco $$(( $$(date +%s) - start )) s at $(THREADS) threads, $$round rounds" >> $(2)/times.txt
endef

# the production stepping takes one more round, up to $(2) more than its
# $(1), while the last round's own extraction after its route reads setup
# under 0 ps, a data pin over the electrical limits, or hold under 2 ps at
# either corner: a round's repair sees only estimated wires on the nets
# that it changes, and its route is timed only after it. That extraction
# read hold 0.2 ps above sign-off's on the production top of b02246c
# (runs/zouk_blt_eco.rst) and 1.0 ps above on an input port's path of the
# production slice in runs/hold_mend.rst, so 2 ps leaves room for it. Where
# setup and the electrical limits are met and only hold is short, the round
# takes the hold mend alone (ECO_MEND_ONLY): on the production top of
# 02337e1 the first two rounds' repairs left no endpoint under their 3 ps
# hold margin, and their routes then read hold -2.8 and -0.3 ps, so a
# further full round would again route a repair's changes untimed. A round
# with no eco_final or eco_final_electrical line stops the build
define eco_more_rounds
if [ $$round -eq $$last ] && [ $$last -lt $$(( $(1) + $(2) )) ]; then \
	    awk '/^eco_final:/ { seen = 1; setup = $$4 + 0; hold = $$11 + 0 } /^eco_final_electrical:/ { counted = 1; data = $$2 + 0 } \
	      END { if (!seen || !counted) exit 2; if (setup < 0 || data > 0) exit 3; exit !(hold >= 2) }' $$dir/route.log; verdict=$$?; \
	    [ $$verdict -ne 2 ] || { echo "no eco_final or eco_final_electrical line in $$dir/route.log"; exit 1; }; \
	    mend_only=; \
	    if [ $$verdict -eq 3 ]; then last=$$((last + 1)); echo "round $$round: setup under 0 ps or a data pin over the electrical limits on its own extraction: one more round"; fi; \
	    if [ $$verdict -eq 1 ]; then last=$$((last + 1)); mend_only=1; echo "round $$round: hold under 2 ps on its own extraction: one more round, of the hold mend alone"; fi; \
	  fi;
endef

# clock leaves whose registers all lie far from their driver, and read slow,
# get their driver moved to the middle of them (eco/leaf_driver.tcl), and
# the two nets of each are routed again; with none, the layout stays as it
# is. $(1) level, $(2) folder, $(3) the routed database, $(4) its extraction
define run_leaf_driver
	@mkdir -p $(2)
	@start=$$(date +%s); dir=$(2); \
	LEVEL=$(1) THREADS=$(THREADS) ECO_START=$(3) ECO_SPEF=$(4) ECO_OUT=$$dir \
	  $(OPENROAD) eco/leaf_driver.tcl > $$dir/move.log 2>&1 || { tail -20 $$dir/move.log; exit 1; }; \
	grep -h "^leaf_driver" $$dir/move.log; \
	if [ -s $$dir/eco_nets.txt ]; then \
	  $(call eco_route,$(1),$$dir,ECO_MODE=closure); \
	  grep -h "^eco_final\|router violations" $$dir/route.log || true; \
	else \
	  cp $(3) $$dir/final.odb; cp $(4) $$dir/final.spef; \
	  for ext in def v; do cp $(basename $(3)).$$ext $$dir/final.$$ext; done; \
	fi; \
	echo "leaf_driver $$(( $$(date +%s) - start )) s at $(THREADS) threads" >> $$dir/times.txt
endef

# the production slice takes a third round: on the slice of 07b0658 the
# second round's routes left 3 pins over 90 ps at SS (hold12888/A at
# 92.7 ps, behind a scan flop), which a third round, with a buffer beside a
# register that drives a slow pin, took to none (runs/blt_slice_eco_rounds.rst)
$(eco_slice)/final.odb: build/blt_slice/final.odb $(call eco_inputs,blt_slice)
	$(call run_eco,blt_slice,$(eco_slice),ECO_SDC=constraints/blt_slice_prod.sdc,3,,2)

# the top's database holds the engineering slice's abstract, so the
# production slice must keep that abstract exactly
$(eco_top)/final.odb: build/zouk_blt/final.odb $(eco_slice_views) $(call eco_inputs,zouk_blt)
	@cmp build/blt_slice/blt_slice.lef $(eco_slice)/blt_slice.lef
	$(call run_eco,zouk_blt,$(eco_top),ECO_SDC=constraints/zouk_blt_prod.sdc BLOCK_VIEWS=$(eco_slice)/blt_slice,2,,2)

$(eco_slice)/final.gds: $(eco_slice)/final.odb eco/gds.sh
	eco/gds.sh blt_slice $(eco_slice) > $(eco_slice)/gds.log 2>&1 || { tail -20 $(eco_slice)/gds.log; exit 1; }

$(eco_top)/final.gds: $(eco_top)/final.odb eco/gds.sh $(eco_slice_views)
	eco/gds.sh zouk_blt $(eco_top) $(eco_slice)/blt_slice.lef > $(eco_top)/gds.log 2>&1 || { tail -20 $(eco_top)/gds.log; exit 1; }

# the production slice's views for the top, by the flow's own scripts: the
# abstract, and one timing view a corner, each in a session of its own
$(eco_slice)/blt_slice.lef: $(eco_slice)/final.odb flow/common/abstract.tcl $(common) flow/blt_slice/setup.tcl
	LEVEL=blt_slice THREADS=$(THREADS) DATABASE=$< OUT=$(eco_slice) \
	  $(OPENROAD) flow/common/abstract.tcl > $(eco_slice)/abstract.log 2>&1 || { tail -20 $(eco_slice)/abstract.log; exit 1; }

$(eco_slice)/blt_slice.gds: $(eco_slice)/final.gds
	cp $< $@

$(eco_slice)/blt_slice_%.lib: $(eco_slice)/final.odb flow/common/timing_view.tcl flow/common/view_corrections.py $(common) flow/blt_slice/setup.tcl $(call sdc,blt_slice) constraints/blt_slice_prod.sdc
	LEVEL=blt_slice THREADS=$(THREADS) DATABASE=$< OUT=$(eco_slice) CORNER=$* REVISION_SDC=constraints/blt_slice_prod.sdc \
	  $(OPENROAD) flow/common/timing_view.tcl > $(eco_slice)/timing_view_$*.log 2>&1 || { tail -20 $(eco_slice)/timing_view_$*.log; exit 1; }

$(foreach c,$(CORNERS),$(eval $(eco_slice)/blt_slice_$(c).min.lib: $(eco_slice)/blt_slice_$(c).lib ; test -f $$@))
